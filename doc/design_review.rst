Design review
=============

The plan was reviewed against the requirements before any design work, by reviewers who had no
part in it. They worked concrete cases through it, recomputed its budgets and reported only faults
that they could show. Every fix below is in the specification and in "Zaragoza-FLE ports and registers". Bench runs are
named by their plusargs, sign-off items by check, mode and corner, and the Murphi models by name.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The first pipeline loaded eight registers, so an off-phase request took 9 cycles. After one
       3-cycle gap at line rate about half of all requests are off phase.
     - serious
     - SRAM read, bank select and key compare share one cycle in the tile, giving 7 and 8 cycles.
     - ``+test=workload`` (``FIGURE lookup_latency``)
   * - R2
     - ``axi_clk`` was made inside by a gate with its phase set by the core reset's release. With
       the master on the other phase, ``s_axi_awaddr`` had 84 ps and ``s_axi_rdata`` 58 ps.
     - serious
     - ``axi_clk`` is a port divided by the chip and aligned with ``clk``. The SDC states the
       relation and times ``s_axi_*`` against ``axi_clk``.
     - sign-off setup func SS, ``+test=software``
   * - R3
     - A commit waiting for a notify credit let the next move read its bucket as empty while the
       forwarding register held an older commit, so two keys went to one bucket.
     - serious
     - A pass starts only with a free ID, a notify slot, a queue entry and a stash entry reserved
       as it may need, so a commit never waits.
     - ``+test=credits``, model pipeline
   * - R4
     - With one ID in the FIFO two new inserts started, and the second committed with the FIFO
       empty, reusing the stale head or waiting.
     - serious
     - The ID is reserved when the pass starts and popped at its commit.
     - ``+test=credits``
   * - R5
     - A stash retry of S that started before S was deleted committed into the same slot after a
       move at count 8 had parked Y there. S came back and Y was lost with no notify.
     - serious
     - A pass carries its source entry's allocation tag and commits only if the entry still holds
       that allocation.
     - ``+test=races``, model pipeline
   * - R6
     - A software insert and a miss of one key in adjacent cycles claimed two filter entries, so
       software could read back an ID it never gave. An insert on a full filter was dropped.
     - serious
     - An insert that meets a pending entry takes it over before its pass starts, and afterwards
       waits and completes as PRESENT. A full filter gives RETRY (second review, case S1).
     - ``+test=races``, ``+test=software``
   * - R7
     - A core reset re-initialized only the engine's end of each link, so 11 IDs could reach the
       8-entry FIFO, and learning stopped with the notify count at zero.
     - serious
     - Both ends of each link reset with ``rst_n`` and are released within 4 cycles. Receivers
       grant their depth from 8 cycles after their release, and senders start at zero.
     - ``+test=resets_alone``, ``+test=credits``, model credit_link
   * - R8
     - A core reset alone after an accepted command write reset the AXI side too, so BVALID never
       came and the master hung.
     - serious
     - Only ``axi_rst_n`` resets the AXI interface. During a core reset it holds AWREADY and
       ARREADY low and answers owed transactions with SLVERR.
     - ``+test=resets_alone``
   * - R9
     - The SRAM clock's early arrival is buffer delay and halves at FF, leaving about 1 ps short
       of the 50 ps input hold plus uncertainty before any wire.
     - minor
     - One or two HB1xp67 are budgeted on each of the 1,104 SRAM inputs.
     - sign-off hold func FF
   * - R10
     - A chain ordered by placement enters and leaves the AXI group. With the AXI tree late and a
       lockup latch on one crossing only, the core-to-AXI step failed hold at FF.
     - minor
     - A lockup latch clocked by the launching tree sits at every change of tree, in both
       directions.
     - sign-off hold shift FF, scan shift simulation
   * - R11
     - 833 ps less 25 ps uncertainty, 36 ps setup and 15 ps of derate on unshared branches,
       divided by 1.05, leaves 720 ps, not the 760 ps planned.
     - minor
     - Stages are budgeted at 720 ps.
     - sign-off setup func SS
   * - R12
     - With ``scan_en`` and ``test_mode`` held at 1, OpenSTA passes no edge through the ICGs, so
       the flow gave gated registers no hold repair in shift while sign-off times them.
     - minor
     - The flow's shift SDC leaves both free, and sign-off holds them by case analysis.
     - sign-off hold shift SS, sign-off hold shift FF

The reviewers found these sound: the single commit between a pass's read and its decision, the
agreement of a lookup's stash and queue compare with its SRAM read, request alignment, a delete
and a move of one entry in either order, the half-full rule for every depth from 8 to 14, the
area, strip and trimmed utilization, the tile size, pin sides and counts, the ``req``, ``res``,
``fid`` and ``ntf`` budgets, the hash, tile bus and filter stages, and the learning rate.

