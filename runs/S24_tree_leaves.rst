Runs C10 to S25: leaf buffers at their sinks
============================================

Runs S22 and S23 failed sign-off's clock-pin slew at TT on the ten registers of one leaf net of
tile 1's victim-word gate (89.2 ps, limit 60). Its buffer stood 44 um (Manhattan) from its sinks'
centroid, and the tree stage moved a buffer to its sinks only when a register saw over 50 ps at SS
on placement parasitics, which gave this net 46 ps at TT. Read on S22's databases, the tree had
left twelve leaves 38 to 52 um from their registers, all of tile 1's victim word and tile 3's
access word, and every leaf within 27 um of its sinks routed under 53 ps.

Commit dbf8da5 moves every clock buffer that drives registers to its sinks' centroid when it
stands over 20 um from it, as well as above 50 ps at SS. ``make signoff`` ran on that commit at
the pinned thread counts (4, and 12 for detailed routing). The stages from synthesis to placement
were taken from run P10's build folder: their inputs are the same in content, so their keys
matched and make started at the tree stage. The later commits change documents, scripts outside
the flow and runs only.

Stages
------

==============================  ========  ==================================================
Stage (run)                     Minutes   Result
==============================  ========  ==================================================
clock tree (C10)                47        19 buffers moved to their sinks, 20 to 51 um;
                                          setup -4.0 ps at SS, hold -9.1 ps at FF; ``clk``
                                          port registers 31.5 ps from the mean at SS; SRAM
                                          leads 27.0 to 58.4 ps late
global route (R16)              63        0 overflow; setup -4.6 ps, hold -7.1 ps at FF; port
                                          registers 38.8 ps; SRAM leads 39.1 to 63.8 ps late,
                                          34.4 to 57.3 ps midway
detailed route (R17)            114       clean after 9 passes, peak 27.7 GB
ECO repair (E11)                5         -54.9 to +10.2 ps of setup, -8.3 to +8.0 ps of hold
ECO route (E11)                 62        one session, clean after 7 passes, no DRT-1231
ECO swaps, final, GDS           7
``signoff run`` on ``fle``      20        SIGNOFF FAIL on the four stale pending rows alone;
                                          19 minutes again from the checkout: SIGNOFF PASS
                                          (S24)
==============================  ========  ==================================================

The moved buffers are S22's twelve far leaves, the two of tile 1's victim word that S22's tree
also moved (over 50 ps at SS), three more of tile 1's victim word at 20 to 24 um, and two
``clk_regs`` buffers that drive one register beside other buffers (one at 24 um, one at 10 um
with 63.6 ps at SS). On C10's database no buffer that drives registers stood over 29 um from its
registers' centroid. On R16's global routes, estimated at TT, the worst register clock pin read
52.8 ps (one register on ``clkbuf_4_5__f_clk_regs``), and every victim-word and access-word leaf
read under 45 ps.

Global route took 63 minutes against S22's 30: the port leaf balancing swung ``port_leaf_16``
between two nets, 34.8 and 38.6 ps from the mean, for all its 60 rounds, with an incremental
route at each. It stops at 60 rounds and keeps the last net, so the ``clk`` port registers left
global route 38.8 ps from the mean at SS, against the plan's 30 ps and sign-off's 41.7.

Detailed route ran 26,345 > 6,447 > 5,500 > 444 > 85 > 44 > 17 > 17 > 0 markers. On its
extraction, setup stood at -54.9 ps (TNS -1,072 ps) and hold at -8.3 ps at FF. The ECO repair
resized 75 cells (65 of them threshold swaps), added 7 buffers for slew and 92 hold buffers; 170
changed cells were legalized among 41,591 locked, and 399 nets were routed again. The route's strip
found 25 nets tied to a pin away from its access points, and the route finished in one session
(2,474 > 530 > 468 > 25 > 7 > 7 > 0). From the start of the tree stage to the base GDS took
4 h 58 min.

Sign-off of the base revision (S24)
-----------------------------------

