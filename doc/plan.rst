Zaragoza-FLE specification
==========================

Zaragoza-FLE learns flows for one 400 Gb/s pipeline of the switch. Every lookup hashes the IPv4
5-tuple four ways and searches a four-way cuckoo table, an 8-entry stash and the recirculation
queue, and returns the flow ID of a hit. A miss leaves its key in the pending-key filter. The
insert engine then places the key with a free flow ID from the counter block, and moves older
entries into the recirculation queue when every candidate bucket is full. Software inserts,
deletes and reads entries over AXI4-Lite.

The block is hardened flat in ASAP7 at 1.2 GHz as level ``fle`` with top module ``fle_top``. We
plan about 38,000 placed cells at ``RECIRC_DEPTH`` 14, and about 40,600 once the clock tree, repair
and routing are in. These are the measured counts (37,773 placed in run P7, 37,352 placed on the
frozen RTL in run T1, 40,576 routed in run S2), and they replace the first estimate of about 50,000
placed cells. Release 1.0 has 37,514 placed and 42,069 routed (runs P9 and S18), the ECO stages'
hold and slew buffers included. The block has eight ``fakeram_256x128`` SRAMs in an L-shaped
outline whose north-east quarter is left to the pipeline's header delay buffer.

What is seen at the ports and registers, with every race between requests, is specified in
"Zaragoza-FLE ports and registers". The credit links follow "Mise en oeuvre de techniques de demonstration
automatique pour la verification formelle des NoCs" (A. Helmy, 2010), section 2.5 "Controle de
flux par credit".

Status
------

The RTL is complete at full size and passes its testbench, coverage and mutants. ``RECIRC_DEPTH``
is 14, and the outline is derived from the routed area (see Area and utilization). Measured figures
are recorded in runs/ and in the README, not here.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 39988d0. The first full pass of the base revision (tree C4, routes R5
and R6, ECO E2 and the sign-off runs S1 to S3, all on the RTL of f5ed1f6) called for one change,
which that commit makes. The sign-off rtl check found ``ntf_data[21:20]`` and the notify FIFO's
bits [21:20] different from the RTL from unreached states, because the FIFO stored all 32 bits of
a word, ten of which are 0 by the format, and synthesis tied those outputs low. The FIFO and the
port register now keep the event and the flow ID (22 bits), and the zeros are put back at the
port. The rtl check passes on the placed netlist of the change (run T1).

The pass's other misses call for no RTL change:

* The engine's pass-word select from the queue's valid bits misses setup by 11.1 ps at SS after
  the ECO stage (run S2). It was the RTL candidate had the next tree and ECO stages not closed it;
  they did (setup +9.7 ps at SS in run S18), so the select stays where it is.
* The ``clk`` port-register spread, the clock-pin slew and the SRAM leads come from the tree.

The queue registers its choice of entry one edge before a pass starts, so in one corner a new
insert starts with the queue over half full, ahead of a move at count 8 that the half-full rule
first put ahead of it. Run M1 found the corner in the RTL and run Q1 drives it at the ports. The
order loses nothing, so the RTL stays as it is and this specification states the order that it
implements (Priority of the maintenance slot), with queue room and the learning rate derived again
for it.

From here on an RTL change needs a reason from a report, a review finding or a failing test, and
names it in its commit.

Main's RTL carries the change of the design review's row F3 (commit d1deb4c), which no release
holds yet. Release 1.0 is built from 39988d0.

Table and word
--------------

The table has four ways of 512 buckets. Each way is two SRAMs, bank 0 and bank 1, of 256 words of
128 bits.

=========  ==================================================================================
Bits       Field
=========  ==================================================================================
127        valid
126:124    age, the EPOCH value at the entry's first commit (moves keep it)
123:104    flow ID
103:0      key: source IP 103:72, destination IP 71:40, source port 39:24, destination port
           23:8, protocol 7:0
=========  ==================================================================================

Only the valid bit marks a bucket as used, because the all-zero key is a legal key. The clear
sweep writes an all-zero word. A delete writes valid, age and flow ID as 0 and keeps the key in
bits 103:0, so a table read of that bucket returns the deleted key with the valid bit clear.

A key is in exactly one place at any clock edge: a table bucket, a stash entry or a queue entry.
A pending key is in none of them, so a lookup of it misses.

Hash
----

Each way w has its own H3 hash, a fixed 9 x 104 matrix over GF(2). Index bit b of way w is the
parity of ``key & H3_ROW[w][b]``. Index bit 8 selects the bank and bits 7:0 are the SRAM address.
Only the selected bank gets ``ce``.

The matrices come from one generator. scripts/gen_h3.py writes package ``fle_h3_pkg``
(rtl/fle_h3_pkg.sv) from a fixed seed, and the RTL and the testbench's reference model both
import that package, so they cannot disagree about an index. The package is committed and is only
ever rewritten by the generator::

    python3 scripts/gen_h3.py rtl/fle_h3_pkg.sv

Note that H3 is linear, so the all-zero key has index 0 in every way.

The rows are random, so each holds about 52 ones and each key bit feeds about 18 of the 36 parity
trees. The hash unit is therefore one stage of six two-input XOR levels after a fanout of about
18.

Slots
-----

Core edges are numbered from the release of the core reset. Edge 0 is the first ``clk`` edge at
which the core acts, as defined in "Zaragoza-FLE ports and registers".

* Even edges are lookup slots, at which the SRAMs sample a lookup's address.
* Odd edges are maintenance slots. Edges 4k+1 are read slots and edges 4k+3 are write slots, so
  one maintenance pass starts every four cycles.