Second review
-------------

A second reading of the plan with the fixes above found three more cases. The design was built with
all three fixes in place, and the covering runs pass on it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The filter is full of misses waiting for free IDs and none is left. A software insert waits
       for a filter entry, so the command path is blocked and the delete that would free an ID
       can never be written.
     - serious
     - A software insert on a full filter completes at once as RETRY. Passes start from the oldest
       filter entry whose reservations can be met, so software entries, which need no ID, start
       ahead of misses that wait for one.
     - ``+test=races``, model pipeline
   * - S2
     - An asynchronous reset assertion reaches synchronous-reset flops in the middle of a cycle,
       so one side of a command transfer between the clocks clears while the other samples it,
       and the transfer is torn.
     - serious
     - Every reset synchronizer is two plain flops that synchronize the assertion as well as the
       release. Internal resets are synchronous on both sides.
     - ``+test=resets_alone``, ``+test=resets_both``, sign-off crossings
   * - S3
     - Crossings between ``clk`` and ``axi_clk`` were signed off with no allowance for the skew
       between the two clocks at the block's ports.
     - serious
     - The chip must keep that skew within 15 ps, and the constraints add 15 ps to the
       uncertainty between the two clocks in both directions.
     - sign-off setup func SS, sign-off hold func FF

Protocol models
---------------

The Murphi models ("Protocol models") checked the plan at the smallest size at which requests collide.
They reproduced R3, R4, R5 and R7 with the fixes switched off and passed with them on, and found
two more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - A delete of a pending key is judged "not started" when the command is written. An ID then
       arrives and the insert pass starts on that entry before the delete removes it, so the delete
       completes with no notify and the flow is learned after its delete.
     - serious
     - The delete's filter step removes the entry and judges "started" in one cycle, one edge before
       the start slot, so no pass can start on an entry that the delete has looked at.
     - model pipeline, ``+test=software`` (delete of pending keys)
   * - M2
     - A software flow ID is returned to the counter block's pool by its DELETED or DROPPED notify,
       although the pool never handed it out.
     - minor
     - Software must take its flow IDs from a range that the counter block never hands out, and the
       counter block returns only its own IDs to the pool (integration notes).
     - none in the block; a chip-level rule


After RTL freeze
----------------

Three findings came after the RTL freeze. Run Q1 drove at the ports a corner that run M1 had found
in the frozen RTL; the RTL stays as it is, and the specification now states the order that it
implements. The outline was sized again from the frozen RTL's routed area. A delete that could wait
without bound under a legal load was mended in the RTL (commit d1deb4c).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The stash is full, the notify FIFO holds 8 words with no credit, and the queue holds 8 of 14
       entries, each a move at count 8, with one more key in the filter. A single credit sends a
       word in core cycle 4k+2. The queue's registered choice does not see the freed slot yet, so
       the new insert takes it with the queue over half full, where the half-full rule put the move
       first. Repeated, this fills the queue to 14 entries. Nothing is lost.
     - minor
     - None in the RTL, which is frozen. The specification states the registered choice of entry
       (Priority of the maintenance slot) and derives queue room and the learning rate for it.
     - ``+test=queue_half_full`` (run Q1)
   * - F2
     - The first full pass kept a 262 x 198 um box for ECO room and stood at 48.1% of the base
       L's core (run S2), under the specification's 50%. At a box sized to 50% the frozen netlist
       still stands near 52% of the trimmed core, so the ECO room was not needed.
     - minor
     - The box is 257 x 195 um, sized from run R7's routed area (specification, Area and
       utilization), with the outline's numbers in one file of the flow.
     - floorplan check (utilization of the L) and the sign-off goal on ``die_area_um2``: 49.6%
       of the base L and 51.6% of the trimmed L, goals met (runs S18, S19)
   * - F3
     - The notify FIFO is full and misses of new keys wait in the filter with their IDs. A delete
       took its filter step at edge r-4 only with a notify slot free, and a new insert judged the
       slot at edge r-3, so a slot freed by a word leaving at edge r-4 went to the new insert.
       With credits returning in that phase only, a delete of a stored key, and one of a pending
       key that needs no slot, waited over 1,800 cycles and would wait as long as the misses went
       on.
     - serious
     - The delete takes its filter step at every slot and starts its pass at edge r-3 only with a
       slot free there, ahead of new inserts and moves (specification, Priority of the
       maintenance slot).
     - ``+test=delete_notify``
