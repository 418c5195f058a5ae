Integration notes
=================

Zaragoza-FLE (level ``fle``, module ``fle_top``) is the flow-table learning engine of one 400 Gb/s
pipeline, hardened flat in ASAP7. It sits in the L around the pipeline's header delay buffer,
takes lookups from the pipeline on its south edge, talks to the flow counter block on its east
edge and to the AXI4-Lite interconnect on its north edge. Ports and registers are specified in
"Zaragoza-FLE ports and registers".

The block comes in two revisions. The base revision goes to top-level integration now. The
trimmed revision gives the east strip of the south leg to the counter block, and replaces the base
revision at the next floorplan drop.

Measured figures below carry the run they come from: S18 and S19 are the sign-off runs of release
1.0 on the base and the trimmed revision, V2 the hand-off views of both. Release 1.0's views are
the ones at the chip. Main's layout, which carries the RTL change of the design review's row F3
and no release yet, was signed off in runs S24 (base) and S25 (trimmed), and its views were
written in run V3; where its figures differ they stand beside release 1.0's.

Hand-off views
--------------

``make views`` writes the views of one revision. ``FLE_BUILD`` names the revision's build folder,
and ``FLE_HANDOFF`` may name another output folder.

==========  ============================================  ====================
Revision    Command                                       Views in
==========  ============================================  ====================
base        ``make views``                                build/handoff/base
trimmed     ``make views FLE_BUILD=build/fle/trim``       build/handoff/trim
==========  ============================================  ====================

==============  ===========================================  ==========================================
View            Files                                        Written by
==============  ===========================================  ==========================================
GDS             ``fle_top.gds``                              a copy of the final stage's stream
LEF abstract    ``fle_top.lef``                              the ``func`` session
Liberty         ``fle_top_CORNER.lib`` for SS, TT and FF     one session for each corner
netlist         ``fle_top.v``                                a copy of the final netlist, scan inserted
SPEF            ``fle_top_CORNER.spef`` for SS, TT and FF    one session for each corner
SDC             ``fle_top_func.sdc``, ``fle_top_shift.sdc``  one session for each mode
==============  ===========================================  ==========================================

The views are read from the revision's final database, stream and netlist as they stand, so the
final stage must be built first (``make gds`` for the base revision, ``make trim`` for the trimmed
one). They are written again whenever the content of those files, of the view scripts, of the two
mode SDCs or of the kit's extraction rules changes. The five OpenROAD sessions run one after the
other at 4 threads, and each leaves its log (``7_views_SS.log`` and so on) in the revision's build
folder. On the final databases of release 1.0 they took about 5 minutes a revision (run V2).

* Each corner's session loads only that corner, extracts the routed wires, writes the SPEF and
  reads it back, and then writes the Liberty view timed on exactly that SPEF. With SS and FF loaded
  in one session, the fast view took the slow clock-to-output.
* The Liberty views are timed from the ``func`` SDC without its ``set_driving_cell``, so the chip
  counts its own clock driver once. Every arc includes the block's clock latency from the port.
* The kit has one set of extraction rules, so the three SPEF files carry the same wires and the
  corners differ in their cells only. Sign-off extracts with the same rules.
* The SDC files are the ``func`` and ``shift`` constraints as read on the routed block at SS. Each
  port budget counts from the register nearest its clock's mean arrival (``-reference_pin``). In
  ``func`` that is the register that sign-off picks. In ``shift`` OpenSTA passes no clock through
  the clock gates that ``scan_en`` holds open, so the ``clk`` budgets count from a register 13 ps
  later than sign-off's (run V1), which the 2.0 ns shift budgets absorb.
* The LEF obstructs every used layer, M1 to M9 included, over the L only, so the notch stays free on
  every layer. Its ``SIZE`` is still the bounding box, and a placer that takes the box as the
  block's footprint must be allowed to place the header delay buffer inside it.
* The SRAMs have no layout in the kit. The GDS holds them as empty ``fakeram_256x128`` cells, and
  the chip's stream must supply their layout, and the SRAM must meet the timing below.

SRAM timing
-----------

The kit's ``fakeram_256x128`` has one typical view (0.7 V, 25 C) with a fixed clock to output of
218 ps and 50 ps of setup and hold on every input. We time it at SS and FF with its delays derated
by 1.10 late and 0.90 early, and its setup and hold unscaled. The 10% is the allowance that the
specification's timing budget sets for the missing corner views. It rests on no data, because the
kit has no corner view of this SRAM, and the kit's own cells spread wider (the RVT BUFx4's first
table entry is x1.41 at SS and x0.76 at FF against TT). Every figure below is therefore an estimate,
and a real macro must be checked against it.