A pass is a step of the clear sweep, a software delete or table read, a software insert's check
pass, a move, a new insert (from a lookup miss or a software insert) or a stash retry.

After every core reset the clear sweep writes an all-zero word at one address of all eight SRAMs
in each maintenance slot, read and write slots alike. It writes the 256 addresses in 256 slots
and ends 512 cycles after the release. The first other pass is chosen at edge 514 and reads at
edge 517. While it runs, a lookup treats every bucket that the sweep
has not yet written as empty, and no other pass starts. Every lookup during the sweep therefore
misses, and its key waits in the filter.

Lookup pipeline
---------------

A request may arrive in any cycle, and two accepted requests are at least two cycles apart. A
request is in phase when its SRAM read can fall on the even edge three cycles later, which is the
case for a request sampled at an odd edge. An off-phase request waits one cycle in an alignment
register. Cycle 0 is the cycle in which ``req_valid`` is high, and each row is the register loaded
at the end of that cycle.

=====  ================  ====================================================================
Cycle  Place             Work
=====  ================  ====================================================================
0      south port        request register (an off-phase request waits here one more cycle)
1      hash unit         four indices, key and tag
2      tile bus          key and index reach each way tile
3      tiles, center     SRAM address sampled at the end of the cycle, stash and queue compared
                         with the key in the same cycle
4      tiles             read data, bank select and key compare, then hit, valid and flow ID
                         registered in the channel
5      center            way results return, hit select over ways, stash and queue
6      south port        result register drives ``res_*``
=====  ================  ====================================================================

``res_valid`` is high exactly 7 cycles after ``req_valid`` for an in-phase request and 8 cycles
after it for an off-phase one, within the 8 cycles allowed by the header delay buffer.

The compare sits in the way tiles, so only hit, valid and flow ID (22 bits a way) return to the
center. The read, the bank select and the compare share cycle 4 because the SRAM clock arrives
ahead of the channel's flops (see Clock trees).

A lookup is consistent because the stash and queue compare sees exactly the state that the SRAM
read sees. We call this the commit edge rule:

* The queue, the stash and the filter change at the edge at which the SRAM samples the commit's
  write, never at the edge at which the write is issued. A pass that writes no SRAM changes them
  at the write slot where its commit would fall.
* A lookup whose SRAM read is at edge s sees every commit at an edge before s and none after it.
  Commits fall on odd edges and lookup reads on even ones, so there is no tie.
* The flow ID of a stash or queue match is read in cycle 4 from the registered match vector,
  before the next commit edge can change the entries.

A lookup never changes an entry that it hits.

Insert engine
-------------

A pass reads the four candidate buckets of its key at a read slot r, decides at the center, and
commits at the write slot r+6. Passes decide in the order they start, and each decision falls
after the commit of the pass before (at r+2). That commit is the only write between a pass's read
and its decision, so one forwarding register (way, index, word) holding the last commit gives
every pass the current state of its buckets. This holds only because a commit never waits.

Reservations
~~~~~~~~~~~~

A pass starts only when everything that its commit may need is reserved for it.

==============================  ===============================================================
Pass                            Reserved when it starts
==============================  ===============================================================
new insert from a lookup miss   a free ID, a queue entry and a notify slot
new insert from software        a queue entry and a notify slot
move at count 1 to 7            nothing beyond its own queue entry, which its victim takes
move at count 8                 a stash entry if one is free, otherwise a notify slot
stash retry                     nothing
software delete                 a notify slot
table read, check pass, sweep   nothing
==============================  ===============================================================

Reserved IDs never exceed the IDs held in the free-ID FIFO, and reserved notify slots never exceed
the free slots of the notify FIFO. A new insert's ID is reserved when its pass starts and popped
from the FIFO at its commit. A reservation that the decision does not use is released at the
commit edge.

Decision
~~~~~~~~

The decision takes the first of these that applies:

#. The key of a new insert is already in a way, the stash or the queue. Nothing is written, the
   filter entry leaves and every reservation is released. A software insert completes as PRESENT.
#. A candidate bucket is empty. The entry is written into the empty bucket of the lowest way.
#. The entry is a move at count 8. It parks in the reserved stash entry, the lowest free one at
   its decision, and is counted in STASHED, or without one it is dropped, notified as DROPPED and counted in FAILED.
#. Otherwise the entry is written over the victim, and the victim enters the queue with the
   entry's move count plus one. A new insert has count 0, so a chain displaces at most eight
   victims.

A stash retry takes only the second rule and otherwise leaves its entry in the stash. A delete
finds the key in a way, the stash or the queue, clears valid, age and flow ID of its bucket or
frees its entry, and notifies DELETED with the deleted flow ID. A table read returns the stored word of
one bucket.

Every commit of a new entry, from a lookup miss or from software, notifies LEARNED with its flow
ID, and its age is the EPOCH value that the core holds at the commit edge.

Victim choice
~~~~~~~~~~~~~

The victim way is chosen when the pass starts, before its read. Two counters are 0 after a core
reset, and both advance at the start of every pass after the sweep, table reads, deletes, check
passes and stash retries included. A new insert takes the value of the 2-bit counter as its victim
way. A move of an entry that was displaced from way s takes way (s + 1 + m) mod 4, where m is the
counter modulo 3, so it never goes back to way s. For example, after a core reset four new inserts
fill the four candidate buckets of key K and two table reads follow. A new insert of K then takes
way 2.

Allocation tags
~~~~~~~~~~~~~~~

Every filter, queue and stash entry has an allocation tag that changes each time the entry is
claimed. A pass carries its source entry and that entry's tag, and commits only if the entry
still holds the same allocation. A delete of an entry whose pass is in flight therefore cancels
the pass, even when the freed entry has been claimed again. A cancelled pass writes nothing,
notifies nothing and releases its reservations.

