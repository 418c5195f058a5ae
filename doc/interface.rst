Zaragoza-FLE ports and registers
================================

``fle_top`` has five interfaces: the lookup request and result on the south edge, the free-ID and
notify credit links on the east edge, an AXI4-Lite slave on the north edge, and clocks, resets and
test ports on the west edge. This note gives what is seen at each of them, fully enough to write a
testbench from. The design behind them is in the specification.

Counting cycles
---------------

Everything on the south and east edges runs on ``clk`` and everything on the north edge on
``axi_clk``. Every ``axi_clk`` rising edge is a ``clk`` rising edge. The rules below assume
``test_mode`` and ``scan_en`` at 0.

* Cycle n is the clock period that ends at rising edge n, and a port is high in cycle n when it is
  sampled high at edge n.
* Core edges are numbered from the release of the core reset. If edge E is the first ``clk`` edge
  at which ``rst_n`` is sampled high, edge 0 is edge E+2, the first edge at which the core acts.
* If ``rst_n`` is first sampled low at edge F, edge F+1 is the last edge at which the core acts,
  and the core is in reset from edge F+2.
* AXI edges are counted the same way on ``axi_clk`` from ``axi_rst_n``.

A request in an odd cycle is in phase and a request in an even cycle is off phase.

Ports
-----

The budget is the outside delay that the port allows, counted from the clock at the block's port.
Outside minimum delays are 0.

