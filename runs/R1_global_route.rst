Run R1: global route after the tree, stopped
============================================

The tree of C2 was rebuilt (the script then moved port registers toward their clock's mean), and
routing started on it. The incremental global route after repair first stopped on local
congestion (GRT-0116) although the full route before it had no overflow, so the repaired design
is now routed again in full.

::

    5_1_grt_before_repair
    SS   setup WNS   -184.4 ps  TNS   -83220.9 ps
    FF   hold WNS     -16.3 ps  TNS     -299.2 ps
    5_1_grt (after setup and hold repair, full reroute)
    placed cells        40829    delay cells 1144    cell area 7087.9 um2    utilization 48.2 %
    SS   setup WNS    -96.8 ps  TNS   -14977.4 ps
    FF   hold WNS      -9.1 ps  TNS     -113.5 ps
    Total overflow 0, usage 21.9% (M3 30.7%, M7 4.0%)

=============================  ==========  ==========
Figure                         C2 (tree)   R1 (route)
=============================  ==========  ==========
setup WNS at SS (ps)           -8.6        -96.8
setup TNS at SS (ps)           -21         -14,977
hold WNS at FF (ps)            -11.1       -9.1
cell area (um2)                7,045       7,088
=============================  ==========  ==========

Setup lost about 90 ps between the tree's placement parasitics and global-route parasitics, so the
estimate the tree was repaired on was optimistic. Detailed routing started (34,390 violations after
the first pass) because the script's gate compared seconds with picoseconds; it was stopped, and
the gate now converts the slack first. Per the flow rules, detailed routing waits until global
route timing is within 5% of the period.

Not done: detailed routing, fill, GDS, views and a whole sign-off run. The next step is to read the
global-route paths (the worst endpoints were queue slot words and engine stash words) and repair
on global-route parasitics before the tree is fixed.