Priority of the maintenance slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pass that reads at read slot r is chosen at edge r-3. The first eligible pass in this list
starts:

#. the clear sweep
#. a software delete, a table read or a software insert's check pass
#. a move, while the queue holds more than ``RECIRC_DEPTH``/2 entries
#. a new insert, from the oldest filter entry whose reservations can be met
#. a move, from the oldest queue entry whose reservations can be met
#. a stash retry, taking the stash entries in turn, only into an empty bucket

A software entry needs no free ID, so it starts ahead of older misses that wait for one. Without
this a software insert could wait behind misses for an ID that only a delete would free. A slot
with nothing eligible stays idle.

A software delete takes its filter step at edge r-4 of every slot until it ends (Pending-key
filter). When it needs a pass, the pass starts at edge r-3 only with a notify slot free there, so a
waiting delete takes the first slot freed, at whatever edge, ahead of new inserts and moves.

The filter and the queue register their choice of entry at edge r-4, the read slot before. A
filter or queue entry is therefore eligible for read slot r only if it was eligible before edge
r-4, while the queue count of rule 3 and the reservations of the starting pass are taken at edge
r-3. Commits, which free entries and release reservations, fall on write slots, and passes start
on edges r-3, so only these changes can fall on edge r-4:

* A notify word leaves the notify FIFO. A move at count 8 that waits for that notify slot with
  the stash full becomes eligible one slot late. If every unstarted queue entry is such a move, a
  new insert whose reservations are met takes the slot, even with the queue over half full, and
  the move waits for the next free notify slot. At the ports the word is on ``ntf_valid`` in core
  cycle 4k+2.
* A free ID enters the free-ID FIFO, or a software insert claims a filter entry. The new insert
  that it allows starts one slot late, and a move or a stash retry may take that slot.

Queue room
~~~~~~~~~~

A new insert is the only pass that adds a queue entry, for its victim. It starts only while the
free entries outnumber those reserved by new inserts in flight, and it reserves one. A move at
count 1 to 7 hands its own entry to its victim at its commit edge, and every other move frees its
entry. A victim that takes its mover's entry counts as the youngest entry for rule 5. Held and reserved entries together therefore never exceed ``RECIRC_DEPTH``, in any order of
passes, so the queue cannot overflow and no victim is lost. At most two earlier passes are in
flight when a pass starts, so at most two entries are reserved.

Let H be ``RECIRC_DEPTH``/2 rounded down. In the order of the list a new insert starts with at
most H entries held, which leaves at least 4 free against at most 2 reserved at every accepted
depth, and the queue never holds more than H + 3. The late move at count 8 lets one more new
insert start for each notify word that leaves at a read slot edge while every unstarted entry
waits at count 8, until the queue is full. Queue room alone then holds new inserts back, and the
queue drains as moves at count 8 get notify slots or stash entries.

=====  ===========  ===========  ===========  ===========
Depth  Moves first  Most held,   Most held,   Extra moves
       from         list order   late move    at count 8
=====  ===========  ===========  ===========  ===========
8      5            7            8            1
9      5            7            9            2
10     6            8            10           2
11     6            8            11           3
12     7            9            12           3
13     7            9            13           4
14     8            10           14           4
=====  ===========  ===========  ===========  ===========

Pending-key filter
------------------

The filter has sixteen entries. Each holds a key, its origin (lookup or software), the software
flow ID, whether its pass has started and its allocation tag. Lookup misses reach the filter at
even edges, two edges after their SRAM read, and software commands at odd edges, so the two never
arrive together. Every arrival is compared with all sixteen entries and claims a free one in the
same cycle.

=================  ===================================  =================  ====================
Arrival            Matches a pending entry              No match, room     No match, full
=================  ===================================  =================  ====================
lookup miss        dropped, counted in MISS_REPEAT      claims an entry    dropped, counted in
                                                                           MISS_FULL
software insert    pass not started: takes the entry    claims an entry    completes as RETRY
                   over with its own flow ID. Pass
                   started: waits for the commit and
                   completes as PRESENT
software delete    pass not started: removes the        runs a delete      runs a delete pass
                   entry, DONE, no notify. Pass         pass
                   started: waits for the commit, then
                   runs a delete pass
=================  ===================================  =================  ====================

A software insert on a full filter is never held, so that the command path stays free for the
deletes that free IDs. A pass that starts at the edge at which a software insert matches its
entry counts as started. An entry leaves the filter at its pass's commit edge. For one more cycle
its key still matches a lookup miss (that lookup read the table before the commit), so the entry
can be claimed again only from the cycle after. Until then it counts as occupied when the filter
is judged full.

Every arrival writes its key into the first free entry whether it claims it or not. The write
enable then depends only on registered state, not on the compare, and the entry's clock gate
meets timing. An unclaimed write lands in an empty entry and changes nothing.

A software insert reaches the filter only after its check pass has looked for the key in the
ways, the stash and the queue and found it nowhere, at the odd edge 7 edges after the check pass
starts. The check pass writes nothing. A software insert of a stored key therefore completes as
PRESENT, whether the filter is full or not.

Credit links
------------

Both credit links run in the core domain and follow the credit-based flow control of the cited
section 2.5. The receiver grants one credit for every free place in its buffer, and the sender
spends one credit for each word and stops at zero.

* Free-ID supply (``fid_*``). The counter block sends one flow ID a word, and only with a credit.
  The engine's free-ID FIFO holds 8 IDs and returns one credit for each ID popped.
* Learn notify (``ntf_*``). The engine sends one word for each LEARNED, DROPPED or DELETED event,
  and only with a credit. The notify FIFO holds 8 words, and the engine counts up to 15
  outstanding credits.

