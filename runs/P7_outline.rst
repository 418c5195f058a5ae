Run P7: outline sized from the placed area
==========================================

P6 stood at 51.2% of the first outline's core after placement, before any clock tree, hold
buffer or repair, against a specification limit of 50%. We sized a new L from P6's areas and the
expected growth to routing (the derivation is in the specification, Area and utilization) and kept
the first plan's shape: a 262 x 198 um box with the north-east quarter notched out, and a 15.72 um
strip.

::

    placed cells          37773 (taps, fill and SRAMs apart)
    cell area             6573.4 um2
    tap area              174.8 um2
    SRAM area             11235.8 um2
    core area             38402.0 um2
    utilization           46.8 %
    SLVT share            9.0 % (3404 cells)
    setup WNS             -16.9 ps
    setup TNS             -439.6 ps
    worst hold slack      36.1 ps (ideal clocks)

===========================  ==========  ==========
Figure                       P6          P7
===========================  ==========  ==========
core area (um2)              35,125      38,402
utilization                  51.2%       46.8%
WNS at SS, func (ps)         -24.5       -16.9
TNS (ps)                     -910        -440
===========================  ==========  ==========

The floorplan check passes on P7 (die and L area, no cell in the notch or strip, 339 pins on their
edges and spans, four tiles facing across 12 um channels with bank 0 MY and bank 1 R0, eight chains
of 1,160 or 1,161 flops, signals up to M7). The worst paths are the tile compare registers
(-16.9 ps) and the engine's pass start (-13.6 ps), all within 5% of the period.

Not checked: timing with a clock tree, routing, IR drop with the workload's activity.