Clocks, resets and test (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 50 14

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz, 100 MHz scan clock in shift
     -
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by two outside, within 15 ps of ``clk`` at the ports
     -
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low, at least 16 ``clk`` cycles
     - 833 ps into the synchronizer
   * - ``axi_rst_n``
     - in
     - 1
     - none
     - AXI reset, active low, at least 8 ``axi_clk`` cycles
     - 833 ps into the synchronizer
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift: resets act directly, without their synchronizers
     - 2.0 ns in shift
   * - ``scan_en``
     - in
     - 1
     - scan
     - scan shift enable and test enable of every clock gate
     - 2.0 ns in shift
   * - ``scan_in``
     - in
     - 8
     - scan
     - chain inputs, bit i starts chain i
     - 2.0 ns in shift
   * - ``scan_out``
     - out
     - 8
     - scan
     - chain outputs, bit i ends chain i, low in the RTL before scan insertion
     - 2.0 ns in shift

Lookup request and result (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 50 14

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - a lookup request in this cycle
     - 300 ps
   * - ``req_key``
     - in
     - 104
     - ``clk``
     - 5-tuple: source IP 103:72, destination IP 71:40, source port 39:24, destination port
       23:8, protocol 7:0
     - 300 ps
   * - ``req_tag``
     - in
     - 8
     - ``clk``
     - returned with the result
     - 300 ps
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - one cycle for each accepted request
     - 350 ps
   * - ``res_hit``
     - out
     - 1
     - ``clk``
     - the key was found
     - 350 ps
   * - ``res_flow_id``
     - out
     - 20
     - ``clk``
     - flow ID of a hit, 0 on a miss
     - 350 ps
   * - ``res_tag``
     - out
     - 8
     - ``clk``
     - the request's tag
     - 350 ps

Credit links (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 50 14

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``fid_valid``
     - in
     - 1
     - ``clk``
     - one free flow ID in this cycle
     - 400 ps
   * - ``fid_data``
     - in
     - 32
     - ``clk``
     - [19:0] flow ID, [31:20] reserved and ignored
     - 400 ps
   * - ``fid_credit``
     - out
     - 1
     - ``clk``
     - one credit in this cycle
     - 400 ps
   * - ``ntf_valid``
     - out
     - 1
     - ``clk``
     - one notify word in this cycle
     - 400 ps
   * - ``ntf_data``
     - out
     - 32
     - ``clk``
     - [19:0] flow ID, [25:24] event, all other bits 0
     - 400 ps
   * - ``ntf_credit``
     - in
     - 1
     - ``clk``
     - one credit in this cycle
     - 400 ps

AXI4-Lite (north edge)
~~~~~~~~~~~~~~~~~~~~~~

Every port runs on ``axi_clk`` with a budget of 750 ps. There are no AxPROT ports.

========================  =====  =====  =========================================================
Port                      Dir    Width  Meaning
========================  =====  =====  =========================================================
``s_axi_awvalid``         in     1      write address valid
``s_axi_awready``         out    1      write address ready
``s_axi_awaddr``          in     12     byte address, word aligned
``s_axi_wvalid``          in     1      write data valid
``s_axi_wready``          out    1      write data ready
``s_axi_wdata``           in     32     write data
``s_axi_wstrb``           in     4      byte lanes to write
``s_axi_bvalid``          out    1      write response valid
``s_axi_bready``          in     1      write response ready
``s_axi_bresp``           out    2      2'b00 OKAY or 2'b10 SLVERR
``s_axi_arvalid``         in     1      read address valid
``s_axi_arready``         out    1      read address ready
``s_axi_araddr``          in     12     byte address, word aligned
``s_axi_rvalid``          out    1      read data valid
``s_axi_rready``          in     1      read data ready
``s_axi_rdata``           out    32     read data, 0 with SLVERR
``s_axi_rresp``           out    2      2'b00 OKAY or 2'b10 SLVERR
========================  =====  =====  =========================================================

Every output port is driven straight from a flop. While ``res_valid`` is low, ``res_hit`` and
``res_flow_id`` are 0 and ``res_tag`` has no meaning. While ``ntf_valid`` is low, ``ntf_data``
holds the last word sent, and it is 0 after a core reset.

Lookup
------

* A request is sampled when ``req_valid`` is high at a ``clk`` edge from core edge 0 on. Requests
  while the core is in reset are ignored, with no result and no count.
* A request in the cycle right after an accepted one is dropped, with no result, and counted in
  REQ_DROPPED. A request after a dropped one is accepted if it is two or more cycles after the last
  accepted request.
* Each accepted request gives exactly one cycle of ``res_valid``, with ``res_hit``,
  ``res_flow_id`` and ``res_tag``. Results come in request order.
* ``res_valid`` is high 7 cycles after the request for an in-phase request (odd cycle) and 8 cycles
  after it for an off-phase request (even cycle). Two results are never in adjacent cycles.
* A lookup hits exactly when the key is in a table bucket, a stash entry or a queue entry at its
  compare point, the SRAM read edge s. That edge is the request cycle plus 3 in phase and plus 4
  off phase. A pending key misses, and during the clear sweep every lookup misses.
* Every miss goes to the pending-key filter (specification, Pending-key filter). A lookup never changes an entry.

Example, with cycles counted from core edge 0:

=====  =========  =========  =========  =========  ==========================================
Cycle  req_valid  req_tag    res_valid  res_tag    Note
=====  =========  =========  =========  =========  ==========================================
5      1          0x11                             in phase, accepted
8      1          0x12                             off phase, accepted
9      1          0x13                             right after cycle 8, dropped
10     1          0x14                             off phase, accepted
12                           1          0x11       5 + 7
16                           1          0x12       8 + 8
18                           1          0x14       10 + 8
=====  =========  =========  =========  =========  ==========================================

Free-ID link
------------

The engine receives free flow IDs from the counter block into an 8-entry FIFO.

* ``fid_valid`` high in a cycle carries one flow ID in ``fid_data[19:0]``. The counter block may
  send an ID in cycle n only if the credits that it has sampled at edges before n exceed the IDs
  that it has sent.
* After core edge 0, ``fid_credit`` is high in cycles 8 to 15, eight credits in a row, and then
  for one cycle for each ID that leaves the FIFO. An ID leaves at the commit edge p of the new
  insert that reserved it, and its credit is high in cycle p+1. No ID leaves before the sweep ends,
  so the two kinds of credit never meet.
* ``fid_valid`` while the core is in reset is ignored.
* An ID sampled at edge n is held in the FIFO from edge n+1, because the port is registered first.
  STATUS[27:24] gives the IDs held, 0 to 8, including IDs reserved by a started pass.

Example after a release, with a counter block that sends as soon as it may:

=====  ==========  =========  ===============  =====================
Cycle  fid_credit  fid_valid  fid_data[19:0]   IDs held after edge
=====  ==========  =========  ===============  =====================
0..7   0           0                           0
8      1           0                           0
9      1           1          0x00001          0
10     1           1          0x00002          1
15     1           1          0x00007          6
16     0           1          0x00008          7
17     0           0                           8
=====  ==========  =========  ===============  =====================

Notify link
-----------

The engine sends one notify word for each event, in the order of the commits that caused them.

=========  ========  ================================================================  ===============
Event      [25:24]   Sent when                                                         Flow ID
=========  ========  ================================================================  ===============
LEARNED    1         a new entry commits, from a lookup miss or a software insert      the entry's
DROPPED    2         a move at count 8 finds no empty bucket and the stash full        the entry's
DELETED    3         a software delete removes an entry from a way, stash or queue     the deleted
                                                                                       entry's
=========  ========  ================================================================  ===============

* The engine's credit count is 0 after a core reset, and each cycle of ``ntf_credit`` from core
  edge 0 on adds one. The counter block may hold at most 15 credits outstanding, so its buffer is
  at most 15 words deep.
* ``ntf_valid`` may be high in cycle n only if the credits sampled at edges before n exceed the
  words sent before n. The engine sends while it holds a word and a credit, one word a cycle. A
  credit is registered at the port and counted at the next edge, so a word follows it by at least
  three cycles.
* ``ntf_credit`` while the core is in reset is ignored.
* A word pushed at commit edge c is on ``ntf_valid`` in cycle c+2 at the earliest.
* The notify FIFO holds 8 words, and every pass that may notify reserves a slot before it starts.
  A delete that runs a pass, and an insert that claims a filter entry, therefore wait, busy, while
  the FIFO is full and no credit comes.

Example with two words queued, no credit held and ``ntf_data`` last at 0x01000004:

=====  ==========  =========  ================  =========================
Cycle  ntf_credit  ntf_valid  ntf_data          Word
=====  ==========  =========  ================  =========================
100    1           0          0x01000004
101    1           0          0x01000004
102    0           0          0x01000004
103    0           1          0x01000005        LEARNED, flow ID 5
104    0           1          0x03000003        DELETED, flow ID 3
105    0           0          0x03000003
=====  ==========  =========  ================  =========================

AXI4-Lite
---------

The slave keeps one outstanding write and one outstanding read.

* AW and W may come in either order or together. The write is carried out when both have been
  accepted, and AWREADY and WREADY stay low from then through the cycle of its B handshake.
* ARREADY stays low from an accepted AR through the cycle of its R handshake.
* B and R follow acceptance within 8 ``axi_clk`` cycles. For a write this counts from the later of
  AW and W.
* An unmapped address answers SLVERR, and a read of it returns 0. An address whose bits 1:0 are
  not 0 is unmapped.
* A write to an RW register honours WSTRB and takes effect exactly when its B is presented with
  OKAY. A write answered with SLVERR changes nothing. Writes to RO registers are ignored and
  answered with OKAY. Bits that a register does not define read 0 and ignore writes.
* A read returns the register's value at one edge between the acceptance of AR and RVALID.

Write with W ahead of AW (one possible timing):

==========  =============  =============  ============  ============  ============  ==========
AXI cycle   awvalid        awready        wvalid        wready        bvalid        bresp
==========  =============  =============  ============  ============  ============  ==========
1           0              0              1             1             0
2           1              1              0             0             0
3           0              0              0             0             1             OKAY
==========  =============  =============  ============  ============  ============  ==========

Register map
------------

Addresses are byte addresses. The clock domain says where the value lives, and the reset says
which reset clears it.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 12 10 12 32

   * - Address
     - Name
     - Access
     - Reset value
     - Reset by
     - Domain
     - Fields
   * - 0x000
     - VERSION
     - RO
     - 0x464C4501
     - none
     - constant
     -
   * - 0x004
     - STATUS
     - RO
     - live
     - core
     - core
     - [0] sweep busy, [1] command busy, [8:4] filter count, [15:12] stash count, [20:16] queue
       count, [27:24] free-ID FIFO count
   * - 0x008
     - EPOCH
     - RW
     - 0
     - AXI
     - AXI
     - [2:0] epoch written as the age of new entries
   * - 0x010
     - KEY0
     - RW
     - 0
     - AXI
     - AXI
     - key[31:0]
   * - 0x014
     - KEY1
     - RW
     - 0
     - AXI
     - AXI
     - key[63:32]
   * - 0x018
     - KEY2
     - RW
     - 0
     - AXI
     - AXI
     - key[95:64]
   * - 0x01C
     - KEY3
     - RW
     - 0
     - AXI
     - AXI
     - [7:0] key[103:96]
   * - 0x020
     - FLOW_ID
     - RW
     - 0
     - AXI
     - AXI
     - [19:0] flow ID of a software insert
   * - 0x024
     - LOCATION
     - RW
     - 0
     - AXI
     - AXI
     - [8:0] bucket, [13:12] way, for a table read
   * - 0x028
     - COMMAND
     - WO, reads 0
     -
     -
     - AXI to core
     - [1:0] op: 0 nothing, 1 insert, 2 delete, 3 table read
   * - 0x02C
     - RESULT
     - RO
     - 0
     - core, AXI
     - core, AXI
     - [0] busy, [6:4] status
   * - 0x030
     - WORD0
     - RO
     - 0
     - core
     - core
     - last table read word [31:0]
   * - 0x034
     - WORD1
     - RO
     - 0
     - core
     - core
     - word [63:32]
   * - 0x038
     - WORD2
     - RO
     - 0
     - core
     - core
     - word [95:64]
   * - 0x03C
     - WORD3
     - RO
     - 0
     - core
     - core
     - word [127:96]
   * - 0x040
     - LOOKUPS
     - RO
     - 0
     - core
     - core
     - accepted requests
   * - 0x044
     - HITS
     - RO
     - 0
     - core
     - core
     - accepted requests that hit
   * - 0x048
     - REQ_DROPPED
     - RO
     - 0
     - core
     - core
     - requests in the cycle right after an accepted one
   * - 0x04C
     - MISS_REPEAT
     - RO
     - 0
     - core
     - core
     - misses dropped because the key was pending
   * - 0x050
     - MISS_FULL
     - RO
     - 0
     - core
     - core
     - misses dropped with the filter full
   * - 0x054
     - LEARNED
     - RO
     - 0
     - core
     - core
     - new entries committed (equals LEARNED notifies)
   * - 0x058
     - MOVES
     - RO
     - 0
     - core
     - core
     - victims displaced into the queue
   * - 0x05C
     - STASHED
     - RO
     - 0
     - core
     - core
     - entries parked in the stash
   * - 0x060
     - FAILED
     - RO
     - 0
     - core
     - core
     - entries dropped with the stash full (equals DROPPED notifies)
   * - 0x064
     - DELETED
     - RO
     - 0
     - core
     - core
     - entries deleted from a way, the stash or the queue (equals DELETED notifies)

Every other address (0x00C, 0x068 to 0xFFF, and any address not a multiple of 4) is unmapped.
The counters are 32 bits wide and wrap. A miss that neither hits nor is dropped claims a filter
entry, so LOOKUPS less HITS, MISS_REPEAT and MISS_FULL counts the claims.

STATUS[1] is RESULT.busy. RESULT.busy is 1 from the cycle in which the core takes a command, which
is before the command's B response, until the core's result. RESULT.status is the core's last
result and has a meaning only while busy is 0. After a core reset it reads ABORTED if the core had
a command in progress and 0 otherwise. An AXI reset changes only an ABORTED status (AXI reset
alone).

Commands
--------

Software writes KEY0 to KEY3, FLOW_ID or LOCATION, then COMMAND, and polls RESULT until busy is 0.

* A COMMAND write while RESULT.busy is 1 answers SLVERR and does nothing.
* A COMMAND write with op 0, or with WSTRB[0] low, does nothing and answers OKAY.
* Otherwise the command is passed to the core, and its B (OKAY) comes once the core has taken it.
  If the core enters reset first, B is SLVERR and the command is not carried out.
* A command uses the KEY, FLOW_ID and LOCATION values held when its COMMAND write was accepted.
  Later writes to them, and an AXI reset, do not change a command in progress.
* The core takes a COMMAND write at the fourth core edge after the AXI edge at which the later of
  AW and W is accepted, and RESULT.busy reads 1 from then. A COMMAND write whose B is not yet
  presented when the AXI side sees a core reset answers SLVERR, and RESULT then reads ABORTED if
  the core had taken it.
* A command taken during the clear sweep waits, busy, until the sweep ends.
* A table read or an insert's check pass starts in the first slot chosen after the take. A delete
  takes its filter step at the first edge r-4 after the take, and its pass, when it needs one,
  starts at edge r-3 of the first slot from then with a notify slot free.
* A table read, and a delete that runs a pass, end at the pass's commit edge (r+6), where busy
  falls and RESULT and WORD0 to WORD3 change.
* Every insert first runs a check pass, which looks for the key in the ways, the stash and the
  queue and writes nothing. A key found there completes as PRESENT, with the filter full or not.
  Otherwise the insert reaches the filter at the odd edge 7 edges after the check pass starts, and
  the filter rows of the table below apply in the order given.

============  ==================================================================  =============
Command       Outcome                                                             Status
============  ==================================================================  =============
insert        the key is in a way, the stash or the queue (check pass): no        PRESENT
              change
insert        the key is pending and its pass has not started: the entry is       DONE at its
              taken over with the software flow ID                                commit
insert        the key is pending and its pass has started: no change, waits for   PRESENT
              the commit
insert        no pending entry and the filter full                                RETRY on
                                                                                  reaching the
                                                                                  filter
insert        otherwise a filter entry is claimed, and the entry commits with     DONE at its
              the software flow ID and notifies LEARNED                           commit
delete        the key is pending and its pass has not started: the entry leaves   DONE at the
              the filter at the delete's filter step, no pass, no notify, no      filter step
              counter
delete        the key is pending and its pass has started: waits for the commit,  DONE
              then deletes it, notifying LEARNED and then DELETED
delete        the key is in a way, the stash or the queue: removed, notify        DONE
              DELETED, counted in DELETED
delete        otherwise                                                           NOT_FOUND
table read    WORD0 to WORD3 get the stored word of bucket LOCATION[8:0] of way   DONE
              LOCATION[13:12], valid or not; a deleted bucket returns its key
              with valid, age and flow ID 0
============  ==================================================================  =============

The engine does not check a software flow ID against the IDs in use. Keeping them apart from the
counter block's pool is software's job.

============  ======  ==============================================================
Status        Code    Meaning
============  ======  ==============================================================
none          0       no command since the last core reset
DONE          1       the command was carried out
PRESENT       2       insert: the key was already there, nothing changed
NOT_FOUND     3       delete: the key was nowhere
RETRY         4       insert: the filter was full, try again
ABORTED       5       a core reset abandoned the command
============  ======  ==============================================================

Resets at the ports
-------------------

==================  ==========================================  ===================================
Port                While the core is in reset                  While the AXI interface is in reset
==================  ==========================================  ===================================
``res_*``           0                                           unaffected
``fid_credit``      0                                           unaffected
``ntf_valid``,      0                                           unaffected
``ntf_data``
``req_valid``,      ignored                                     unaffected
``fid_valid``,
``ntf_credit``
``s_axi_awready``,  0                                           0
``s_axi_arready``
``s_axi_wready``    unaffected, a W may be accepted             0
``s_axi_bvalid``,   owed responses come as SLVERR               0, with every other AXI output
``s_axi_rvalid``
==================  ==========================================  ===================================

Core reset alone
~~~~~~~~~~~~~~~~

* Results due up to cycle F+2 appear. No result appears from cycle F+3 until requests made after
  the release.
* A request from core edge 0 on is accepted, and every lookup misses until the sweep ends, 512
  cycles after the release. STATUS[0] reads 1 until then.
* The free-ID FIFO empties and both credit counts start again as in the link sections. The counter
  block's ends are in reset too (integration notes, Counter block links).
* A write whose AW and W are both held while the AXI interface sees the core in reset answers
  SLVERR and has no effect, and so does a read whose response falls in that time. A COMMAND write
  that the core had not yet taken answers SLVERR. A response already presented with OKAY stays
  until its handshake. A W accepted during the reset, whose AW comes after it, completes
  normally.
* AWREADY and ARREADY stay low until the core is out of reset and rise within 4 ``axi_clk``
  cycles after that. An access presented in the first cycle after the reset ends waits for ready
  and completes normally.
* A command that the core had taken and not finished is abandoned, and RESULT shows ABORTED.
* The AXI-domain registers keep their values. The counters and WORD0 to WORD3 read 0.

AXI reset alone
~~~~~~~~~~~~~~~

* Every AXI output is 0 while the AXI interface is in reset, and responses owed are dropped.
* KEY0 to KEY3, FLOW_ID, LOCATION and EPOCH read 0 afterwards, and new entries take age 0.
* RESULT.status ABORTED reads 0 afterwards. Any other status stays as it is.
* A command that the core had taken completes in full, with its notify and counters, and no B
  response. A COMMAND write that the core had not yet taken is either carried out in full or not
  at all, and both outcomes are allowed.
* From AXI edge 0 the slave accepts again within 4 ``axi_clk`` cycles. RESULT.busy is 1 while a
  command taken before the reset is still running, and a COMMAND write then answers SLVERR.
* The core keeps running: lookups, links, counters and the table are not disturbed.

Both resets
~~~~~~~~~~~

Everything clears as above. The AXI slave accepts again once both resets are released, and the
two may end in either order.

Where requests meet
-------------------

Lookup and commit on one bucket
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A commit at edge c (odd) is seen by a lookup whose SRAM read edge s (even) is after c, and not by
one whose read is before c. This holds for the table, the stash, the queue and the filter alike,
and for deletes. A key that moves between the queue, a way and the stash is in exactly one place
at every edge, so lookups of it keep hitting with the same flow ID.

A new key K that commits at edge c:

* A lookup with s+2 < c misses and reaches the filter at s+2, while K is still pending, so it is
  counted in MISS_REPEAT.
* A lookup with s = c-1 misses and reaches the filter at c+1. K's leaving entry still matches it
  in that cycle, so it is counted in MISS_REPEAT.
* A lookup with s > c hits.

Miss and software insert of one key in adjacent cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two reach the filter on edges of opposite parity, so one is always first.

* Miss first. The miss claims an entry. The insert finds it with its pass not started, takes it
  over and completes DONE at the commit. The table holds K with the software flow ID, one LEARNED
  notify carries that ID, and no free ID is used.
* Insert first. The insert claims an entry, and the miss finds it pending and is counted in
  MISS_REPEAT. The table, the notify and the status are as in the first order.
* If the miss's pass starts before the insert arrives, or at the same edge, the insert completes
  as PRESENT after the commit, and K holds the free ID that the pass took.

Software insert of a pending key
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pending entry whose pass has not started is taken over (DONE, software flow ID). Once its pass
has started, the insert waits for the commit and completes as PRESENT, whatever the pass found. A
match on a pending entry takes precedence over a full filter.

Delete of a pending key
~~~~~~~~~~~~~~~~~~~~~~~

The delete looks at the filter at edge r-4. An entry of its key whose pass has not started leaves
the filter there, and the delete completes DONE with no pass, no notify and no ID used. During the
clear sweep the delete waits for the sweep to end. After the entry's pass has started, the delete
waits for the commit and then deletes the new entry, so LEARNED and DELETED notifies follow each
other for that flow ID.

Delete and a pass in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A delete of an entry in the queue or the stash whose move or retry has started cancels that pass
through its allocation tag, even when the freed entry has been claimed again. The key is deleted
once, with one DELETED notify carrying its flow ID, and the cancelled pass writes, counts and
notifies nothing. A delete and a move of one entry give this outcome in either order.

Table read and commit on one bucket
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table read is a maintenance pass, ordered with the others. It returns the bucket as it stands
after the commit of every pass that started before it, and before any pass that starts after it.

EPOCH write and a commit
~~~~~~~~~~~~~~~~~~~~~~~~

Entries committed after the B response of an EPOCH write take the new age. Entries committed
between the acceptance of the write and its B may take either value.

Credits around a reset
~~~~~~~~~~~~~~~~~~~~~~

Credits, IDs and notify words on the wires when the core reset takes effect are lost at both ends,
because both ends reset together. An ID accepted in cycle F+1 or earlier is cleared with the FIFO.
After the release the credit counts start again from zero and the receivers grant their depths,
so no credit is lost or doubled, provided the counter block's ends follow the integration notes.

AXI around each reset
~~~~~~~~~~~~~~~~~~~~~

The outcomes are those of the reset sections above. A transfer is never accepted while the logic
behind it is in reset.

COMMAND write while busy
~~~~~~~~~~~~~~~~~~~~~~~~

It answers SLVERR and does nothing, whatever its op. A read of RESULT accepted after the B of a
COMMAND write returns busy 1, or busy 0 with that command's own status, never an earlier one.

AW and W in either order
~~~~~~~~~~~~~~~~~~~~~~~~

The write is the same whichever comes first, or if both come together.

Reads beside writes
~~~~~~~~~~~~~~~~~~~

The read and write channels are independent. A read of a register that a write in flight is
changing returns the old or the new value. A read of a counter or of STATUS returns the value at
one core edge within the read.
