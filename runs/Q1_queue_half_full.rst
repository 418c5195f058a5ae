Run Q1: the queue's half-full rule at the ports
===============================================

Run M1 found by reading the RTL that the queue registers its choice of entry, so a move at count 8
that gets a notify slot at a read slot edge is seen one slot late. With the queue over half full
the specification put that move first, and the RTL starts a waiting new insert instead. No bench
run reached the corner. We added the bench run ``+test=queue_half_full +seed=8`` to drive it
through the ports, to check that nothing overflows or is lost there, and to decide between a fault
in the RTL and an order that the specification should state.

The run fills the four buckets of one collision set and the stash, spends the engine's notify
credits on flows outside the set and then withholds credits. Nine more keys of the set miss. Eight
new inserts fill the notify FIFO, and their victims move on to count 8 and wait with no stash entry
or notify slot left. STATUS then reads 8 queue entries of 14, 8 stash entries and 1 filter entry.
The run returns one credit at a time, aimed so that the freed word leaves in a chosen core cycle,
and reads LEARNED and FAILED to see which pass took the slot. It covers every cycle of the read
slot, then climbs to a full queue and works at 12 to 14 entries. At the end it returns credits,
lets the queue drain and checks that every learned key of the set is in a bucket, in the stash or
dropped with a notify. Everything is seen at the ports and in the registers.

Result
------

The new insert takes the slot exactly when the word is on ``ntf_valid`` in core cycle 4k+2, which
is when the FIFO sent it at a read slot edge. In the other three cycles the move goes first::

    queue_half_full cycle 2244: queue 8, word in core cycle 1960 (4k+0), move at count 8
    queue_half_full cycle 2956: queue 8, word in core cycle 2673 (4k+1), move at count 8
    queue_half_full cycle 3662: queue 8, word in core cycle 3378 (4k+2), new insert
    queue_half_full cycle 4030: queue 9, word in core cycle 3747 (4k+3), move at count 8
    queue_half_full cycle 6214: queue 13, word in core cycle 5930 (4k+2), new insert
    queue_half_full cycle 6586: queue 14, word in core cycle 6302 (4k+2), move at count 8
    queue half full: moves 480, stashed 8, failed 52, learned 72
    BENCH PASS

Repeated, the corner fills the queue to 14 entries. Queue room then holds the new insert back,
and the queue never overflows. After the drain, LEARNED 72 less FAILED 52 and the 8 flows outside
the set leaves 12 keys, the four buckets and the stash. No insert is lost.

This is an order, not a fault. Only a new insert adds a queue entry, and it starts only while free
entries outnumber reserved ones, so the half-full rule plays no part in the queue's safety. The
RTL is frozen and stays as it is. The specification now states the registered choice of entry in
Priority of the maintenance slot, and derives queue room (at most 14 entries at a depth of 14
against 10 in the order of the list) and the learning rate again for it. The run checks that
order, and design review case F1 records it.

Checks that fail
----------------

Each check of the run was seen to fail on a bad input. The first two runs used copies outside the
project.

* With the half-full rule as first written (no new insert over half full), the run fails on the
  frozen RTL::

      BENCH FAIL queue_half_full cycle 3662: new insert took the notify slot with the queue at 8 of 14, word in core cycle 3378

* With the engine's queue-room condition forced true, the run fails when the queue is full, at
  ``new insert took the notify slot with the queue at 14 of 14``. With that check and the STATUS
  checks turned into prints, the count at the end fails::

      BENCH FAIL queue_half_full cycle 12926: LEARNED 47 less FAILED 25 and 8 flows outside the set leaves 14 keys, the set holds 12

* Mutant 97, which survived run M1, is caught by this run in the mutants check::

      97,control,caught,"test=queue_half_full,seed=8","rtl/fle_engine.sv:382: bit 1 of ..."
      BENCH FAIL queue_half_full cycle 5846: move at count 8 took the notify slot with the queue at 12 of 14, word in core cycle 5562

  The mutants check also reports a mutant's own run in its ``runs/NUMBER.log.cmd``, which
  repeats it alone with ``+signoff_mutant=97``.

==========================================  ===========================  ===========================
Check                                       Before (run M1)              After
==========================================  ===========================  ===========================
``+test=queue_half_full +seed=8``           no such run                  BENCH PASS, 14,412 cycles
``signoff --only design,bench,coverage``    13 of 13 bench items         14 of 14 bench items, lines
                                                                         99.1%, branches 98.2%
mutants, all modules                        29 of 30                     29 of 30
mutants, control logic                      17 of 20                     18 of 20
survivors                                   21, 93, 97, 100              21, 93, 100
==========================================  ===========================  ===========================

The bench runs were built with the Makefile's Verilator command in a build folder of their own,
and the run passes for seeds 1 to 30. The run takes 0.3 s.

Not checked
-----------

* The bench runs only the design's depth of 14. Queue room and the learning rate for depths 8 to
  13 rest on the argument in the specification.
* The filter side of the registered choice (a free ID or a software entry that arrives at a read
  slot edge starts its new insert one slot late) is read from the RTL and driven by no run.
* Gate-level simulation of the new run and ``make bench`` were not run, nor the physical flow.
