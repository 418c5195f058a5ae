Run X2: the trimmed revision on the closed base, views V2 and the sign-off runs of release 1.0
==============================================================================================

Trim (X2)
---------

``make trim`` on the base revision's final database of run E7, and again on that of run E8
(eco/trim.tcl, then the route sessions of flow/scripts/drt_session.tcl, eco/repair.tcl, final and
GDS). Both builds read alike; the first gave::

    strip 15.420 um: die edge 241.580 um, core edge 241.002 um
    power grid: 46 shapes cut back to the core edge, 368 removed
    68 east pins moved 15.42 um west
    rerouting 68 nets
    detailed route: 0 violations in one session, 33 min at 12 threads, 27.3 GB peak
    worst max slack through the east pins' nets at SS: 84.6 ps
    worst min slack through the east pins' nets at SS: 65.5 ps
    worst min slack through the east pins' nets at FF: 34.1 ps
    no path through the east pins' nets misses: no repair

On E8's database the three slacks read 84.4, 65.7 and 34.2 ps, and the route again ended with 0
violations after the same passes (195, 195, 195, 10, 0). The whole chain took 42 minutes alone and
50 beside the base revision's sign-off run. The final database has the base's 42,069 cells and
7,219.3 um2; the floorplan check reads 51.6% of the trimmed L (36,083 um2) and 52.3% of its core, as
doc/plan.rst derives (about 51.7% of the core expected).

Sign-off runs
-------------

====  ==========  ==========================================================  ================
Run   Config      What                                                        Verdict
====  ==========  ==========================================================  ================
S11   fle         ``make signoff`` on commit 3a226f5                          SIGNOFF PASS
S12   fle_trim    same ``make signoff``                                       SIGNOFF FAIL
S13   fle_trim    ``signoff run --record`` after the fix below                SIGNOFF PASS
S14   fle         ``make signoff SIGNOFF_FLAGS=--record`` on commit ecf8918   SIGNOFF PASS
S15   fle_trim    same ``make signoff``                                       SIGNOFF PASS
S16   fle         ``make release``: ``signoff run --release``                 SIGNOFF PASS
S17   fle_trim    same ``make release``                                       SIGNOFF PASS
S18   fle         ``make signoff SIGNOFF_FLAGS=--record`` on commit fc41a4c   SIGNOFF PASS
S19   fle_trim    same ``make signoff``                                       SIGNOFF PASS
S20   fle         ``signoff run --release``                                   SIGNOFF PASS
S21   fle_trim    ``signoff run --release``                                   SIGNOFF PASS
====  ==========  ==========================================================  ================

S14 to S17 were the first release candidate. The SRAM clock leads then missed the specification's
band by under 1 ps (tile 0 under it, tile 3 bank 1 over it), which sign-off does not judge, so
the SRAMs' clock buffers were set in the port stage (run E8) and the trimmed revision built again
on that base (X2 again, the same route). S18 to S21 are the runs of release 1.0.

S12 failed ``frozen`` on one item: ``frozen.except names that match no change: FILLER_*``. The
configuration had listed the fill as changed, but the final stage places the trimmed revision's
fill exactly as the base's, so the pattern was taken out. Every other check of S12 passed.

In S14 and S15, and again in S18 and S19, every check passed, 28 on ``fle`` and 29 on ``fle_trim``
(``frozen`` counts only there), with ``antenna`` (the kit has no antenna rules), ``rebuilt``,
``levels`` and ``faults`` not applicable; the own checks (scan flush, reset four-state run, SLVT
share, clock report at SS and FF, floorplan) passed on both final databases, and ``make signoff``
exited 0. The release runs passed 29 and 30 checks (``record`` counts in a release run). The table
gives S18 and S19; S14 and S15 read the same but for hold (+7.0 ps at FF, before the SRAM clock
swaps of run E8).

=====================================  ==============  ==============
Figure                                 fle (S18)       fle_trim (S19)
=====================================  ==============  ==============
setup, SS func (ps)                    +9.7            +9.5
hold, FF func (ps)                     +3.5            +3.4
``clk`` port registers from mean, SS   29.9            29.9
clock-pin slew, TT (ps)                48.1            48.1
IR drop VDD / VSS                      2.94% / 0.84%   2.94% / 0.84%
die area (um2)                         50,115          47,108
cell area (um2)                        7,219.3         7,219.3
power, workload at TT (mW)             98.65           98.65
=====================================  ==============  ==============

Kept edges (S18 and S19's ``make signoff``, ``make check-kept-edges``)::

    PASS  strip is 15420 dbu, 6% of the base width is 15420
    PASS  143 south pins identical in both revisions (0 differ)
    PASS  106 north pins identical in both revisions (0 differ)
    PASS  22 west pins identical in both revisions (0 differ)
    PASS  68 east pins in order, on the same layer and y, moved 15420 dbu west (0 differ)
    PASS  no base pin on a notch edge ()
    PASS  every base pin is one shape on an outer edge ()
    PASS  no trim pin on a notch edge ()
    PASS  every trim pin is one shape on an outer edge ()
    KEPT EDGES PASS

Views (V2)
----------

``make views`` for each revision (five OpenROAD sessions each: SS, TT, FF, then shift and func),
about 5 minutes a revision, inside S18 and S19's ``make signoff``. Arcs at the smallest load and
slew of each table, in ps:

=================================  =======  =======  =======  ===========
Arc                                SS       TT       FF       trimmed SS
=================================  =======  =======  =======  ===========
``clk`` to ``res_valid`` rise      428.8    318.3    255.2    428.6
``clk`` to ``ntf_valid`` rise      433.9    319.8    254.1    433.0
``axi_clk`` to ``s_axi_rvalid``    479.4    347.4    271.4    479.2
``req_valid`` setup                88.6     48.5     30.4     88.7
``req_valid`` hold                 152.1    127.3    112.9    152.0
``fid_valid`` setup                -122.1   -106.3   -94.9    -122.9
=================================  =======  =======  =======  ===========

The fast view's arcs are the fast corner's own (255 ps against 429 at SS), so each corner was
written with only its own Liberty loaded. The ``views`` recipe now empties the hand-off folder
first: the base folder still held a single SPEF of an earlier script.