Both ends of each link belong to the core reset. The chip resets the counter block's ends with
``rst_n`` and releases them within 4 core cycles of the engine. Every receiver grants its buffer
depth, one credit a cycle, starting 8 cycles after its own release, and every sender's count
starts at zero. A grant therefore reaches a sender that has been out of reset for at least 4
cycles, and after any reset the credits in the system equal the free buffer places. The cycle
rules are in "Zaragoza-FLE ports and registers".

AXI4-Lite
---------

Software reaches the engine through a 32-bit AXI4-Lite slave with 12-bit addresses. It writes the
104-bit key in four registers (and a flow ID or a location) before it writes COMMAND, and then
polls RESULT. The interface also holds EPOCH, STATUS, the last table word and ten event counters.
The register map, the commands and every race between them are in "Zaragoza-FLE ports and registers".

Module boundaries
-----------------

The AXI unit ``fle_axi_if`` runs on both clocks. It owns the AXI protocol, the AXI-domain
registers (EPOCH, KEY0 to KEY3, FLOW_ID and LOCATION), the command handshake between the clocks
on both sides, the read mux and the SLVERR rules. The core sees a command as one cycle of
``cmd_valid`` with its operands stable until the result, and returns ``cmd_busy``,
``cmd_status``, ``cmd_word`` and ``status_word`` as levels.

=======================  =========================================================================
Module                   Contents
=======================  =========================================================================
``fle_axi_if``           AXI protocol, AXI-domain registers, command handshake, read mux
``fle_fid_rx``           free-ID FIFO and its credits
``fle_ntf_tx``           notify FIFO, credit count and port flops
``fle_counters``         ten 32-bit event counters in map order, fed by one-cycle pulses
``fle_sram``             wrapper of ``fakeram_256x128``, read valid the cycle after a ``ce`` cycle
``fle_clock_gate``       wrapper of ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
``fle_reset_sync``       two plain flops, active-high output, bypassed in ``test_mode``
=======================  =========================================================================

The core keeps its own reservation counts against the ``count`` of ``fle_fid_rx`` and the
``free_slots`` of ``fle_ntf_tx``. Every input port is registered in its first stage and every
output port is driven straight from a flop.

A read of an SRAM address in the cycle of a write to it returns the old word. Reads are valid
only in the cycle after a ``ce`` cycle, because the macro's read data is unknown without ``ce``.

Clocks
------

``clk`` is the core clock at 1.2 GHz (833.3 ps). ``axi_clk`` runs at 600 MHz (1,666.6 ps) and is
divided from the core clock outside the block, so every ``axi_clk`` rising edge is a ``clk``
rising edge at the ports. Both enter on the west edge with matched arrivals.

The chip must keep the skew between ``clk`` and ``axi_clk`` at the block's ports within 15 ps.
The constraints add these 15 ps to the uncertainty between the two clocks in both directions, so
a crossing is timed with 40 ps for setup and 23 ps for hold. Every crossing is timed as one core
period, which is what the two waveforms give with no exception.

In shift mode both clock ports carry the 100 MHz scan clock.

Resets
------

Each reset has a two-flop synchronizer of plain flops in its own domain, with no asynchronous
clear, so its assertion and its release are both synchronized. Internal resets are active high
and synchronous, because ASAP7 scan flops have no asynchronous reset. An asynchronous assertion
reaching synchronous-reset flops could clear one side of a transfer between the clocks in the
middle of a cycle and tear it. In ``test_mode`` the reset pin drives the internal reset directly,
so that scan capture controls it. The synchronizer flops stay off the scan chains. The reset
inputs are timed into their synchronizers with a maximum delay of one core period (833 ps).

Lengths
~~~~~~~

``rst_n`` must be low for at least 16 ``clk`` cycles. The internal core reset follows the pin two
cycles late and for as long, and the length has to span:

* the synchronizer's own two flops (2 cycles),
* the deepest pipeline, the 8 registers of an off-phase lookup (8 cycles), so that valid bits
  may be cleared by flushing as well as by reset,
* the command handshake, whose AXI side must see the core reset at two ``axi_clk`` edges, one to
  answer owed responses with SLVERR and one to realign its toggle (4 cycles).

That is 14 cycles. We round it up to 16 so that the length is also a whole number of ``axi_clk``
cycles.

``axi_rst_n`` must be low for at least 8 ``axi_clk`` cycles (16 ``clk`` cycles). It spans the
synchronizer (2 ``axi_clk`` cycles) and the core side of the command handshake, which samples
the AXI reset and realigns its toggle (2 ``axi_clk`` cycles). We set it to the core reset's 16
``clk`` cycles so that the chip can drive both from one reset generator.

Each reset alone and both together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

* Core reset alone. Every core structure clears: the table by the sweep, the filter, queue and
  stash, both link FIFOs and credit counts, the counters and WORD0 to WORD3. Every flow ID in the
  table is forgotten, and the counter block rebuilds its free pool at the same reset. The AXI
  interface keeps running. It holds ``s_axi_awready`` and ``s_axi_arready`` low while the core is
  in reset, answers every transaction whose response is still owed with SLVERR, and RESULT shows
  ABORTED for a command that was in progress.
* AXI reset alone. The AXI interface and its registers (KEY0 to KEY3, FLOW_ID, LOCATION and EPOCH)
  clear. A command that the core has already taken completes, with no AXI response. The core
  keeps running, lookups and links included.
* Both together. Everything clears, and the AXI ports accept again once both resets are released.

The port behaviour around each reset, cycle by cycle, is in "Zaragoza-FLE ports and registers".

