Run E7: threshold swaps on port paths as sign-off times them, and sign-off run S10
==================================================================================

Run S9 failed slack alone: three paths from ``req_valid`` into ``u_lookup.request_key`` at -0.5 ps
at SS. Two causes, both in the stages' timing set-up, not in the layout:

- Each ECO stage reads the flow SDC before the parasitics. The SDC picks the budget reference (the
  register nearest the mean clock arrival) when it is read, so the stages' reference came from
  unwired clock nets. Sign-off reads its SDC after the SPEF.
- The threshold-swap stage meant to give paths from input ports a 25 ps margin, but took every
  startpoint for a cell (``get_cells -of_objects`` of a port gives the top cell), so these paths
  had only the 10 ps register margin. eco_vt.tcl is left as it is, since a change there reroutes
  the split stage; the fault is listed in the README.

Stage
-----

A new stage (eco_port.tcl, ``5_6_port``) after the slew split, on that stage's own extraction
(``5_5_split.spef``): the functional SDC is read after the SPEF with SS and FF loaded, and on each
path from an input port under 8 ps at SS the slowest cell that is not SLVT yet is swapped for its
SLVT twin, hold buffers, clock gates and latches apart; a swap that takes hold at SS or FF below
where it stood is taken back. No wire changes, so nothing is routed again.

With both corners loaded the stage's reference is ``u_fid_rx.port_id[16]/CLK``; sign-off, one corner
at a time, takes ``u_filter.g_key[3].stored_key[76]/CLK`` at SS. The stage read the worst
``req_valid`` path at +2.1 ps where S9 read -0.5 ps, so the margin is 8 ps::

    clk mean arrival at SS: 338.2 ps
    hold before the swaps: 7.0 ps
      _44627_ to AND2x2_ASAP7_75t_SL
    round 0: 52 port paths under 8 ps, worst setup 9.7 ps
    1 cells swapped to SLVT
    hold after the swaps: 7.0 ps

Sign-off reading (S10)
----------------------

``signoff run signoff/fle.toml --record`` on the final database of this stage (flow commit
076aea3):

=============  =======  ==================================================================
Check          Verdict  Figure
=============  =======  ==================================================================
slack          FAIL     only because the pending row ``fle:slack`` still stood: nothing
                        failed under it; setup +9.7 ps at SS func (a register path, the
                        ``req_valid`` paths above it), hold +7.0 ps at FF
every other    PASS     27 checks, as in S9; clocks, electrical, routing, ir, drc, lvs, rtl,
                        equiv, gatesim, mutants and goals among them
=============  =======  ==================================================================

The row was removed with this stage. The runs of record are S18 to S21 (runs/X2_trim_release.rst).
