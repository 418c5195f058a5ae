Run M1: the four surviving mutants
==================================

The mutants check passes on the frozen RTL (f5ed1f6) with the bench of 146434d. Of the 50 drawn
mutants the bench catches 29 of 30 over all modules and 17 of 20 in control logic, and four
survive every run::

    PASS  mutants      2 of 2 items passed, 168 s
            note: survivor 21 (all): rtl/fle_engine.sv:451: the value after 'if (slot_count == 2'd2 && pass_valid) begin' inverted, in the logic of u_engine.decide_software
            note: survivor 93 (control): rtl/fle_axi_if.sv:289: u_axi_if.axi_reset stuck at 0 as the condition of 'if (axi_reset) begin', in the logic of u_axi_if.read_held
            note: survivor 97 (control): rtl/fle_engine.sv:382: bit 1 of 'queue_reserved + 2'(start_new)' inverted in 'end else if (start_any) begin', in the logic of u_engine.queue_reserved (Yosys's $mux, pin B, bit 1 of 2)
            note: survivor 100 (control): rtl/fle_engine.sv:536: 'slot_decide && decide_valid' inverted as the condition of 'if (slot_decide && decide_valid) begin', in the logic of u_engine.commit_release_stash

We read each one against the RTL and the specification to find a test that catches it. None can
be caught. Each changes a register in a way that no port shows for any input that the
specification allows, so the bench is unchanged.

==========  ========================  =====================================  ======================
Mutant      Register                  Change                                 Verdict
==========  ========================  =====================================  ======================
21          ``decide_software``       next value inverted                    equivalent, proved
93          ``read_held``             no AXI reset                           equivalent for resets
                                                                             of 2 or more edges
97          ``queue_reserved``        bit 1 of the increment inverted        caught later by run Q1
100         ``commit_release_stash``  load enable inverted                   equivalent, proved
==========  ========================  =====================================  ======================

Mutant 21
---------

The mutated register loads the inverse of ``pass_software`` when a pass enters the decision stage,
and inverts itself on every other edge. It is read only at the decision edge (the flow ID of a
new entry and the pop of the free-ID FIFO), which comes exactly two edges after the load, so the
two inversions cancel. A core reset clears ``decide_valid``, so no decision reads a value from
before the reset.

Mutant 100
----------

The mutated register loads ``decide_reserve_stash`` on every edge except the decision edge. That
input changes only at the edge that leaves slot 2, and the register is read only in the commit
cycle (slot 3), where it releases an unused stash reservation. In that cycle the mutant holds what
it loaded on leaving slot 2, which is the value the design loaded at the decision edge.

For both we placed a shadow of the mutated register beside the original in a copy of
``fle_engine`` and asserted that the two agree wherever the original is read. SBY (smtbmc with z3)
proved this by k-induction at depth 4 with every input of the engine free after one reset cycle.

Mutant 93
---------

Without its reset, ``read_held`` loads ``s_axi_arvalid && s_axi_arready`` during an AXI reset.
It is read only outside the reset. The reset branch drives ARREADY low at the first reset edge, so
from the second edge on the mutant loads 0, as the design does. ``axi_rst_n`` must stay low for at
least 8 ``axi_clk`` cycles ("Zaragoza-FLE ports and registers", Clocks, resets and test), and
the synchronizer passes that length on, so the two agree after every legal reset. Only a reset of
one ``axi_clk`` edge, with an AR accepted at that edge, would show the difference (a stray R
response).

Mutant 97
---------

Inverting bit 1 adds 2 modulo 4 at every pass start, so the mutant's count is the design's count
or that plus 2. The count is read only by the new-insert condition (queue room greater than the
reserved count). The design's count is at most 2 at a start, so the two differ only when 3 or
fewer queue entries are free, which at a depth of 14 means 11 entries or more.

The specification starts moves ahead of new inserts while the queue holds more than
``RECIRC_DEPTH``/2 entries ("Zaragoza-FLE specification", Priority of the maintenance slot). A
new insert is therefore judged with at least ``RECIRC_DEPTH``/2 entries free, 4 or more at every
accepted depth, and the mutant's count never exceeds 3.

The RTL departs from that rule in one corner. The queue registers its pick, so eligibility is one
cycle old at the start. If every unstarted entry is a move at count 8 held back by a full notify
FIFO and a full stash, and a notify credit frees a slot at the edge just before the read slot, a
new insert starts with the queue over half full. The queue reaches 11 entries only after several
such starts in a row, and there the design itself does not follow the specification's order, so
no check derived from the specification as it then stood could tell the two apart.

We measured the margin in a copy of the RTL with counters in the engine, over the nine bench
runs:

==================  ======================  =============================================
Run                 Most queue entries      Fewest free entries at a new insert's start
==================  ======================  =============================================
workload            10                      7
races (both seeds)  8                       9
credits             6                       9
others              1 or fewer              14
==================  ======================  =============================================

None of these runs started a new insert with the queue over half full.

Run Q1 settles this. Its bench run ``+test=queue_half_full`` drives the corner through the ports,
and the specification now states the registered choice of entry in the order of the maintenance
slot. Under that order the run fills the queue to 14 entries, and mutant 97 is no longer
equivalent. With 12 entries held and none reserved, the design has 2 entries free and starts the
new insert, while a mutant count of 2 leaves no room, so the move at count 8 starts instead. The
mutants check with the new run catches it::

    97,control,caught,"test=queue_half_full,seed=8","rtl/fle_engine.sv:382: bit 1 of ..."
    BENCH FAIL queue_half_full cycle 5846: move at count 8 took the notify slot with the queue at 12 of 14, word in core cycle 5562

Final check
-----------

``signoff run signoff/fle.toml --only design,bench,coverage,mutants`` on the same tree::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        13 of 13 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 111 s
    PASS  mutants      2 of 2 items passed, 254 s
    figures: bench_lookup_latency=8 bench_lookup_interval=2 bench_learn_interval=5.79 bench_recirc_depth=14 bench_cycles=21308

The same four survivors are listed.

Not checked
-----------

* The bench runs only the design's depth of 14, since it cannot override parameters. The
  argument for mutant 97 covers depths 8 to 14, but no run shows it below 14.
* No run of this bench reaches the registered-pick corner above, and the bench does not compare
  the queue count in STATUS with the half-full rule. Run Q1 later added a run that does both.
* The shadow proofs and the counters were run on copies outside the project and are not kept.
