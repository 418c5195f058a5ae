Protocol models
===============

We checked the two credit links and the insert pipeline with two small Murphi models before the
RTL, using Rumur. ``make -C model model`` builds and runs both for the fixed design and prints one
``PASS`` line per model. ``make -C model faults`` builds one variant per fault switch and expects a
counterexample from each. Generated C, binaries and logs go to ``build/model``. The C is compiled
with ``-O2 -mcx16 -pthread`` and every verifier runs on 4 threads. The models are not part of CI.

The credit links follow "Mise en oeuvre de techniques de demonstration automatique pour la
verification formelle des NoCs" (A. Helmy, 2010), section 2.5 "Controle de flux par credit".

Credit link model
-----------------

``model/credit_link.m`` moves flow IDs between the counter block and the engine, one core cycle
per rule. It contains:

- the counter block's free pool, its free-ID sender count and its notify buffer, which grants
  notify credits,
- both links as two flops each way (sender output flop, receiver port register), carrying IDs,
  notify words and credits,
- the engine's free-ID FIFO with its credit grant, one insert pass at a time (reserve at start,
  pop at commit, or release when the key is already present), the table, the notify FIFO and the
  engine's notify credit count,
- core resets at any cycle. Both counter-block ends are offset from the engine's ends by the same
  0 to 4 cycles, early or late, at both assertion and release. Each receiver grants its depth one
  credit a cycle, with its first credit ``GRANT_DELAY`` cycles after its own release, and each
  sender's count starts at zero.

Every message carries the epoch of the end that sent it. A message from an end that has already
been released must find its receiver out of reset, and a message from before the reset must never
reach a released end. Either case stops the run with an error, as do an ID arriving at a full
FIFO, a credit beyond the buffer depth, a LEARNED for an ID in the pool, and an ID returned twice
or before its LEARNED.

.. list-table:: Credit link model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - flow IDs
     - 3 (symmetric)
     - 2\ :sup:`20`
   * - free-ID FIFO
     - 2
     - 8
   * - notify FIFO
     - 2
     - 8
   * - counter block notify buffer
     - 2
     - up to 15 credits
   * - table
     - 2 entries
     - 2,048 buckets
   * - core reset
     - 16 cycles
     - at least 16 cycles
   * - grant delay, offset
     - 8, 0 to 4 cycles
     - 8, 0 to 4 cycles

The model checks, at every state outside a reset:

- every flow ID is in exactly one place: pool, ID wire, free-ID FIFO (the reserved ID stays at its
  head), table, notify FIFO, notify wire or counter block buffer (DROPPED and DELETED carry the ID
  home, LEARNED does not),
- the free-ID credits held, owed, in flight and used add up to the FIFO depth, and the same for
  notify credits,
- a new entry can always commit again (a Rumur liveness property, checked from every reachable
  state).

It leaves out the insert pipeline timing, the order in which the counter block hands out IDs,
software flow IDs, the AXI side and resets longer than 16 cycles. A longer reset only adds cycles
in which both ends are held in reset with nothing in flight, so it adds no behaviour.

Pipeline model
--------------

``model/pipeline.m`` runs the insert engine one maintenance period of four core cycles per rule,
edge by edge: lookup on edge 0, maintenance read on edge 1, software command on edge 2,
maintenance write on edge 3. Lookups come only on edge 0, because edge 2 sees the same table,
queue and stash as the edge 0 before it.

A pass starts on edge 1 by the slot priority (delete, moves while the queue is over half full,
oldest ready filter entry, moves, stash retry) and only with its reservations: free ID, notify
slot, queue entry, and stash entry or notify slot for a move at the limit. It reads its key's
buckets and decides on the edge 3 after the next one. The decision merges the read words with the
single forwarding register, which holds the commit made in between, and compares the queue and
stash as they stand at the decision. The commit changes the table, queue, stash, filter, free-ID
FIFO and notify FIFO at that one edge. A move or stash retry commits only if its source slot still
holds the allocation it started from (valid bit and tag).

