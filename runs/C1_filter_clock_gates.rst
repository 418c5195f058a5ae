Run C1: filter key clock gates after a trial clock tree
=======================================================

A first clock tree was built on a copy of the first placed database (P1: 37,319 cells, 52 clock
gates, SRAM clock pins hung early on their tiles' trees, clock wires estimated on M5, the AXI tree
lengthened at its root to match ``clk``). Setup repair after the tree then stalled at about 80 s
for every 100 iterations:

::

    Iter | ... |   WNS    |   TNS      | Viol | Worst endpoint
     500 | ... | -159.837 | -25087.9   |  484 | u_filter.g_key\[11\].u_key_gate.u_icg/ENA

Cause, from the paths: a filter entry's key register was clock-gated with the entry's claim as
the enable, and the claim needs the whole 16 x 104 compare. A clock gate's clock pin arrives about
130 ps before its own flops (gate, root and leaf buffers), and the ICG's setup grew to 82 ps on a
44 um enable wire. Placement had timed these enables with ideal clocks and seen them met.

Fixes tried, each through placement:

===  ===========  ========  ===========  =========================================================
Run  Cells        WNS (ps)  TNS (ps)     Change
===  ===========  ========  ===========  =========================================================
P4   41,591       -79.0     -104,575     key registers on plain enables, no clock gate
P5   38,142       -19.7     -1,847       every arrival writes its key into the first free entry,
                                         so the gate's enable needs registered state only
P6   37,948       -24.5     -910         also the compare key chosen a cycle ahead in the lookup
===  ===========  ========  ===========  =========================================================

P4 moved the claim onto 1,664 multiplexer selects and lost 79 ps with ideal clocks, so it was
dropped. P5 keeps the clock gates and takes the compare out of their enables: an unclaimed write
lands in an empty entry and changes nothing. An entry released by a commit keeps its key one more
cycle (a lookup that read the table before the commit still matches it), so it becomes free one
cycle later. P6 removed the slot-phase select from in front of the compare. The worst path is then
the engine's pass start (reservation counts into the 128-bit pass word select), at -24.5 ps.

The bench passed all nine runs after each change. P5 and P6 are in commit f5ed1f6.

Tree trials
-----------

The tree script was reworked on the same database and then on P3's (38,142 cells, 54 clock gates).
These trials kept no database and have no row in the run table.

* The tree builder balances each clock alone. The first tree left ``axi_clk`` 182 ps early
  against ``clk`` at SS (means 156.0 and 338.3 ps), so the tree script lengthens the AXI tree at
  its root. Eleven BUFx4f put it 3.1 ps early at SS and 1.3 ps late at FF.
* The engine's slot counter launches the worst paths into the filter's clock gates and sat 40 ps
  late in the tree. Every path into it has about 230 ps to spare, so it is clocked about 180 ps
  early.
* SRAM clock stubs of 100 to 190 um on the first two tree levels pulled the port registers to
  33 ps from their mean, so the stubs are held under 90 um. With both changes 90 endpoints failed
  before repair (WNS -167.9 ps), against the 484 above, and repair reached -18 ps in 160
  iterations.
* The tree builder put the 52 clock gates on a tree of their own, as it does with macros. Larger
  sink clusters (30/60 um, and 40/100 um with ``-balance_levels``) left their arrival where it was
  (186 to 261 ps).
* On P3 one port register, ``u_ntf_tx.ntf_data[24]``, was placed at x 198 among tile 1, 24 um from
  the east column, and stood 51.4 ps from ``clk``'s mean while the others were within 12 ps.
  Moving the farthest register toward the mean, one at a time, brought the spread to 17.3 ps at SS
  and 19.2 ps at FF on the raw tree. Moving all 45 registers over 20 ps at once made it 56.7 ps,
  because one net took too many of them.

===================================  ==================  ==================
P3 tree after repair                 Registers in place  One register moved
===================================  ==================  ==================
setup WNS, TNS at SS (ps)            -19.5, -243.3       -19.5, -243.3
hold WNS, TNS at FF (ps)             -2.9, -18.9         -2.9, -18.9
clk port registers, SS / FF (ps)     48.3 / 51.6         15.2 / 17.5
SRAM lead SS / FF, tiles 0 to 3      51/27, 44/21,       unchanged
(ps)                                 32/6, 11/-7
cells, delay cells                   40,811, 707         40,813, 709
utilization                          52.4%               52.4%
===================================  ==================  ==================

The tree with its repair took 18 minutes. Its 52.4% is over the 50% of the first outline, as
P3's placement (51.1%) already was, and the outline was resized in run P7. Tile 3's SRAMs lead
their flops by only 11 ps at SS and lag them at FF. The routes of this tree are recorded with run
R1.

OpenROAD reads a Tcl script while it runs it, so a script edited in place during a tree run
changed that run, and one trial stopped on the half-edited file. Scripts are now replaced whole
(a new file moved over the old one), which leaves a running session on the old file.

Not checked: the clock tree on P6 itself; that is the next back-end run.
