Runs E1 and E2: the ECO stage on the routed database
====================================================

The ECO stage repairs the routed database of R6 on extracted parasitics and routes again only the
nets of new, resized and moved cells. It ran for the first time after run S1, with two additions
from S1's misses: the reset ports' hold is timed as the shift SDC times it (no minimum input
delay), since the flow SDC leaves it out for func, and repair_design runs ahead of setup repair.

E1: extraction in the same session
----------------------------------

E1 extracted the routed database, repaired, destroyed the wires of 507 changed nets and ran the
detailed route. Its first pass found markers everywhere and the router stopped in post-processing::

    Completing 100% with 2442671 violations.
    Error: checkConnectivity break, net _00000_
    [ERROR DRT-0206] checkConnectivity error.

Net ``_00000_`` was not one of the changed nets. Extraction rewrites the database's wires in
memory and drops the router's patches (the final stage already wrote its database before
extracting for this reason), so the router met the whole block broken. The extraction now runs in
a session of its own (route_extract.tcl) that writes the SPEF, and the ECO session reads it for
each corner. The ECO database is written before the extraction for its own reports.

E2: the stage as committed (0614f82)
------------------------------------

Repair on the extracted wires found 7 slew violations (7 buffers), 360 setup endpoints (172 cells
resized, 145 of them to a faster threshold, 4 cloned, 1 buffer) and 13 hold endpoints (10
buffers). The reset synchronizers' first stages went from -62.2 ps (core) and -2.2 ps (AXI) to
+23.6 ps and +33.8 ps in shift-mode hold timing.

=====  ============  =======  ========
Pass   Kind          Markers  Minutes
=====  ============  =======  ========
0      optimization  3,144    12.1
1      optimization  746      11.2
2      optimization  626      4.8
3      optimization  31       4.6
4      guides        19       4.3
5      guides        19       4.6
6      stubborn      0        9.6
=====  ============  =======  ========

::

    ECO detailed route left 0 violations

================================  ==============  ==============
Figure (stage's own extraction)   before (R6)     after (E2)
================================  ==============  ==============
setup WNS at SS (ps)              -66.0           -11.1
setup TNS at SS (ps)              -7,343          -25.1
hold WNS at FF (ps)               -15.0           0.0
cells                             40,554          40,576
delay cells                       1,247           1,257
cell area (um2)                   7,065.8         7,069.3
================================  ==============  ==============

The route took 51 minutes at 12 threads, mostly in the first two passes, which cover the whole die.

Not checked here
----------------

The repair times changed nets without wire parasitics until they are routed (``EST-0027 no
estimated parasitics``): OpenROAD here estimates only from placement or global routing, so the
figures above come from the extraction after the route, not from the repair's own view. Sign-off
figures are those of run S2.