Modes and test
--------------

========  ===============================  ===========  ==========
Mode      Clocks                           test_mode    scan_en
========  ===============================  ===========  ==========
func      ``clk`` 1.2 GHz, ``axi_clk``     0            0
          600 MHz
shift     100 MHz scan clock on both       1            1
========  ===============================  ===========  ==========

We use full scan in eight chains (``scan_in[i]`` to ``scan_out[i]``), ordered by placement and
balanced within 5%. The reset synchronizers and the SRAMs are not scanned. The clock gates take
``scan_en`` as their test enable. Wherever a chain changes clock tree (core to AXI, AXI to core,
or onto a gated branch with a large offset), a lockup latch clocked by the launching tree joins
it. SDFH flops give inverted chains. ``scan_out`` is tied low in the RTL and scan insertion
connects it.

The flow's shift SDC leaves ``scan_en`` and ``test_mode`` free, because OpenSTA passes no edge
through an ICG whose enable is held at 1 and the gated registers would otherwise get no hold
repair. Sign-off holds both by case analysis.

In the flow SDC their setup bound is one scan period (``set_max_delay 10000`` from both ports),
with hold timed as before. The proof is the mode table above: both ports are constant in each
mode, so no path from them is timed at sign-off, and they change only between shift and capture
on the 100 MHz scan clock. Timed against ``clk``, the 9,300 scan enables took a tree of repair
buffers and set the worst slack at global route (run R1).

Floorplan
---------

The outline is an L in a 257 x 195 um box whose north-east quarter is notched out. The box keeps
the first plan's shape (a notch of half the width and half the height, and an aspect of 1.32) and is
sized from the measured cell area, as derived under Area and utilization. The numbers live in one
place in the flow (its outline settings), and the floorplan and its check derive the rest.

=========================  ======================  ==============================================
Region                     Box (um)                Contents
=========================  ======================  ==============================================
bounding box               0,0 to 257,195
notch                      128.5,97.5 to 257,195   header delay buffer, no pins on its edges
corner quarter             0,0 to 128.5,97.5       hash, lookup control, stash, queue, filter,
                                                   insert engine, counters
south leg, east arm        128.5,0 to 241.58,97.5  way tiles 0 (near) and 1 (far), link
                                                   interfaces in a column west of the strip
strip                      241.58,0 to 257,97.5    no rows in the base revision, so no cell of any
                                                   kind, only the east pins and their wires
west leg, north arm        0,97.5 to 128.5,195     way tiles 2 and 3, AXI interface near the north
                                                   edge and the notch side
=========================  ======================  ==============================================

A way tile is two SRAMs facing each other across a channel 12 um wide. The macro is 16.72 x 84 um
with its pins on its west long edge. Bank 0 sits west of the channel and is mirrored (MY), and bank
1 sits east of it in R0, so both pin edges face the channel. A tile is then 45.4 x 84 um. The
channel holds the read registers, the bank select, the compare, the tile bus registers and the hold
buffers of the SRAM inputs. Long buses fly over the SRAMs on M5 to M7. The victim word of a pass
returns to the center on one 128-bit bus for each leg, merged at the tile nearer the corner.

Pins are placed by side:

* ``req_*`` and ``res_*`` (143 pins) on the corner quarter's south edge at x 2 to 126.5,
* ``fid_*`` and ``ntf_*`` (68 pins) on the east edge at y 15 to 80,
* ``s_axi_*`` (106 pins) on the north edge of the west leg at x 10 to 120,
* clocks, resets and test ports (22 pins) on the west edge at y 10 to 185.

The notch edges carry no pins. Signals route on M1 to M7, and M8 and M9 carry only power.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, and a mesh on M7, M8 and M9. Its block pins are the
M9 straps. M5 straps cross every SRAM to reach its M4 supply pins.

=====  ==========  ==========  ==========================================
Layer  Width (um)  Pitch (um)  Use
=====  ==========  ==========  ==========================================
M1/M2  0.018       row         rails
M5     0.12        3.6         straps, via stacks to the M2 rails
M6     0.288       5.4         straps
M7     0.544       5.4         mesh
M8/M9  1.6         21.6        mesh, M9 is the block pin
=====  ==========  ==========  ==========================================

The M5 pitch sets the rail length between via stacks, which dominates the drop. Straps at 1.8 um
(M5) and 2.7 um (M6) gave 174,000 grid vias, and the M2-to-M5 stacks blocked so much of M3 and M4
that detailed routing did not finish in five hours (run R4). At 3.6 and 5.4 um there are 92,000, and
OpenROAD's analysis of the placed design at an activity of 0.2 read 1.1% on VDD and 1.0% on VSS,
against 0.5% and 0.6% for the denser grid. Sign-off's ir check, with the workload's power, gives
the figure that counts.

Each SRAM has a macro grid of its own, with M5 straps at a 2.7 um pitch over it, and pdngen keeps
the core grid's M1 to M5 shapes one spacing (72 nm on wide M5) clear of the SRAM and its halo. The
halo is 2 um at the SRAM's sides. Above and below the SRAM it ends midway between the rail along the
edge and the next rail in, found from the rows over the SRAM's width (1.899 to 2.121 um), so every
edge rail's via stacks stand 0.11 um clear of the keep-out. Release 1.0 had a flat 2 um halo, which
put the keep-out 11 nm from the stacks' M5 pads on the VDD rail 2.03 um below the west leg's SRAMs.
That rail had no stack over 22 um at the west end and 43 um between the channels, and carried
sign-off's 2.94% on VDD against 0.84% on VSS (run G1). OpenROAD's analysis of the tree database at an
activity of 0.2 reads 7.1 mV (1.0%) on VDD and 5.0 mV (0.7%) on VSS with the fix, against 25.6 and
5.0 mV before. VDD stays about 2 mV above VSS because the VDD straps lie 0.19 um east of the VSS
straps, which leaves some VDD rails in the 8 um rows of the SRAM channels up to 3.6 um from their
last stack.

