Run S1: the first whole sign-off of the base revision
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on the routed database of R6 (flow of commit de90ff0,
RTL f5ed1f6): fill, extraction, GDS, the hand-off views, the whole ``signoff run`` in both modes
at SS, TT and FF, and the project's own checks on the final layout. It took 16 minutes. The
verdict::

    SIGNOFF FAIL fle (not signed off): 24 passed; failed: slack, clocks, electrical; open: rtl;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Results
-------

===========  ======  ================================================================================
Check        Result  Figure
===========  ======  ================================================================================
lock         PASS
design       PASS    14 of 14
bench        PASS    13 of 13; latency 8, interval 2, learning 5.79 cycles a flow
coverage     PASS    lines 99.1%, branches 98.2%
mutants      PASS    96.7% of all, 85% of control (four survivors, run M1)
gatesim      PASS    18 of 18
size         PASS    33,217 logic cells of 100,000 planned
equiv        PASS
rtl          OPEN    ``ntf_data[21:20]`` and 16 FIFO bits differ from unreached states (fle:rtl)
structure    PASS
crossings    PASS
placement    PASS    40,554 cells, legal, taps within 12.4 um
macros       PASS
grid         PASS
routing      PASS    0 opens, 0 shorts, 0 rule violations, 521,609 um of wire
antenna      N/A     the kit has no antenna rules
power        PASS    98.6 mW on the workload at TT (75.0 mW in the SRAMs)
ir           PASS    0.96% on VDD, 0.93% on VSS (limit 3%)
drc          PASS    0 violations in the 108 of 540 windows that the deck ran on
lvs          PASS    0 shorts, 0 of 41,167 nets open (metal traced to the pins; the kit has no LVS deck)
corners      PASS
parasitics   PASS
slack        FAIL    setup -66.0 ps func SS (360 endpoints, TNS -7.39 ns); hold -16.5 ps func FF
                     (2 SRAM data pins); hold -61.3 ps shift SS at the core reset synchronizer
clocks       FAIL    clk port registers 51.1 ps from the mean at SS (limit 41.7 ps, 18 of 202 over);
                     clock pin slew 113.3 ps at TT (limit 60 ps, 30 pins)
electrical   FAIL    data slew 359 ps at SS (limit 320 ps, 52 pins)
sdc          PASS
constrained  PASS
exceptions   PASS
goals        PASS    5 of 5
===========  ======  ================================================================================

The drc check samples the die: its deck ran on 108 of the 540 windows, and 104,506 markers of 16
rules that stock blocks also break were not judged. The SRAMs have no layout and stand as their LEF
pins in drc and lvs.

Own checks on the final database, all passing: scan flush (8 chains of 1,160 or 1,161 flops, 245
lockup latches, 0 errors), four-state reset (every control output known 4 to 6 edges after reset),
SLVT share 8.8%, the clock report at SS and FF, the floorplan and scan targets. The views of both
corners and modes were written.

Diagnosis
---------

* Setup. The worst path is the engine's pass-word select from the queue's valid bits::

      fail setup/func/SS: -0.065982 ns, u_queue.valid[8]$_SDFFE_PP0P_/QN to u_engine.pass_word[47]$_DFFE_PP_/D

  Global route (R5) had it at -37.1 ps; extraction of the routed wires lost another 29 ps, where
  the kit's notes led us to expect a gain.
* Shift-mode hold at the reset synchronizers. In shift mode the tester drives ``rst_n`` as data
  with no minimum input delay, but the flow SDC leaves hold from the reset ports out, as func
  needs, so no stage repaired it::

      fail hold/shift/SS: -0.061322 ns, rst_n to u_core_reset_sync.first_stage$_DFF_P_/D

* Clock pin slew at TT. The port-register balancing moves ``u_lookup`` port registers onto a
  level-4 net (``clknet_4_12__leaf_clk_regs``), which then drives them with 113 ps of slew.
* Data slew. 52 pins over 320 ps that repair at global route did not see on extracted wires.

Fixes in the ECO stage (run E1)
-------------------------------

The ECO stage is now in the chain to the final stage. It times the reset ports' hold as the shift
SDC does and repairs it with the rest, runs repair_design for the slews before setup repair, and
routes at 12 threads. The clock-pin slew and the port-register spread come from the tree and wait
for the next tree run.