Lookups compare the ways, stash and queue at one edge and send a miss to the filter, where a
repeat or a full filter drops it. Software insert (with takeover of an unstarted entry, wait on a
started one and RETRY on a full filter) and delete are modelled. Free IDs and notify credits
arrive when the environment chooses, so any stall of either is covered.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - keys
     - 3
     - any
   * - ways x buckets
     - 2 x 1
     - 4 x 512
   * - recirculation queue
     - 2
     - ``RECIRC_DEPTH``, 8 to 14
   * - stash
     - 1
     - 8
   * - pending-key filter
     - 2
     - 16
   * - free-ID FIFO
     - 1
     - 8
   * - notify FIFO
     - 2
     - 8
   * - moves before the stash
     - 2
     - 8
   * - pool flow IDs
     - 2, plus one software ID per key
     - 2\ :sup:`20`
   * - software command keys
     - keys 0 and 1
     - any

All three keys hash to bucket 0 of both ways, so they compete for two places and reach the queue
and the stash. With a second bucket per way, three keys had three places, and a run with two moves
before the stash never parked an entry. A notify FIFO of 1 lets only one notifying pass hold a
reservation at a time, which hides the delete race below, so we use 2.

The model checks, at every state:

- a stored key is in exactly one place (way, stash or queue entry), and a key not stored is in
  none,
- a stored key keeps the flow ID it was learned with, no two stored keys share a flow ID, and a
  stored pool ID is neither in the pool nor in the free-ID FIFO,
- a lookup hits exactly when its key is stored and returns that key's flow ID,
- no commit waits: a commit always finds its notify slot and, for a new insert, its free ID,
- all pending work can drain (filter, queue and pipeline empty, no command), a Rumur liveness
  property.

It leaves out the clear sweep and core reset, the table read command, request alignment and
dropping, age and epoch, and the AXI side. With three keys the queue never holds two entries, so
the rule that moves go first while the queue is over half full is never exercised.

Results
-------

Measured with ``make -C model model`` on 4 threads. The time is Rumur's own figure and includes
the liveness pass, which takes most of it.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time
   * - ``credit_link``
     - pass
     - 72,294
     - 1,938,186
     - 18 s
   * - ``pipeline``
     - pass
     - 136,624
     - 4,037,728
     - 64 s

The fault variants stop within a second. Because the search runs on 4 threads, the state counts
and the exact trace of a fault variant can change from run to run. The steps below come from one
run each.

Counterexamples
---------------

**R7, one end reset alone** (``make credit_link_r7``, ``BOTH_ENDS_RESET`` false). The core reset
reaches only the engine's ends.

#. After power-on the engine grants its 2 free-ID credits. A core reset comes while one is in the
   engine's output flop and one is in the counter block's port register.
#. The reset clears the engine's flop, FIFO and grant state. The counter block counts the credit
   in its port register and keeps it.
#. The engine is released and grants 2 credits again, so the counter block can hold 3 credits for
   a 2-entry FIFO. The credit sum fails when the engine leaves reset.

A run that goes on past the first error (``--max-errors 400``) also stops on lost notify credits,
which leave the engine without credits for good, on a flow ID in two places or none, on a LEARNED
for an ID already back in the pool, and on an ID returned twice.
Bench test: a core reset in mid-traffic with the counter-block model released 0 to 4 cycles before
and after the engine, checking FIFO occupancy and both credit counts.

**Grant too early** (``make credit_link_early_grant``, ``GRANT_DELAY`` 2).

#. The counter block enters and leaves reset 4 cycles before the engine.
#. Its first notify credit leaves 2 cycles after its release and reaches the engine's port 2
   cycles later, while the engine is still in reset. The credit is lost.

A delay of 3 passes in this model, so 8 leaves 5 cycles of margin over the two link flops and the
4-cycle offset. Bench test: the same reset test with the largest offset each way.

