Integration notes
=================

Zaragoza-FLE (level ``fle``, module ``fle_top``) is the flow-table learning engine of one 400 Gb/s
pipeline, hardened flat in ASAP7. It sits in the L around the pipeline's header delay buffer,
takes lookups from the pipeline on its south edge, talks to the flow counter block on its east
edge and to the AXI4-Lite interconnect on its north edge. These notes list what the chip has to
provide and what it gets. Ports and registers are specified in "Zaragoza-FLE ports and registers".

Clocks
------

* ``clk`` is the core clock at 1.2 GHz (833.3 ps).
* ``axi_clk`` is ``clk`` divided by two at the chip (600 MHz), so every ``axi_clk`` rising edge is
  a ``clk`` rising edge.
* Both are delivered to the west edge with matched arrivals. The skew between them at the block's
  ports must stay within 15 ps. Our constraints already add these 15 ps to the uncertainty between
  the two clocks, and no more can be absorbed.
* In shift mode both ports carry the 100 MHz scan clock.

The block's two trees are balanced to each other, and the port registers of each clock lie within
30 ps of that clock's mean arrival. The Liberty views are written from an SDC without a driving
cell on the clock ports, so the top counts its own driver once.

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

Pins and revisions
------------------

==================================  ====================  ==========================================
Pins                                Edge                  Place
==================================  ====================  ==========================================
``req_*``, ``res_*``                south                 corner quarter, x 0 to 131
``fid_*``, ``ntf_*``                east of the south     y 15 to 80, x 262 (base), 246.28 (trim)
                                    leg
``s_axi_*``                         north of the west     x 10 to 120, y 198
                                    leg
clocks, resets, test ports          west                  x 0
==================================  ====================  ==========================================

The edges of the notch (131,99 to 262,198) carry no pins. Signals use M1 to M7, and M8 and M9
carry the block's power grid.

There are two revisions:

* ``base``: the L in the box 0,0 to 262,198 with the notch cut out (38,907 um2). It goes to
  top-level integration now.
* ``trim``: the same L less the strip 246.28,0 to 262,99 (37,351 um2), which goes to the counter
  block. It replaces the base revision at the next floorplan drop.

The netlist is the same in both. The south and north pins are identical, and the east pins keep
their order and their y and move 15.72 um west with the edge. In the base revision the strip has
no rows, and holds only the east pins and their wires.

Power
-----

The block's supply pins are its M9 straps, for VDD and VSS. The chip's grid connects to them
from above. The block's static IR drop is at most 3% of the supply on each rail, measured from
those pins with 6 mW for each SRAM. A drop in the chip's own grid up to our M9 straps adds on top,
so the chip must budget it separately from our 3%.

Hand-off views
--------------

For each revision make writes, under build/handoff/base and build/handoff/trim:

* GDS,
* LEF abstract,
* Liberty timing model, one view for each corner (SS and FF),
* the scan-inserted netlist,
* SPEF,
* SDC for the ``func`` and ``shift`` modes.

The figures that these views carry are recorded in runs/ and in the README for each revision.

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

The eight chains are ordered by placement and balanced within 5%. Their lengths are recorded in
runs/ after scan insertion. Chains built of SDFH flops are inverted, so a pattern may come out
complemented. Lockup latches sit wherever a chain changes clock tree. The reset synchronizers and
the SRAMs are not on the chains.