The static IR budget is 3% of the supply on each rail (VDD and VSS), 21 mV at the nominal 0.7 V,
measured from the block's M9 pins with 6 mW for each SRAM (48 mW) plus the logic's power from the
workload. A chip-level drop up to those pins adds on top of ours, so the 3% is the block's share
alone. The chip must budget its own grid's drop separately.

Clock trees
-----------

The ``clk`` and ``axi_clk`` trees are built and then balanced to each other, so that crossings see
only the chip's 15 ps and what is left of the trees' difference, which timing reports with
propagated clocks. The port registers of each clock stay within 30 ps of their clock's mean
arrival. They are balanced on leaf buffers of their own: each group of up to 8 port registers
within 12 um hangs on a BUFx4f placed among them, and only that buffer's input moves up or down the
tree, so no register is clocked from an upper-level net. The slot counter's 180 ps of useful skew
comes from a leaf buffer in the same way.

Sign-off counts each scan chain's first and last register as port registers too, since scan_in and
scan_out are timed in func mode, so the tree stage's list takes them. Release 1.0 left them out
and its ECO stage gave five of them leaf buffers of their own (run E4). A clock buffer whose
register sinks see over 50 ps of slew at SS on placement parasitics is moved to their centroid in
the tree stage, since the tree left five of tile 1's buffers about 40 um from their registers
(76.6 ps of clock-pin slew at TT in run S4, limit 60). Release 1.0 moved them in its ECO stage on
the routed wires at 60 ps.

The SRAM clock pins are kept off the tool's macro tree and taken off their tile's register tree, so
that they arrive ahead of the tile's flops at SS. This advance gives the read path that time and
pays most of the SRAM's 50 ps input hold. It is made of buffers and halves at FF (BUFx4 is 49.8 ps
at SS and 25.1 ps at FF), so we budgeted one or two HB1xp67 delay cells on each of the 1,104 SRAM
inputs (eight macros of 128 data, 8 address, ``we`` and ``ce`` pins).

The first plan asked for 50 ps. The advance is set by the net of the tile's tree that feeds each
SRAM's own clock buffer, and the candidate nets lie 15 to 30 ps apart, so 50 ps is reached only
within that step. We change the plan's figure to a band of 30 to 70 ps at SS, by both measures
that the project uses: late arrivals (own clock report) and arrivals midway between early and
late (final stage's tree report, as sign-off measures arrivals).

On the routed layout of the frozen RTL the leads were 33.8 to 68.9 ps at SS (run S4, own clock
report). After the ECO stages run S14 read 29.2 to 63.8 ps midway and 34.6 to 70.3 ps late, so
tile 0's SRAMs stood under the band by the one measure and tile 3 bank 1 over it by the other.
Each SRAM has a clock buffer of its own (BUFx12f), whose threshold moves that SRAM's lead alone and
keeps its footprint and wires. The port stage (run E8) swaps it to SLVT where a lead lies within
2 ps of the band's bottom and to RVT where it lies within 2 ps of its top, by either measure:
tile 0's two buffers went to SLVT (about +6 ps) and those of tiles 1 and 3 to RVT (about -10 to
-13 ps). The final database reads 35.2 to 56.4 ps midway and 41.0 to 63.2 ps late at SS (runs E8
and S18), inside the band by both measures.

* A lead under 30 ps would leave the read path short, since the 240 ps clock to output of the
  SRAM's typical view is an estimate (Timing budgets). Tile 0 bank 0 keeps the least read setup,
  62.0 ps at SS at a 35.2 ps lead.
* A shorter lead costs input hold, since the tile's flops launch the SRAM's inputs: the RVT
  buffers left tile 3's inputs 3.5 ps of hold at FF, against 9.5 to 25.5 ps on the other tiles,
  and the stage takes back any swap that leaves under 3 ps. A longer lead takes the same time
  from input setup, which keeps at least 126.8 ps at SS (tile 3 bank 0).
* The tool's own tree, which gives no lead, clocked the SRAMs over 100 ps away from their tiles.

The read setup, input setup and hold figures come from an OpenSTA session on the final database
of run E8 with the ``func`` SDC read after the SPEF at SS and FF.

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) with 5% OCV derates, 10% on the SRAMs, which have only a
typical view. The 10% is an allowance for the missing SS and FF views and rests on no corner data
("Integration notes", SRAM timing). Hold is timed at SS and FF with 8 ps of uncertainty. At most 28% of the cells may be
SLVT. Figures that rest on the SRAM's typical view (such as
its 240 ps clock to output) are estimates.

A logic stage between two flops of one tree has

    (833 - 25 - 36 - 15) / 1.05 = 720 ps

at SS, clock to output included, after 25 ps of setup uncertainty, about 36 ps of SDFHx1 setup,
15 ps of derate on the unshared clock branches and the 5% cell derate. A crossing between ``clk``
and ``axi_clk`` carries 40 ps of uncertainty instead, so it has (833 - 40 - 36 - 15) / 1.05 = 706
ps.

=====================  ==========================================================================
Path                   Budget
=====================  ==========================================================================
hash                   one stage of 720 ps, six XOR levels after a fanout of about 18
tile bus               one cycle for up to 200 um, buffered on M5 and M6
SRAM read and compare  240 ps clock to output, bank select and the 104-bit compare, with the
                       50 ps clock advance on top of the 720 ps
