Run E8: SRAM clock buffers set to the lead band
================================================

Release candidate runs S14 to S17 passed sign-off on both revisions, but the specification's SRAM
clock lead (30 to 70 ps at SS, Clock trees) was not met: tile 0's SRAMs led their tile by 29.2
and 29.9 ps midway between early and late arrival (final stage's tree report), and tile 3 bank 1
by 70.3 ps on late arrivals (own clock report).

Each SRAM is clocked by a BUFx12f of its own, so the threshold of that buffer moves one SRAM's
lead and nothing else, with the footprint and the wires unchanged. Two probes on S14's final
database (OpenSTA, ``func`` SDC after the SPEF, SS and FF) measured the steps before any change:

=====================================  ==========  =====================================
Swap                                   Lead at SS  Worst SRAM input hold at FF
=====================================  ==========  =====================================
none                                   --          7.2 ps
tile 0 buffers to SLVT                 +6.0 ps     no worse
tile 3 bank 1 buffer to RVT            -12.6 ps    3.4 ps (``wd_in[108]``)
=====================================  ==========  =====================================

The port stage (eco_port.tcl) now ends with these swaps, on rules rather than names: SLVT where a
lead lies within 2 ps of the band's bottom by either measure, RVT within 2 ps of its top, each
taken back if hold falls under 3 ps. The margin covers the stage's parasitics, read before fill,
which put tile 0 at 30.9 ps where S14 read 29.2::

    g_tile[0].u_tile.u_bank_0.u_ram    lead 36.4 ps late, 30.9 ps midway  ->  SLVT
    g_tile[0].u_tile.u_bank_1.u_ram    lead 36.8 ps late, 31.3 ps midway  ->  SLVT
    g_tile[1].u_tile.u_bank_0.u_ram    lead 70.4 ps late, 61.6 ps midway  ->  RVT
    g_tile[1].u_tile.u_bank_1.u_ram    lead 69.7 ps late, 61.1 ps midway  ->  RVT
    g_tile[3].u_tile.u_bank_0.u_ram    lead 71.3 ps late, 64.8 ps midway  ->  RVT
    g_tile[3].u_tile.u_bank_1.u_ram    lead 71.9 ps late, 65.3 ps midway  ->  RVT
    hold after the SRAM clock swaps: 5.1 ps

On the final database (flow commit fc41a4c), at SS unless named:

=================================  ====  ==========  ===========  ===========  ==============
SRAM                               Lead  Read setup  Input setup  Input hold   Input hold FF
=================================  ====  ==========  ===========  ===========  ==============
g_tile[0].u_tile.u_bank_0.u_ram    35.2  62.0        412.0        85.7         10.5
g_tile[0].u_tile.u_bank_1.u_ram    35.9  93.9        402.3        88.4         9.5
g_tile[1].u_tile.u_bank_0.u_ram    51.0  64.5        234.2        82.0         25.5
g_tile[1].u_tile.u_bank_1.u_ram    50.4  96.2        328.7        82.3         25.2
g_tile[2].u_tile.u_bank_0.u_ram    56.4  136.5       274.8        92.1         21.6
g_tile[2].u_tile.u_bank_1.u_ram    56.2  170.8       277.3        91.8         21.2
g_tile[3].u_tile.u_bank_0.u_ram    50.0  128.0       126.8        79.9         3.5
g_tile[3].u_tile.u_bank_1.u_ram    51.2  164.3       276.0        80.3         3.6
=================================  ====  ==========  ===========  ===========  ==============

Leads are midway between early and late arrival (final stage's report), in ps like the slacks.
The cost is hold on tile 3's SRAM inputs at FF, 3.5 ps left. The run of record on this database
is ``make signoff`` (runs S18 and S19, runs/X2_trim_release.rst).