The block of release 1.0 was closed against these values. Margins are the least slacks over the
eight SRAMs on the final database of run E8 (the database of runs S18 and S19), with the ``func``
SDC read after the SPEF. Main's margins come from ``make sram-margins`` on the final database of
run S24, one corner a session on sign-off's extraction, with the ``func`` SDC read after the SPEF.

====================  =========  ========  ========  ================================  ================================
SRAM figure           Typical    At SS     At FF     Least margin (release 1.0)        Least margin (main, run S24)
====================  =========  ========  ========  ================================  ================================
clock to output       218 ps     239.8 ps  196.2 ps  read setup +62.0 ps at SS (tile   read setup +9.1 ps at SS (tile 1
                                                     0 bank 0); hold from the outputs  bank 0); hold from the outputs
                                                     at FF not measured                +151.4 ps at FF (tile 0 bank 1)
input setup           50 ps      50 ps     50 ps     +126.8 ps at SS (tile 3 bank 0)   +222.4 ps at SS (tile 3 bank 0)
input hold            50 ps      50 ps     50 ps     +79.9 ps at SS and +3.5 ps at FF  +57.3 ps at SS (tile 1 bank 0)
                                                     (tile 3 bank 0)                   and +6.1 ps at FF (tile 3 bank 0)
====================  =========  ========  ========  ================================  ================================

A real SRAM therefore fits release 1.0's base revision if, as the chip times it with its own
derates, its clock to output at SS is at most 301.8 ps, its input setup at SS at most 176.8 ps and
its input hold at FF at most 53.5 ps, with its clock pin's arrival as the block gives it. A clock
to output that spread like the kit's cells (about 307 ps at SS) would miss the read setup by about
5 ps. On main's layout the limits are 248.9 ps, 272.4 ps and 56.1 ps, and its clock to output at
FF must stay above 44.8 ps. The read setup of main leaves only 9.1 ps beyond the derated typical
view, so an SRAM spread like the kit's cells would miss it by about 58 ps. The trimmed revision
keeps the base's SRAM placement and clock buffers, and its least input hold at FF is +3.4 ps
(run S19) in release 1.0 and +6.1 ps (run S25) on main.

Clocks
------

* ``clk`` is the core clock at 1.2 GHz (833.3 ps).
* ``axi_clk`` is ``clk`` divided by two at the chip (600 MHz), so every ``axi_clk`` rising edge is
  a ``clk`` rising edge.
* Both enter on the west edge and must arrive at the block's ports within 15 ps of each other at
  every corner. Our constraints add these 15 ps to the uncertainty between the two clocks (40 ps
  for setup, 23 ps for hold), and no more can be absorbed.
* In shift mode both ports carry the 100 MHz scan clock.

The block's two trees are balanced to each other, and the port registers of each clock lie within
30 ps of that clock's mean arrival. The chip balances its own tree against the latency that the
Liberty views give.

==============  ==============  ==============  ==============  ==============
Clock           SS, release     FF, release     SS, main        FF, main
                1.0 (ps)        1.0 (ps)        (S24, ps)       (S24, ps)
==============  ==============  ==============  ==============  ==============
``clk``         338             202             338             201
``axi_clk``     339             206             342             204
==============  ==============  ==============  ==============  ==============

The latencies are from the port to the mean of the clock's registers (final stage's tree report,
run S18; the trimmed revision's are within 1 ps of them, run S19; main's from run S24). The
``clk`` port registers stand within 14.0 ps of their mean at SS in the own clock report (25.0 ps on
main, run S24), and sign-off's clocks check passes on both revisions of both layouts.

Arcs of the Liberty views at the smallest load and slew of each table (run V2):

=================================  ========  ========  ========  ==============
Arc (ps)                           SS        TT        FF        trimmed, SS
=================================  ========  ========  ========  ==============
``clk`` to ``res_valid`` rise      428.8     318.3     255.2     428.6
``clk`` to ``ntf_valid`` rise      433.9     319.8     254.1     433.0
``axi_clk`` to ``s_axi_rvalid``    479.4     347.4     271.4     479.2
``req_valid`` setup                88.6      48.5      30.4      88.7
``req_valid`` hold                 152.1     127.3     112.9     152.0
=================================  ========  ========  ========  ==============

Main's views (run V3, ``make view-arcs``):