filter                 compare of 16 x 104 bits and claim of a free entry in one stage
=====================  ==========================================================================

Port budgets count from the mean clock arrival at the port registers, which may lie 30 ps from it.
The time left inside the block is the period less the outside delay, the setup uncertainty, the
spread of 30 ps and, for an input, the flop's setup, divided by 1.05.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 38 16

   * - Ports
     - Period (ps)
     - Outside (ps)
     - Inside
     - Registers
   * - ``req_*`` in
     - 833
     - 300
     - (833 - 300 - 25 - 30 - 36) / 1.05 = 420 ps
     - request register
   * - ``res_*`` out
     - 833
     - 350
     - (833 - 350 - 25 - 30) / 1.05 = 407 ps
     - result register
   * - ``fid_*`` in, ``ntf_credit``
     - 833
     - 400
     - (833 - 400 - 25 - 30 - 36) / 1.05 = 325 ps
     - east column
   * - ``ntf_*`` out, ``fid_credit``
     - 833
     - 400
     - (833 - 400 - 25 - 30) / 1.05 = 360 ps
     - east column
   * - ``s_axi_*`` in
     - 1,667
     - 750
     - (1667 - 750 - 25 - 30 - 36) / 1.05 = 786 ps
     - near the north edge
   * - ``s_axi_*`` out
     - 1,667
     - 750
     - (1667 - 750 - 25 - 30) / 1.05 = 820 ps
     - near the north edge

The AXI ports are timed against ``axi_clk`` at the boundary. Every budget leaves the inside path a
port buffer and a wire, with no logic. The outside minimum delays are 0, so hold repair adds delay
after the input pins where the flops need it.

Repair margins
~~~~~~~~~~~~~~

Each repair leaves room for the drift that the next route brings to the wires it changes.

=========================  ==================  ================================  ================
Stage                      Slew, capacitance   Setup at SS                       Hold at SS, FF
=========================  ==================  ================================  ================
tree                       limits              0                                 10 ps
global route               20% under limits    15 ps                             10 ps
ECO repair                 10% under limits    10 ps                             8 ps
ECO threshold swaps        300 ps slew         5 ps, 8 ps on input port paths    kept at 5 ps
=========================  ==================  ================================  ================

Release 1.0's global route repaired slew to the 320 ps limit, and its extracted wires read up to
340.6 ps (run S7), 6% over, so global route now repairs to 20% under the limits and the ECO stage,
which sees extracted wires, to 10%. The ECO stage's own route cost 11.8 ps of setup and 1.9 ps of
hold in run E4, so its repair keeps 10 ps of setup and 8 ps of hold, which is the 5 ps hold target
at FF plus that drift. Global route keeps more setup, since detailed routing changes every wire.
An input port's budget counts from the register nearest its clock's mean, which the ECO stage picks
with both corners loaded and sign-off at each corner alone, and the two picks differed by a few ps
in run E7, so port paths keep 8 ps.

Area and utilization
--------------------

The first outline was an L of 250 x 190 - 125 x 95 = 35,625 um2, which at 50% (standard cells,
taps and macros over the L) holds 17,800 um2. The eight SRAMs take 8 x 1,404.48 = 11,236 um2 of
that.

We resized it from the placed area of run P6, with ``RECIRC_DEPTH`` at 14, and placed it as run P7:

=====================================  =============
Item                                   Area (um2)
=====================================  =============
standard cells, placed (P7)            6,573
taps                                   175
SRAMs                                  11,236
growth to the routed block (15%)       986
total expected at sign-off             18,970
=====================================  =============

The growth covers the clock tree, the hold buffers on the 1,104 SRAM inputs and timing repair. It
was an estimate, taken as the middle of the 8 to 24% that blocks of this kind grew from the scan
netlist to routing. At 50% the L then needs 37,940 um2 of core. Keeping the shape, a 262 x 198 um
box gives 262 x 198 - 131 x 99 = 38,907 um2 of L and 38,402 um2 of core (two rows in from the die
edge).

Derivation from the routed area
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full pass (run S2, RTL of f5ed1f6) measured 7,069 um2 of cells in the routed base
revision, 7.5% above placement and not the 15% estimated, so the 262 x 198 box stood at 48.1%.
The frozen RTL (39988d0) read 6,968 um2 at global route (run R7), and the ECO stage added 3.5 um2
in the first pass (R5 to E2). We size the box from those figures:

=====================================  =============
Item                                   Area (um2)
=====================================  =============
standard cells at global route (R7)    6,968
ECO growth and leaf clock buffers      about 30
taps                                   173
SRAMs                                  11,236
total expected at sign-off             about 18,410
core needed at 50%                     about 36,820
=====================================  =============

Keeping the shape (aspect 1.32, a quarter notched, core two rows in from the die edge), a
256 x 194 um box gives 36,763 um2 of core, just short of that. We take 257 x 195 um, which leaves
about 0.4% for a tree and repair that differ from R7's:

=====================================  ==============  ==============
Figure                                 257 x 195 box   262 x 198 box
=====================================  ==============  ==============
die bounding box (um2)                 50,115          51,876
L of the die (um2)                     37,586          38,907
core of the base L (um2)               37,118          38,402
utilization, expected at sign-off      49.6%           47.9%
strip (6% of the width x half height)  15.42 x 97.5    15.72 x 99
core of the trimmed L (um2)            about 35,630    about 36,860
utilization, trimmed, same cells       about 51.7%     about 49.9%
ECO room to the trimmed 54% (um2)      about 830       about 1,500
=====================================  ==============  ==============

