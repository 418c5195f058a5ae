Run V1: hand-off views on the S2 database
==========================================

The views script was changed so that one ``make views`` serves both revisions, chosen by
``FLE_BUILD``, with the output folder in ``FLE_HANDOFF``. We ran it on a copy of the final
database, stream and netlist of run S2 (flow of commit 0614f82, RTL f5ed1f6, 262 x 198 um
outline), into a folder of its own, and compared its views with those that S2 had written.

Faults found
------------

* The Liberty views carried no wire parasitics. The old script extracted the routed wires but
  never read the SPEF back into the timer, so every arc was timed on cells alone, and the output
  arcs came out 150 to 180 ps short at SS. Each corner's session now extracts, writes its SPEF and
  reads it back before the model is written.
* There was no TT view, and one SPEF for all corners. Each of SS, TT and FF now has its own
  session, Liberty and SPEF. The kit has one set of extraction rules, so the three SPEF files differ
  only in their date line.
* The abstract obstructed the whole bounding box on all 20 used layers, the notch included, which
  would close the notch to the header delay buffer and the chip's wires. Each obstruction is now
  cut to the rectangles of the die's L.
* The port budgets in the written SDC counted from reference registers chosen before any
  parasitics were read. Both mode sessions now read the SS SPEF first.

::

    abstract: 20 obstructions cut to the outline (0.000 0.000 262.000 99.000, 0.000 99.000 131.000 198.000)
    [INFO RCX-0045] Extract 41187 nets, 532338 rsegs, 532338 caps, 886551 ccs

Before and after
----------------

Arcs at the smallest load and slew of each table:

=================================  ==========  ==========  ==========  ==========
Arc (ps)                           SS, S2      SS, V1      FF, S2      FF, V1
=================================  ==========  ==========  ==========  ==========
``clk`` to ``res_valid`` rise      279.4       455.2       157.7       288.2
``axi_clk`` to ``s_axi_rvalid``    355.7       509.5       197.2       280.6
``req_valid`` setup                61.8        114.2       14.8        45.2
``req_valid`` hold                 125.1       125.7       80.2        113.4
=================================  ==========  ==========  ==========  ==========

==========================================  ==========  ==========
Reference registers agreeing with sign-off  S2 views    V1 views
==========================================  ==========  ==========
``func``, 666 port delays                   0           666
``shift``, 674 port delays                  0           214
==========================================  ==========  ==========

In ``shift`` the ``clk`` budgets still count from another register. ``scan_en`` holds every clock
gate open there, and OpenSTA passes no clock edge through an ICG whose enable is held at 1, so the
session's mean leaves the gated registers out. Sign-off times the gates with that condition removed
from the cells' Liberty. The register picked here (``u_queue.u_age.earlier[37]``) arrives 13.3 ps
after sign-off's at SS, against shift budgets of 2.0 ns on a 10 ns clock, so we left it.

The five sessions took 4 minutes 7 seconds at 4 threads, and a second ``make views`` with the same
inputs rebuilt nothing. After a change of comments in the script they ran again in 4 minutes 22
seconds and wrote views of the same sizes.

===========================  ============
View                         Bytes
===========================  ============
``fle_top.gds``              82,601,774
``fle_top.lef``              54,055
``fle_top.v``                5,389,436
``fle_top_SS.lib``           237,000
``fle_top_TT.lib``           236,716
``fle_top_FF.lib``           236,520
``fle_top_SS.spef``          99,719,850
``fle_top_TT.spef``          99,719,850
``fle_top_FF.spef``          99,719,850
``fle_top_func.sdc``         163,121
``fle_top_shift.sdc``        161,771
===========================  ============

The LEF and the three Liberty views were read back by OpenROAD without error, and no view names
a path of the build machine.

Earlier trial
-------------

Before any routed database existed, the final stage and two view sessions (SS and shift) ran on an
unrouted copy of a global-route database to test their mechanics. Fill stopped at first with
``DPL-0050 No fillers found for RVTN``, because a gap takes the implant of its neighbours, so the
final stage now places fillers in every threshold flavour. It then placed 79,309 fillers and wrote
the database, DEF, netlist, GDS and picture, and the two sessions wrote their Liberty and SDC.

Not checked
-----------

* The trimmed revision. Its final database did not exist yet, so its views have not been written.
* The views at a top level. No chip-level timing has read the Liberty or SPEF, and flat timing
  across the boundary has not been compared with the model.
* Views of the 257 x 195 um outline. The figures above are of S2's database and change with the
  next routed run.
