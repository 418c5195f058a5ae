Run C1: filter key clock gates after a trial clock tree
=======================================================

A first clock tree was built on the P3 placement (SRAM clock pins hung early on their tiles'
trees, clock wires estimated on M5, the AXI tree lengthened at its root to match ``clk``). Setup
repair after the tree then stalled:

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

Not checked: the clock tree on P6 itself; that is the next back-end run.