The specification's utilization is standard cells, taps and macros over the L. The floorplan check
divided by the core inside the margins until run S4 (50.2% there, 7,211 um2 of cells), which is
0.47 points stricter on this outline; it now divides by the L and prints the core's share beside
it. The table above gives the core's share.

The placed database at this outline reads 48.4% (6,544 um2 of cells, run P9). The measured
sign-off figures of both revisions are in runs/ and the README. The trimmed revision keeps the
netlist, so its cells stand near 52% of the smaller core, and the ECO after the trim may add
about 830 um2 of sizing and buffers before it reaches 54%. We neither pad nor cut the design to
move that figure.

Measured in release 1.0 (runs S18 and S19, floorplan check): the base revision holds 7,219.3 um2 of
cells, 173 um2 of taps and 11,236 um2 of SRAMs, 49.6% of its 37,586 um2 L (50.2% of its 37,118 um2
core). The trimmed revision cut the 15.42 x 97.5 um strip, which held no cell, and its ECO added
none, so the same area stands at 51.6% of the 36,083 um2 trimmed L and 52.3% of its 35,625 um2
core, against about 51.7% of the core derived above; the 54% limit on the L leaves about 860 um2.

Learning rate
-------------

One maintenance pass starts every four cycles, which is 0.25 passes a cycle. Random four-way cuckoo
filling to 85% takes 1.17 passes a flow on average and 2.1 in the last tenth, so learning takes 1.17
x 4 = 4.7 cycles a flow on average and 2.1 x 4 = 8.4 at the end. The requirement is one flow per 16
cycles at a depth of 12 and one per 24 at a depth of 8. For the accepted depths it is

    16 + 2 x (12 - RECIRC_DEPTH) cycles a flow, and 16 cycles from a depth of 12 up.

The registered choice of entry (Priority of the maintenance slot) leaves these figures as they
are. Its late move at count 8 arises only while no notify slot is free. Every flow learned and
every entry dropped takes one notify slot, so learning follows the notify credits in either
order, and the late move only swaps a new insert with a move that has to run anyway. Once credits
return, the extra moves at count 8 in the table under Queue room run ahead of later new inserts,
one pass of 4 cycles each. Each of them stands for a new insert that went ahead of it, so a later
flow waits at most 16 cycles more at a depth of 14 and 4 cycles more at a depth of 8, once after
each stall, and the sustained interval does not change. A free ID that arrives at a read slot
edge delays its new insert by one slot, 4 cycles.

The slack is wide, and a deeper queue serves bursts. The workload run measures the interval and
prints ``FIGURE learn_interval``, ``FIGURE recirc_depth``, ``FIGURE lookup_latency`` and
``FIGURE lookup_interval``. Its figures are recorded in runs/ and in the README.

Queue depth
-----------

``RECIRC_DEPTH`` is planned at 12 and accepted from 8 to 14. The first placed database at 12 had
37,212 cells, well under the 50,000 of the estimate, so we took 14, the depth nearest that count
(38,142 cells in run P3). The counts are recorded in runs/. The order of the maintenance slot,
queue room, the reservations and the learning rate above are derived for every depth in that
range.

Late change
-----------

The counter block widened its counters after our floorplan froze. After the base revision closes,
the strip along the east edge of the south leg (241.58,0 to 257,97.5) goes to it.

* The netlist is frozen. The trimmed revision is an ECO script on the routed base database, which
  may resize cells and add buffers but changes no logic.
* The south and north pins and every SRAM keep their places. The strip holds no SRAM and no logic
  cell in the base revision, so nothing inside it has to move.
* The east pins keep their order and their y, and move 15.42 um west with the edge to x 241.58.
* The trimmed revision meets every target of the base, utilization at most 54% included, and has
  its own sign-off configuration with the same limits and a table of what is frozen.

The base revision goes to top-level integration now, and the trimmed one replaces it at the next
floorplan drop.

Hand-off
--------

Each revision hands off GDS, LEF, Liberty (one view for each corner), the scan-inserted netlist,
SPEF and SDC. The work is done when both revisions pass sign-off and the pins of the kept south and
north edges are shown to be identical. The integration notes say where make
writes the views.

Verification
------------

The self-checking testbench is written from this specification and "Zaragoza-FLE ports and registers". Its runs
are named by plusargs:

================================  ================================================================
Run                               Purpose
================================  ================================================================
``+test=workload``                sustained lookups and learning, latency of every request,
                                  learning interval, activity for power
``+test=collisions``              keys whose buckets collide: moves, stash parking, failures
``+test=software``                AXI commands, registers and counters on both clocks
``+test=credits``                 notify credits withheld and a slow free-ID supply during bursts
``+test=races``                   software inserts and deletes meeting pending or in-flight
                                  entries, full filter
``+test=resets_alone``            each reset alone in mid-traffic, access right after release
``+test=resets_both``             both resets at the minimum length from random states and in
                                  each cycle of a transfer between the clocks
``+test=queue_half_full``         single notify credits into a full notify FIFO with the stash
                                  full and the queue over half full, in each cycle of the read
                                  slot, until the queue is full
``+test=delete_notify``           software deletes that wait for a notify slot: one credit into
                                  a full notify FIFO in each cycle of the read slot, and deletes
                                  of a stored and of a pending key under steady misses with one
                                  credit every four cycles, in each phase
================================  ================================================================

Two Murphi models check the protocol parts at the smallest size at which requests collide. The
pipeline model (``model pipeline``) runs the maintenance passes cycle by cycle with the forwarding
register, the reservations, the allocation tags and the filter. The link model
(``model credit_link``) runs both ends of a credit link through resets released up to 4 cycles
apart. ``make model`` runs them outside CI, and what each leaves out is recorded with its results
in runs/.
