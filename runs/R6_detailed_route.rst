Runs C4, R5 and R6: sparser straps, spread clock gates, detailed route to zero markers
=====================================================================================

Run R4 took 4 hours 50 minutes to reach 3 markers and never finished. Two causes were read from
its marker reports:

* The power grid. M5 straps at a 1.8 um pitch and M6 at 2.7 um put a V2-V3-V4 stack on every M2
  rail at every M5 strap, 174,000 grid vias in all. After pass 1 of R4, 3,410 of the 11,181
  markers named VDD or VSS, and M3 and M4 held 6,716 of them.
* The filter's 16 key clock gates with their BUFx16f root buffers stood in one 3 x 3 um block at
  (25.5, 50), and the queue's 14 in another at (96, 69); the last three hours were spent there.

Changes (commit de90ff0)
------------------------

* M5 straps at 3.6 um and M6 at 5.4 um: 92,000 grid vias. OpenROAD's analysis of the placed design
  at an activity of 0.2 read a drop of 1.1% on VDD and 1.0% on VSS, against 0.5% and 0.6%; the
  limit is 3%.
* cts.tcl lays each unit's clock gates on a 3 um grid about their centre, with the root buffer
  beside its gate and two sites of padding at legalization, and takes the double-spacing rule off
  clock nets under 20 um (56 nets, the gates' outputs).
* Detailed routing at 12 threads, alone on the machine, ending after 30 passes at most.

The placement (P7) does not depend on the straps and came out as before: 37,773 cells, setup
-16.9 ps.

Figures
-------

========================================  ==========  ==========  ==========  ==========
Figure                                    C3          C4          R2          R5
========================================  ==========  ==========  ==========  ==========
setup WNS at SS (ps)                      -11.2       -11.1       -59.2       -37.1
setup TNS at SS (ps)                      -21.6       -21.6       -3,979      -2,233
hold WNS at FF (ps)                       -6.0        -6.0        -0.9        -14.2
clk port registers from mean, SS (ps)     45.1        45.6        63.3        68.0
axi_clk port registers from mean, SS      40.9        40.9        29.8        31.5
cells                                     40,241      40,239      40,642      40,554
cell area (um2)                           7,032       7,032       7,076       7,066
global-route usage, overflow                                      22.0%, 0    20.4%, 0
========================================  ==========  ==========  ==========  ==========

Global routing on the sparser grid took 21 ps off the worst setup path and 1.7 ns off the TNS,
with hold repair leaving -14.2 ps at FF (``Unable to repair all hold checks within margin``).

Detailed route (R6)
-------------------

=====  ============  =======  ========     =====  ============  =======  ========
Pass   Kind          Markers  Minutes      Pass   Kind          Markers  Minutes
=====  ============  =======  ========     =====  ============  =======  ========
0      optimization  25,138   16.1         6      guides        14       2.5
1      optimization  6,862    19.0         7      guides        9        2.1
2      optimization  5,576    15.9         8      guides        7        1.9
3      optimization  400      10.2         9      guides        7        1.6
4      optimization  95       3.3          10     guides        7        1.4
5      guides        40       11.5         11     stubborn      0        5.1
=====  ============  =======  ========     =====  ============  =======  ========

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 12:49:59, elapsed time = 01:30:40, memory = 22512.33 (MB), peak = 26990.93 (MB)
    [INFO ANT-0002] Found 0 net violations.
    detailed route left 0 violations

Against R4, pass 0 took 16 minutes instead of 26 and left 25,138 markers instead of 33,801, and
from pass 3 on the markers fell ten times faster (400 against 2,058). The route ended clean in
pass 11, 1 hour 31 minutes from its start. The last markers were M2 end-of-line spacing in the
queue's select logic at (91.7, 46.3) and two M3 spacings to the grid, not at the clock gates.

Not checked here
----------------

Timing on extracted parasitics, the ECO stage and the layout checks belong to the final stage and
the sign-off run (run S1).
