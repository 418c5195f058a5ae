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

Two routes of P3's tree (run C1, tree trials) came before R1, on the first outline:

=====================================  ===================  ===================
Figure                                 Registers in place   One register moved
=====================================  ===================  ===================
overflow, usage                        0, 24.1%             0, 24.0%
setup WNS at SS before repair (ps)     -147.9               -94.9
setup WNS, TNS after repair (ps)       -71.3, -1,830        -41.9, -2,198
hold WNS at FF after repair (ps)       met                  -9.9
clk port registers from mean, SS (ps)  138                  50.9
cells, utilization                                          41,310, 52.6%
=====================================  ===================  ===================

The first had 608,455 um of wire (M3 34.6%, M6 25.9%, M7 3.3% used) and its repair took 17
minutes. Setup lost 128 ps between placement estimates (-19.5 ps) and global-route parasitics.
The second's detailed route was stopped by the machine for lack of memory at 22.6 GB, 80% through
the first pass (22,387 markers), and it had started only because the gate compared seconds with
picoseconds. The causes seen there also apply to R1:

* Level-4 clock buffer ``clkbuf_4_8__f_clk_regs`` was placed at (84, 87) um, about 110 um from its
  eight leaves at x 193 to 208. That stage costs 60 ps at 193 ps slew on placement estimates and
  117 ps at 374 ps slew on global-route parasitics, and put the latest ``clk`` sink at 499 ps at
  SS. The tree builder's buffer distance at 50 and 100 um left it at 498 and 436 ps (port
  registers 129 and 73 ps from the mean). It needs repeaters or the buffer moved to its loads
  after the tree.
* Tile 3's SRAM clock pins sit at the far north end, and no tap of the tree within 90 um gives the
  right arrival. Its lead was 8 and 9 ps at SS against 37 to 54 ps for the other tiles.
* ``u_ntf_tx.ntf_data[24]`` was placed at x 198 among tile 1, far from the east column.
