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

A second route of an earlier placement (38,142 cells, first outline) gave -41.9 ps at SS and -9.9 ps
hold at FF after global-route repair, with no overflow. Its detailed route was stopped by the
machine for lack of memory at 22.6 GB, 80% through the first pass (22,387 markers). The causes seen
there also apply to R1:

* Level-4 clock buffer ``clkbuf_4_8__f_clk_regs`` was placed about 110 um from its eight leaves.
  On global-route parasitics that stage costs 117 ps at 374 ps slew, and it pushes the port
  registers to 51 ps from the mean. Changing the tree builder's buffer distance did not cure it. It
  needs repeaters or the buffer moved to its loads after the tree.
* Tile 3's SRAM clock pins sit at the far north end, and no tap of the tree within 90 um gives the
  right arrival. Its lead is about 10 ps at SS.
* ``u_ntf_tx.ntf_data[24]`` was placed at x 198 among tile 1, far from the east column.
