Run S4: the sign-off command on the frozen RTL's routed database at the new outline
====================================================================================

The ECO stage of this pass did not finish (run E3), so no base database went through the whole
flow. To read every check of the 257 x 195 um outline and of the new tree once, we took run R9's
routed database (flow of commit 9893f2e, RTL 39988d0) outside the flow: it was copied in place of
the ECO stage's output in a scratch build folder, and final.tcl, the GDS recipe of the Makefile,
``signoff run signoff/fle.toml -D rev=s4 -j 4`` and the own checks ran on it. This is not
``make signoff`` and was not recorded in runs/signoff.csv. Its setup, hold and slew figures are
those of a block without the ECO stage's repair.

Results
-------

===========  ======  =========================================================================
Check        Result  Figure
===========  ======  =========================================================================
slack        OPEN    setup -69.2 ps at SS func (187 endpoints, TNS -2.43 ns, worst
                     u_lookup.probe_key[42] to u_stash.probe_match[0]); hold -5.0 ps at FF
                     func (7 endpoints), -78.4 ps at SS shift from rst_n into the core reset
                     synchronizer, which the ECO stage times and repairs
electrical   FAIL    15 pins over 320 ps of slew at SS, worst 341.9 ps
clocks       OPEN    clk port registers 59.7 ps from the mean at SS (3 of 204 over 41.7 ps,
                     u_lookup.filter_key[39]), 41.9 ps at TT (1 over); clock-pin slew 76.6 ps at
                     TT on 49 pins (g_tile[1].u_tile.access_word, limit 60)
routing      FAIL    one M3 spacing marker to the notch obstruction (R9)
ir           PASS    2.92% on VDD, 0.84% on VSS (limit 3%)
lvs, equiv   PASS
rtl          PASS    7 of 7: the routed netlist of the frozen RTL matches its RTL
gatesim      PASS    20 of 20
bench        PASS    14 of 14
coverage     PASS
power        PASS
placement,   PASS
size, grid,
macros,
structure,
crossings,
sdc,
constrained,
exceptions,
corners,
parasitics
===========  ======  =========================================================================

The drc, mutants and goals checks had not ended when the record was written, so their results are
not recorded here.

Own checks on the same database: scan flush (8 chains), four-state reset and SLVT share pass. The
clock report passes at SS and FF. The floorplan check fails on utilization, 50.2% of the L's core
against 50%.

=====================================  ==============  ==============
Own clock report                       S2 (first pass) S4
=====================================  ==============  ==============
clk port registers from mean, SS       53.2 ps         16.8 ps
clk port registers from mean, FF       46.3 ps         9.3 ps
axi_clk port registers from mean, SS                   29.1 ps
SRAM leads at SS                       27.6 to 37.8    33.8 to 68.9 ps
SRAM leads at FF                                       11.5 to 44.2 ps
=====================================  ==============  ==============

Reading
-------

* The leaf buffers took the port registers of the own report (191 of clk, those loaded straight
  from a port or driving one) from 53.2 to 16.8 ps. Sign-off counts 204 registers on port paths,
  and three registers of ``u_lookup.filter_key``, one stage further in, stand 59.7 ps late. They
  have no leaf buffer of their own, because the flow's list of port registers is the own report's.
* The clock-pin slew miss moved from the port registers (S2) to 49 registers of tile 1's access
  word, on one leaf net. Its cause has not been read yet.
* VDD's drop rose from 0.96% (S2) to 2.92% while VSS stayed under 1%. The cause has not been read
  yet.
* The trimmed revision's reroute on this database stopped with DRT-1231 on the pin that stopped
  the ECO stage, ``u_filter.g_key[4].stored_key[37]/D`` (run X1). The pin loses its access points
  whenever its neighbours' wires stay in place, so the fault lies in R9's placement there, not in
  either ECO.