In ``make signoff``, ``signoff run signoff/fle.toml`` failed clocks on two items alone::

    FAIL  clocks       16 of 18 items passed, 717 s
            fail pending/slew/func/TT: nothing fails under the pending row fle:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row fle:clocks:slew/shift/TT: remove the row

The four rows came out of signoff/pending, which is empty again, and ``signoff run`` ran again on
the same build from the checkout, where the lock level is compared (the build's worktree has no
lock beside it)::

    PASS  clocks       16 of 16 items passed, 734 s
    SIGNOFF PASS fle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Clock-pin slew at TT is 55.0 ps on ``u_filter.g_key[2].stored_key[100]``, 0 of 9,538 pins over,
in both modes. Its leaf, ``clkbuf_3_1_0_u_filter.g_key[2].key_clk`` (BUFx8), stands 8 um from its
15 registers; the victim-word leaf of S22 is now under 45 ps.

============================  ==============================  ==============================
Figure                        Main before (S22)               Main (S24)
============================  ==============================  ==============================
setup at SS                   +8.6 ps                         +7.6 ps, tile 0's compare bank
                                                              to flow ID
hold at FF                    +6.1 ps, stash to pass word     +6.1 ps, tile 3's access word to
                                                              its bank 0 SRAM (estimate)
clock-pin slew at TT          89.2 ps (missed)                55.0 ps (limit 60)
``clk`` port registers, SS    30.5 ps                         26.5 ps (limit 41.7)
IR drop                       1.01% VDD, 0.99% VSS            1.03% VDD, 1.01% VSS
power at TT                   98.73 mW                        98.73 mW
cell area                     7,085.7 um2                     7,075.6 um2
placed cells                  41,859                          41,761
SLVT share                    8.6%                            8.8%
SRAM read setup at SS         +12.5 ps (tile 1 bank 0)        +9.1 ps (tile 1 bank 0)
DRC, LVS, routing             pass                            pass
============================  ==============================  ==============================

The SRAM read setup is ``make sram-margins`` on each final database, on sign-off's extraction;
it is an estimate on the SRAM's typical view, and release 1.0 had +62.0 ps (run E8). The
floorplan check read 49.2% of the L (49.8% of the core), and the base revision's pins and SRAMs
matched release 1.0's table (349 entries, 0 differ). The hand-off views of the base were written
(run V3, five sessions, one a corner and one a mode).

The own checks passed on the final database: the scan flush of 8 chains of 1,160 and 1,161 flops
(247 lockup latches), the four-state reset run, the SLVT share, and the clock report at SS and FF
(``clk`` port registers within 25.0 ps of their mean in its measure, SRAM leads 36.1 to 63.6 ps
late and 31.3 to 54.7 ps midway at SS).

Trimmed revision (S25)
----------------------

The trimmed revision is the ECO on S24's final database. Its strip route finished in one session
of 64 minutes (216 > 189 > 190 > 9 > 2 > 2 > 0), and no path through the east pins' nets missed
(worst 145.0 ps of setup at SS, 15.6 ps of hold at FF), so nothing was resized. In ``make
signoff`` its ``signoff run`` was stopped at its start, and it ran from the checkout for the
lock level instead::

    PASS  clocks       16 of 16 items passed, 529 s
    SIGNOFF PASS fle_trim: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup stood at +7.6 ps at SS, hold at +6.1 ps at FF on the same SRAM input as the base's,
clock-pin slew at 55.0 ps at TT on the same pin, the ``clk`` port registers 26.5 ps from the mean
and the IR drop as on the base. The floorplan check read 51.2% of the trimmed L (51.9% of the core). The kept edges
passed (143 south, 106 north and 22 west pins identical, 68 east pins moved 15.42 um west in
order), and the own checks passed (``clk`` port registers within 25.1 ps of their mean in the
clock report at SS). The views of both revisions were written (run V3).

``make signoff`` itself ended in an error, from the base's sign-off on the stale pending rows and
from the stopped trimmed run; every other part of it passed. It took 6 h 20 min from the start of
the tree stage, against 5 h 07 min for run S22's from an empty folder, mostly in global route (the
swing, 33 min more), detailed route (23 min more) and the ECO route (11 min more).