**R3, a commit waits for a notify credit** (``make pipeline_r3``, ``RESERVE_NOTIFY`` false).

#. Keys 1 and 0 are learned into ways 0 and 1. No notify credit comes, so the notify FIFO is full.
#. A credit frees one slot. New key 2 commits over way 0 and key 1 enters the queue.
#. The delete of key 0 read way 1 (key 0) and decides to clear it, but the FIFO is full again, so
   its commit waits.
#. The move of key 1 read way 1 after that decision, still holding key 0. It commits key 1 into
   way 1 and key 0 into the queue.
#. A credit comes. The waiting delete clears way 1 and reports key 0 deleted. Key 1 is lost and
   key 0 stays in the queue.

Bench test: notify credits withheld during a burst of colliding new flows with deletes, checking
every key against the reference model.

**R4, free ID taken at commit** (``make pipeline_r4``, ``RESERVE_ID`` false).

#. One ID is in the free-ID FIFO. Misses on keys 0 and 1 start two new inserts.
#. Key 0 commits with the ID. Key 1 commits with the FIFO empty and takes its stale head, so both
   keys hold flow ID 0.

Bench test: a free-ID supply slower than one ID per 20 cycles during a burst of misses, checking
that every learned flow has its own ID.

**R5, stale pass into a reused slot** (``make pipeline_r5``, ``ALLOC_TAGS`` false).

#. Keys 0 and 2 are in the table. New key 1 displaces key 0 into queue slot 0.
#. A move of key 0 starts. At the next read edge key 0 is still in the queue, so a second move of
   it starts.
#. The first move writes key 0 over key 2 and puts key 2 into slot 0.
#. The second move finds slot 0 valid. Through the forwarding register it takes key 0 as its own
   victim, writes key 0 again and puts it back into slot 0. Key 2 is lost.

The delete, park and retry sequence of R5 needs two commits between a pass's start and its
decision, which happens only when a commit can wait. With the fixed pipeline the same fault
appears through a second pass on one queue entry. Bench test: a queue entry moved while the
filter is empty, with a victim that returns to the same slot, and the R5 sequence with a stalled
notify credit.

**Delete of a pending key** (``make pipeline_delete``, ``DELETE_CLAIMS`` false).

#. Key 0 is pending and cannot start because no free ID is there. A delete of key 0 starts.
#. A free ID arrives and an insert pass of key 0 starts on the same filter entry.
#. The delete commits and removes the entry, reporting DONE with no notify.
#. The insert commits after it. Key 0 is learned after its delete, and its filter entry is gone.

Bench test: a delete of a key that is pending while free IDs are withheld, with the ID released
in the cycle after the delete is taken.

Decisions for the specification
-------------------------------

- A delete that finds its key pending in the filter and not started removes the entry at its
  filter step, at edge r-4, and completes with no pass ("Zaragoza-FLE ports and registers",
  Delete of a pending key). The pipeline model takes the entry at the delete's start instead and
  removes it at the delete's commit. In both, no insert pass starts on an entry that the delete
  has looked at.
- A queue entry whose move is in flight can be picked again, because nothing marks it. The
  allocation tag cancels the second pass. A busy mark in the RTL is allowed and saves the pass.
- The queue and stash are compared at the decision, not at the read, because they are registers
  at the center. Only the table goes through the forwarding register.
- A move's victim takes the moving entry's own queue slot with a new tag, so a move below the
  limit reserves no queue entry. A move at the limit reserves a stash entry, or a notify slot when
  the stash is full.
- The counter-block ends use one offset for assertion and release, as a synchronizer delays both
  edges alike.
- A message from before a reset that is dropped by an end in reset is expected. A message from a
  released end must never meet an end in reset.
- Software flow IDs must come from a range that the counter block never hands out, and the
  counter block must return only IDs of its own range to the pool. The link model has no software
  IDs, and the pipeline model gives each key its own software ID.