=================================  ========  ========  ========  ==============
Arc (ps)                           SS        TT        FF        trimmed, SS
=================================  ========  ========  ========  ==============
``clk`` to ``res_valid`` rise      443.9     330.8     266.3     443.8
``clk`` to ``ntf_valid`` rise      465.5     341.5     271.0     464.4
``axi_clk`` to ``s_axi_rvalid``    539.3     387.9     302.9     539.2
``req_valid`` setup                69.0      44.9      36.3      69.1
``req_valid`` hold                 162.5     131.2     112.5     162.4
=================================  ========  ========  ========  ==============

Resets
------

Both resets are active low and may be asserted and released asynchronously, since each has a
two-flop synchronizer inside. Each is timed into its synchronizer with a maximum delay of 833 ps.

==============  ==========================================  ======================================
Reset           Minimum low time                            Clears
==============  ==========================================  ======================================
``rst_n``       16 ``clk`` cycles                           the core: table, filter, queue, stash,
                                                            link FIFOs and credits, counters
``axi_rst_n``   8 ``axi_clk`` cycles (16 ``clk`` cycles)    the AXI interface and its registers
==============  ==========================================  ======================================

Either reset may be applied alone, and the other side keeps running. After a core reset every flow
ID in the table is forgotten, and the table is swept for 512 core cycles, during which every lookup
misses. ``axi_rst_n`` should reset the AXI interconnect port that drives us as well.

``test_mode`` must be 0 in functional operation. With ``test_mode`` at 1 the reset pins drive the
internal resets directly, for scan capture.

Counter block links
-------------------

Both credit links follow "Mise en oeuvre de techniques de demonstration automatique pour la
verification formelle des NoCs" (A. Helmy, 2010), section 2.5 "Controle de flux par credit". The
counter block's ends must:

* be reset by ``rst_n`` and released within 4 core cycles of the engine, before or after it,
* start with a credit count of 0 on its free-ID sender, and send an ID only with a credit,
* grant its notify buffer depth, one credit a cycle, starting 8 cycles after its own release,
  and then one credit for each word it takes,
* keep its notify buffer at most 15 words deep, because the engine counts at most 15 credits,
* rebuild its free pool of flow IDs at every core reset.

Flow IDs given by software inserts also come back in LEARNED, DROPPED and DELETED notifies.
Software must therefore take its flow IDs from a range that the counter block never hands out, and
the counter block must return to its free pool only the IDs that it handed out. The pins of both
links are registered at our east column, and each link is budgeted at 400 ps outside.

Port budgets
------------

Outside delays are counted from the clock at the block's port. Minimum delays are 0.

==============================  ============  ==============
Ports                           Clock         Outside delay
==============================  ============  ==============
``req_*`` in                    ``clk``       300 ps
``res_*`` out                   ``clk``       350 ps
``fid_*``, ``ntf_*``            ``clk``       400 ps
``s_axi_*``                     ``axi_clk``   750 ps
``rst_n``, ``axi_rst_n``        none          833 ps max delay
scan ports, shift mode          scan clock    2.0 ns
==============================  ============  ==============

Scan
----

==============  =====  ======================================================================
Port            Dir    Use
==============  =====  ======================================================================
``test_mode``   in     1 during test, so the reset pins act directly
``scan_en``     in     1 to shift, also the test enable of every clock gate
``scan_in``     in     8 chain inputs
``scan_out``    out    8 chain outputs, bit i ends the chain that starts at ``scan_in[i]``
==============  =====  ======================================================================

The eight chains are ordered by placement and balanced within 5%. Lockup latches sit wherever a
chain changes clock tree. The reset synchronizers and the SRAMs are not on the chains. Every SDFH
flop passes its scan data on inverted and the lockup latches do not invert, so a chain with an odd
number of flops returns its pattern complemented.

==============================  ======================================  ==========================
Figure                          Release 1.0 (runs S18, S19)             Main (runs S24, S25)
==============================  ======================================  ==========================
scan flops                      9,287                                   9,287
chain 0                         1,160 flops, pattern returned as is     the same
chains 1 to 7                   1,161 flops each, pattern complemented  the same
lockup latches                  265                                     247
==============================  ======================================  ==========================

The chain lengths come from scan insertion after placement and are recorded in runs/. The scan
flush of ``make checks`` shifts a pattern through every chain of the final netlist.

Power
-----

The block's supply pins are its M9 straps for VDD and VSS. They run north to south over the whole
L, 1.6 um wide, with 21.6 um between straps of one net and the VDD strap 3.6 um east of its VSS
strap. The chip's grid connects to them from above and must reach every strap along its length.

