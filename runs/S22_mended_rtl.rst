Runs P10 to S23: the mended RTL through the whole chain
=======================================================

The delete mend of commit d1deb4c changes the engine's netlist, so main needs a new layout. We
ran ``make signoff`` on commit d1deb4c in a build folder that started empty, at the pinned thread
counts (4, and 12 for detailed routing), with the back-end chain of release 1.1 in progress. The
flow's inputs are the same on the commits that followed, which change documents and the
testbench only. The sign-off's bench, coverage and mutants therefore ran without
``+test=delete_notify``, which came in commit 5f66f63; on that commit ``make test`` passed with
99.35% of lines, 98.43% of branches and 29 of 30 and 18 of 20 mutants caught.

Stages
------

==============================  ========  ==================================================
Stage (run)                     Minutes   Result
==============================  ========  ==================================================
synthesis to power grid         2         37,764 cells after placement's repair
placement (P10)                 3
clock tree (C9)                 43        setup -3.4 ps at SS, hold -9.1 ps at FF; ``clk``
                                          port registers 36.4 ps from the mean at SS; SRAM
                                          leads 27.1 to 57.9 ps late
global route (R14)              30        setup -5.1 ps, hold met; 0 overflow; port registers
                                          31.5 ps; SRAM leads 37.8 to 62.4 ps late, 33.1 to
                                          53.5 ps midway
detailed route (R15)            91        clean after 8 passes, peak 27.0 GB
ECO repair (E10)                5         -29.7 to +10.3 ps of setup, -6.6 to +8.0 ps of hold
ECO route (E10)                 51        one session, clean after 7 passes, no DRT-1231
ECO swaps, final, GDS           7
``signoff run`` on ``fle``      21        SIGNOFF FAIL on clocks alone (S22)
==============================  ========  ==================================================

From the empty folder to the base GDS took 3 h 52 min. The tree stage moved two of tile 1's
victim-word leaf buffers to their sinks (52.6 and 52.2 ps at SS). Global route gave the SRAM
buffers their thresholds again, and every lead then stood inside 30 to 70 ps by both measures.

Detailed route ran 25,789 > 6,444 > 5,364 > 457 > 25 > 5 > 5 > 0 markers. On its extraction,
setup stood at -29.7 ps (TNS -572.5 ps) and hold at -6.6 ps at FF, against -59.4 and -5.8 ps in
run E9. The ECO repair resized or swapped 86 cells, added 10 buffers for slew and one to split a
load, and 62 hold buffers, with tile 0 bank 1's SRAM buffer from SLVT to RVT (lead 69.6 to 49.1 ps
late). 147 changed cells were legalized among 41,712 locked, and 345 nets lost their wires. The
route's strip found 20 nets tied to a pin away from its access points, and the route finished in
one session (2,780 > 510 > 433 > 24 > 3 > 3 > 0).

Sign-off of the base revision (S22)
-----------------------------------

``signoff run signoff/fle.toml`` passed 27 checks and failed one::

    FAIL  clocks       14 of 16 items passed, 814 s
            fail slew/func/TT: 89.241 ps (at most 60), g_tile[1].u_tile.victim_word[109]$_SDFF_PN0_/CLK; 10 of 9538 pins over
            fail slew/shift/TT: 89.241 ps (at most 60), g_tile[1].u_tile.victim_word[109]$_SDFF_PN0_/CLK; 10 of 9538 pins over
    SIGNOFF FAIL fle (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ten pins are the registers of one leaf net behind tile 1's victim-word clock gate. Its driver,
``clkbuf_4_7__f_g_tile[1].u_tile.u_victim_gate.gated_clk`` (BUFx16f), stands at (149.4, 62.4) um
from the tree stage to the final database, and its ten sinks' centroid at (116.3, 72.9), about
35 um away, with 17.4 fF of wire. The tree stage moves a buffer whose sinks are all registers
to their centroid only when one of them sees over 50 ps at SS on placement estimates. This net
stayed under that, while its routed wire gives 89 ps at TT. The two nets that were moved
stood 40 and 43 um from their sinks. The miss stands in signoff/pending. The fix belongs to the
tree stage, which should judge the move on distance or on routed wires; it has not been made or
run.

============================  ==============================  ==============================
Figure                        Release 1.0 (S18)               Main (S22)
============================  ==============================  ==============================
setup at SS                   +9.7 ps                         +8.6 ps, a register path
                                                              (slot count to counters)
hold at FF                    +3.5 ps, an SRAM input          +6.1 ps, stash to pass word
clock-pin slew at TT          48.1 ps                         89.2 ps (limit 60, missed)
``clk`` port registers, SS    29.9 ps                         30.5 ps (limit 41.7)
IR drop                       2.94% VDD, 0.84% VSS            1.01% VDD, 0.99% VSS
power at TT                   98.65 mW                        98.73 mW
cell area                     7,219.3 um2                     7,085.7 um2
placed cells                  42,069                          41,859
SLVT share                    9.3%                            8.6%
DRC, LVS, routing             pass                            pass
============================  ==============================  ==============================

The floorplan check read 49.2% of the L (49.8% of the core), and the base revision's pins and
SRAMs matched release 1.0's table (349 entries, 0 differ). The hand-off views of the base were
written (five sessions, one a corner and one a mode).

The VDD rail mended in run G1 now reads as VSS does: both rails' worst points lie at one clock
delay buffer at (66.9, 122.9) um. The own checks passed on the final database: the scan flush of
8 chains of 1,160 and 1,161 flops, the four-state reset run, the SLVT share, and the clock report
at SS and FF (``clk`` port registers within 20.7 ps of their mean in its measure, SRAM leads
35.2 to 61.7 ps late and 30.5 to 52.9 ps midway at SS).

Trimmed revision (S23)
----------------------

The trimmed revision is the ECO on S22's final database. No path through the east pins' nets
missed, so nothing was resized. Its route's strip found 10 nets tied to a pin away from its
access points, two of them clock leaves on ``u_filter.pick`` registers, and the route finished in
one session of 55 minutes (287 > 184 > 181 > 10 > 2 > 2 > 0). ``signoff run
signoff/fle_trim.toml`` passed 28 checks and failed clocks alone, on the same ten pins (89.2 ps
at TT). Setup stood at +8.6 ps at SS and hold at +6.2 ps at FF, the IR drop as on the base, and the
floorplan check read 51.3% of the trimmed L. The kept edges passed (143 south, 106 north and 22 west
pins identical, 68 east pins moved 15.42 um west in order) and the own checks passed. The views
of both revisions were written.

The whole ``make signoff`` took 5 h 07 min, 7 min over the five hours that release 1.1 aims at,
with 2 h 22 min in the base revision's two detailed routes (91 and 51 min) and 55 min in the
trimmed revision's strip route, which ran beside the base's sign-off.

Commit dbf8da5 made the tree stage's fix, judged on distance (runs C10 to S25,
runs/S24_tree_leaves.rst).