The block's static IR drop is at most 3% of the supply on each rail (21 mV at 0.7 V), with 6 mW
for each SRAM and the logic's power from the workload. It is measured from the M9 straps with
every strap fed over its whole length. A drop in the chip's grid up to those straps adds to ours,
so the chip must budget it separately from our 3%. Fewer or point-like connections raise our own
share, and that case has not been measured.

==============================  ==============================  ==============================
Figure                          Release 1.0 (run S18)           Main (run S24)
==============================  ==============================  ==============================
power, workload at TT           98.7 mW, of which 75.0 mW in    98.7 mW, of which 75.0 mW in
                                the SRAMs                       the SRAMs
static IR drop                  2.94% on VDD, 0.84% on VSS      1.03% on VDD, 1.01% on VSS
==============================  ==============================  ==============================

Pins
----

Pins stand on the die edge, on M5 along the south and north edges and on M4 along the west and
east edges. Each interface's pins are spread evenly over its span in the order given, with every
bus from bit 0 up. The LEF holds the exact positions.

=============================  =====  ==============  ==========================================
Pins (count)                   Edge   Span (um)       Order
=============================  =====  ==============  ==========================================
``req_*``, ``res_*`` (143)     south  x 2 to 126.5    west to east: ``req_valid``, ``req_key``,
                                                      ``req_tag``, ``res_valid``, ``res_hit``,
                                                      ``res_flow_id``, ``res_tag``
``fid_*``, ``ntf_*`` (68)      east   y 15 to 80      south to north: ``fid_valid``, ``fid_data``,
                                                      ``fid_credit``, ``ntf_valid``, ``ntf_data``,
                                                      ``ntf_credit``
``s_axi_*`` (106)              north  x 10 to 120     west to east: the AW, W, B, AR and R
                                                      channels, each in name order
clocks, resets, test (22)      west   y 10 to 185     south to north: ``scan_in``, ``test_mode``,
                                                      ``scan_en``, ``rst_n``, ``clk``,
                                                      ``axi_clk``, ``axi_rst_n``, ``scan_out``
=============================  =====  ==============  ==========================================

``clk`` and ``axi_clk`` are neighbours near the middle of the west edge, about 8 um apart. The
notch (128.5,97.5 to 257,195) carries no pins on its edges.

=============================  ==========================  ==========================
Figure                         Base                        Trimmed
=============================  ==========================  ==========================
bounding box (um)              257 x 195                   241.58 x 195
area of the L (um2)            37,586                      36,083
south pins                     y 0                         identical
north pins                     y 195                       identical
west pins                      x 0                         identical
east pins                      x 257                       x 241.58, same y and order
=============================  ==========================  ==========================

In the base revision the strip (241.58,0 to 257,97.5) has no rows. It holds only the east pins,
their wires and the supply straps.

The base revision keeps the pins and SRAMs of release 1.0, listed in doc/base_1.0.csv: every shape
of every block pin in um, the M9 supply straps included, and the master, placement point and
orientation of each SRAM. ``make base-table`` wrote it from the placed base database of release
1.0's commit (6892fd6), since no later stage of that release moves a pin or an SRAM (the floorplan
places them locked, and the grid stage draws the M9 pins). ``make signoff`` compares the final base
database with it, and any entry that differs fails.

The drop to the trimmed revision
--------------------------------

The trimmed revision is an ECO on the routed base database, so the chip sees these changes and no
others:

* The east edge of the south leg moves 15.42 um west, from x 257 to x 241.58, and the strip goes
  to the counter block.
* The 68 east pins move west with the edge and keep their order, their y, their layer and their
  shape. The south, north and west pins and the notch are identical.
* The M9 supply straps inside the strip are removed, so the chip must drop its connections to
  them.
* The logic is the same. The ECO may resize cells and add buffers, so the netlist, SPEF and
  Liberty are issued again, and the link ports' arcs change with the rerouted east nets.
* The trimmed revision must meet every target of the base revision, with utilization at most 54%
  in place of 50%.

Both revisions keep the same clocks, resets, scan chains and port budgets. In release 1.0 the
trimmed revision's ECO resized no cell and added none, since no path through the east nets came
near a miss (run X2), so its netlist equals the base's; its SPEF and Liberty differ in the east
nets only (the ``ntf_valid`` arc is 0.9 ps shorter at SS, run V2). The same holds on main's layout: the
ECO found no path near a miss (run S25), and the ``ntf_valid`` arc is 1.1 ps shorter at SS (run
V3).
