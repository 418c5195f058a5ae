# Zaragoza-FLE

Zaragoza-FLE is the flow-table learning engine of one 400 Gb/s pipeline of a switch ASIC. Each
lookup hashes the IPv4 5-tuple four ways and searches a four-way cuckoo table of 2,048 buckets, an
8-entry stash and the recirculation queue, and returns the flow ID of a hit in 7 or 8 cycles. A
miss waits in the 16-entry pending-key filter until the insert engine places it with a free flow ID
from the counter block, moving older entries through the recirculation queue when every candidate
bucket is full. Software inserts, deletes and reads entries over AXI4-Lite. The block is hardened
flat in ASAP7 at 1.2 GHz, with eight fakeram_256x128 SRAMs in an L-shaped outline.

![Base revision on main after routing (run S24)](doc/layout.png)

The picture is the GDS of main's base revision (run S24, commit dbf8da5): the SRAM outlines, the logic cells in grey over
the cell rows, and the signal wiring on M4 (orange), M5 (blue), M6 (red) and M7 (green), with the M9
supply straps as thin lines. Straps below M9 are left out. `make gds` redraws it.

## Releases

| Release | Commit | Runs | State |
|---|---|---|---|
| 1.0 | 6892fd6 | S18 to S21 (sign-off), V2 (views) | signed off on both revisions; the base revision is at top-level integration |
| 1.1 | not released | G1, C7, C8, R10 to R13, E9 | the back-end chain rebuilt from the clock tree; deferred while defects are mended |

Release 1.0 stays buildable from its commit: `git checkout 6892fd6` and `make signoff` in an empty
build folder rebuild both revisions (the ECO stages of that chain take about 7 hours).
Its ECO rounds run there from flow/scripts; eco/release_1.0/ keeps copies of them on main, outside
the build and CI, which run only at that commit.

## Main since release 1.0

Main's RTL carries the change of the design review's row F3 (commit d1deb4c), which no release
holds yet. The specification and the interface state what the engine does where they differed or
were silent, and the SRAM figures that rest on its typical view are marked as estimates (SRAM
timing in doc/integration.rst).

Main's layout of both revisions comes from `make signoff` on commit dbf8da5, whose tree stage
moves every clock buffer that drives registers to its sinks' centroid when it stands over 20 um
from it (runs C10 to S25, runs/S24_tree_leaves.rst). `signoff run` gives SIGNOFF PASS on `fle`
(run S24) and on `fle_trim` (run S25), with signoff/pending empty; the own checks and the
kept-edge comparison pass on both, and the base revision keeps release 1.0's pins and SRAMs
(`make check-base-table`: 0 of 349 entries differ). The hand-off views of both revisions are
written (run V3); release 1.0's views stand at the chip until a release carries main. The run
began at the tree stage on run P10's placement, whose inputs are unchanged, and reached the base
GDS in 4 h 58 min; both sign-off runs of record ran again on its build from the checkout once the
four rows of the old miss had left signoff/pending.

| Figure | Release 1.0 (S18) | Main (S24) |
|---|---|---|
| Setup at SS | +9.7 ps | +7.6 ps, a register path |
| Hold at FF | +3.5 ps, an SRAM input (estimate) | +6.1 ps, an SRAM input of tile 3 (estimate) |
| Clock-pin slew at TT | 48.1 ps (met) | 55.0 ps (limit 60, met) |
| `clk` port registers from the mean, SS | 29.9 ps | 26.5 ps (limit 41.7) |
| IR drop | 2.94% VDD, 0.84% VSS | 1.03% VDD, 1.01% VSS |
| Power at TT | 98.65 mW | 98.73 mW |
| Cell area | 7,219.3 um2 | 7,075.6 um2 |
| SLVT share | 9.3% | 8.8% |
| Utilization of the L | 49.6% | 49.2% |
| SRAM read setup at SS (estimate) | +62.0 ps (E8) | +9.1 ps, tile 1 bank 0 |
| DRC, LVS, routing | pass | pass |
| Trimmed revision | SIGNOFF PASS (S19) | SIGNOFF PASS (S25); setup +7.6 ps, hold +6.1 ps, clock-pin slew 55.0 ps, 51.2% of the L, kept edges pass |

## Release 1.0

Release 1.0 is commit 6892fd6, which carries the run records S18 to S21. Both revisions
are signed off: `signoff run` gives SIGNOFF PASS on `fle` (base) and on `fle_trim` (trimmed) in
one `make signoff` (runs S18 and S19), and `signoff run --release` passes on both (runs S20 and
S21). The own checks and the kept-edge comparison pass on both final databases, and `make views`
wrote the hand-off views of both (run V2, doc/integration.rst). Every target of the table below
is met.

The RTL is frozen at commit 39988d0 (doc/plan.rst, RTL freeze). The base revision went through
the 257 x 195 um outline (run P9), the clock tree (C6), global route (R8) and detailed route
(R9), then the ECO stages on the routed database: two repair rounds (E4, E5), threshold swaps
and a second buffer on the nets over the slew limit (E5, E6), and threshold swaps on the port
paths timed as sign-off times them and on the SRAMs' clock buffers (E7, E8). The trimmed revision
is an ECO on the base revision's final database (`make trim`, run X2): the strip is cut, the 68
east pins move 15.42 um west and their nets are routed again; no path came near a miss, so no
cell was resized.

`make gds` and then `make signoff` ran on a build folder whose stages were current by their
inputs' content, so they rebuilt only what had changed: the port stage onwards and the trimmed
revision. The stages from synthesis to the slew split were built by make from committed files in
the runs named above, each from the stage before it, and have not been rebuilt in one pass from an
empty folder. What stays open is listed under Open items.

## Release 1.1, deferred

Release 1.1 rebuilds the back-end chain from the clock tree so that each of release 1.0's ECO fixes
sits in the stage where its cause is, for the trimmed revision's floorplan drop. It was planned on
RTL 39988d0, with the outline, pins, SRAM placement and the trimmed revision's ECO as they are, and
is deferred while defects are mended. What has landed:

| Part | State |
|---|---|
| Release 1.0's pins and SRAMs | written to doc/base_1.0.csv by `make base-table` from release 1.0's placed base database (no later stage of 1.0 moves them); `make signoff` compares the final base with it; its bad case runs in `make test` |
| Tree stage | takes the scan chains' first and last registers as port registers, moves every clock buffer that drives registers to its sinks' centroid when it stands over 20 um from it or a register sees over 50 ps at SS, picks each SRAM clock buffer's net and threshold for a 30 to 70 ps lead by both measures (runs C7, C8, C10) |
| Global route | balances the port leaf buffers, chooses the SRAM buffers' thresholds again on routed wires, repairs slew and capacitance with the timing at the plan's margins, hold with buffers and delay cells off the setup paths (runs R10 to R12) |
| ECO | one stage on the routed wires' extraction: the flow SDC read after the SPEF, sizing, threshold swaps and hold repair, one detailed route, threshold swaps on its own extraction; release 1.0's route_eco, route_eco2, eco_vt, eco_split and eco_port are out of the flow, kept in eco/release_1.0/ (runs E9, S22) |
| DRT-1231 | the ECO route strips kept nets whose wire ends on a pin away from its access points before routing, in place of release 1.0's strip-and-retry loop; on the 1.1 chain's routed block it found six such nets, `u_engine.decide_word[118]` SI among them, the pin on which release 1.0's ECO route stopped, and the ECO route then finished in one session (run E9) |
| VDD rail | mended in pdn.tcl (run G1): 25.6 to 3.1 mV on that rail in OpenROAD's analysis of the tree database; sign-off reads 1.03% on VDD and 1.01% on VSS on main's layout (run S24) |
| Own clock report | fails when an SRAM's lead at SS leaves 30 to 70 ps by either measure; its bad case runs in `make test` |
| Trimmed revision | its repair reads the flow SDC after the parasitics |

What stays open for 1.1 is listed under Open items. The targets table below gives release 1.0's
figures, the figures of the release at the chip. Main's layout is compared with them above.

## Targets and results

Figures come from runs S18 (base) and S19 (trimmed), `make signoff` on commit fc41a4c (RTL
39988d0), unless the source says otherwise. Every row that is not met says so. Figures that rest
on the SRAM's typical view are estimates: the kit's `fakeram_256x128` has one typical view, which
we time at SS and FF with its delays derated by 10%, the allowance of the specification's timing
budget for the missing corner views, which rests on no corner data (the kit's own cells spread
x1.41 at SS and x0.76 at FF). They are the SRAM read and input setup at SS and the SRAM input
hold at FF. doc/integration.rst (SRAM timing) gives the SRAM timing that the block was closed
against and the margin left on each figure.

| Target (specification) | Limit | Base | Trimmed | Source |
|---|---|---|---|---|
| Core clock | 1.2 GHz, 833 ps, setup at SS with OCV | +9.7 ps at SS, a register path (met) | +9.5 ps at SS (met) | runs S18, S19 |
| Hold at SS, TT and FF, both modes | slack >= 0 | +3.5 ps at FF, an SRAM input of tile 3 (met, an estimate) | +3.4 ps at FF, the same SRAM input (met, an estimate) | runs S18, S19 |
| SRAM read and input timing (estimates) | setup at SS and hold at FF on the SRAM's typical view, delays derated 10% | read setup +62.0 ps and input setup +126.8 ps at SS, input hold +3.5 ps at FF (met on the typical view; estimates) | input hold +3.4 ps at FF (met on the typical view; an estimate) | run E8, runs S18, S19, doc/integration.rst |
| Port registers near their clock's mean | 41.7 ps in sign-off, 30 ps in the plan | sign-off: `clk` 29.9 ps at SS, 24.2 at TT, 20.9 at FF, 0 of 204 over; own report: `clk` 14.0 ps, `axi_clk` 29.6 ps at SS (met) | sign-off: `clk` 29.9 ps at SS, 24.3 at TT, 20.9 at FF, 0 of 204 over; own report: `clk` 13.8 ps, `axi_clk` 29.6 ps at SS (met) | runs S18, S19, own clock report |
| Clock-pin slew | 60 ps at TT | 48.1 ps (met) | 48.1 ps (met) | runs S18, S19 |
| Data slew and capacitance | Liberty and SDC (320 ps) | met | met | runs S18, S19 |
| SRAM clock lead | 30 to 70 ps at SS (specification, Clock trees), late and midway arrivals | 41.0 to 63.2 ps late (own clock report), 35.2 to 56.4 ps midway (final stage's report) (met) | 41.0 to 63.2 ps late, 35.2 to 56.4 ps midway (met) | runs E8, S18, S19 |
| Port budgets (`req` 300, `res` 350, `fid`/`ntf` 400, `s_axi` 750 ps) | as stated | met (sdc, constrained, exceptions and slack pass) | met | runs S18, S19 |
| Lookup latency | at most 8 cycles | 8 (7 in phase) | same netlist | bench, runs S18, S19 |
| Lookup interval | 2 cycles | 2 | same netlist | bench, runs S18, S19 |
| Learning, depth 14 | 16 cycles a flow to 85% | 5.79 | same netlist | bench, runs S18, S19 |
| `RECIRC_DEPTH` | 8 to 14 | 14 | 14 | runs P1 to P3 |
| Queue half-full rule | moves first over half full, as the specification now states it | `+test=queue_half_full` passes; mutant 97 caught | same netlist | run Q1 |
| Coverage | 90% of lines and branches | passes | passes | runs S18, S19 |
| Placed cells | about 38,000 placed and 40,600 routed at `RECIRC_DEPTH` 14 (first estimate about 50,000) | 37,514 placed, 42,069 routed | 42,069 | runs P9, S14, S15 |
| Outline | die box 49,300 to 50,300 um2 (base); the trimmed box's goal 47,000 to 47,200 um2 | 257 x 195 um, 50,115 um2 (met) | 241.58 x 195 um, 47,108 um2 (met) | runs S18, S19 |
| Utilization | 50% (base), at most 54% (trimmed); cells, taps and SRAMs over the L | 49.6% of the L (50.2% of the core) | 51.6% of the L (52.3% of the core) | floorplan check in `make signoff` |
| SLVT share | at most 28% | 9.3% | 9.3% | own check in `make signoff` |
| Static IR drop | 3% per rail at 6 mW an SRAM | 2.94% on VDD, 0.84% on VSS | 2.94% on VDD, 0.84% on VSS (the same grid, strip straps cut) | runs S18, S19 |
| DRC, LVS and routing | clean | pass (the kit has no LVS deck: metal traced to the pins) | pass | runs S18, S19 |
| Scan | full scan, eight chains within 5% | 8 chains of 1,160 and 1,161 flops flushed clean on the final netlist | the same | own scan flush in `make signoff` |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode | written (build/handoff/base) | written (build/handoff/trim) | run V2 |
| Kept edges | south, north pins identical; east pins moved by the strip | 143 south, 106 north and 22 west pins identical, 68 east pins moved 15.42 um west in order, same layer and y (met) | | `make check-kept-edges` in run S19's `make signoff` |
| Frozen netlist, SRAMs and kept pins | `[frozen]` in the trimmed configuration | | logic, placement, pins and pin order: 0 changes outside the 68 east pins (met) | run S19 |

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command; only its SIGNOFF PASS
signs the block off), OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and ImageMagick's `convert`, and
`rumur` (Debian package) for the protocol models.

| Command | What it does |
|---|---|
| `make test` | the test of every landing: `signoff` lock, design, bench, coverage and mutants; the flow through placement; `signoff --early` on the placed database; the floorplan and scan check; release 1.0's pins and SRAMs on the placed database; the scan flush of the placed netlist; the own checks' bad cases, the kept-edge and base-table cases among them; the tree stage and the clock report's bad case on it |
| `make bench` | builds the testbench with Verilator and runs the runs of design.json |
| `make model` | the Murphi models of the credit links and the insert pipeline (outside CI) |
| `make place` | synthesis, floorplan, scan, taps, power grid and placement into build/fle/base |
| `make cts`, `grt`, `route`, `eco`, `final`, `gds` | the back-end stages, each from the saved database of the one before; `eco` is the one ECO stage on the routed database |
| `make views` | the hand-off views of the revision that `FLE_BUILD` names (doc/integration.rst) |
| `make trim` | the trimmed revision, an ECO on the base revision's final database, into build/fle/trim |
| `make check-kept-edges` | the pins of the two revisions' final databases compared |
| `make check-base-table` | the base revision's pins and SRAMs against release 1.0's table, doc/base_1.0.csv (`make base-table BASE_TABLE_SOURCE=DB` writes it) |
| `make signoff` | both revisions to GDS and views, `signoff run` and the own checks on both, and the kept-edge comparison (outside CI); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make release` | `signoff run --release` on both revisions, after `make signoff` |
| `make sram-margins`, `make view-arcs` | the least slack by SRAM at SS and FF on sign-off's extraction of the base revision, and the hand-off Liberty views' arcs, for doc/integration.rst (after `make signoff`) |
| `make check-floorplan` | the placed database against the floorplan and scan targets |
| `make checks` | scan flush through every chain, four-state reset run, SLVT share, clock report |
| `make doc/placement.png` | the placement picture |

The own checks cover what `signoff` does not measure. The clock report gives skew and insertion
delay per clock, the SRAM leads and the port registers at SS and FF, and fails when an SRAM's lead
at SS leaves 30 to 70 ps by either measure (late or midway arrivals); it checks no clock-pin slew,
because the SDC sets no clock-path transition limit (sign-off's clocks check holds clock pins to
60 ps at TT). The floorplan check gives the utilization of the L outline.

`.ci/run` installs what it uses and runs `make test`. Each flow stage writes its database under
build/ and is rebuilt only when the content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/fle_h3_pkg.sv is written by scripts/gen_h3.py |
| sim/ | our own simulation models of the SRAM macro and the clock gate cell |
| tb/ | the self-checking testbench and its reference model |
| model/ | Murphi models of the credit links and the insert pipeline |
| constraints/ | SDC for the `func` and `shift` modes and for the flow |
| flow/ | synthesis settings and the Tcl stages from floorplan on |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| scripts/ | the project's own checks and small generators |
| tests/ | benches and bad cases of the own checks |
| doc/ | specification, interface, design review, models and integration notes |
| eco/ | the trimmed revision's ECO stages; eco/release_1.0/ keeps release 1.0's ECO rounds on the routed database (route_eco, route_eco2, eco_vt, eco_split, eco_port), which run at commit 6892fd6, whose flow/backend.mk calls them from flow/scripts; main's build and CI call none of them |
| runs/ | the run table and the records of runs that decided something |

## Open items

Main:

- The port leaf balancing at global route swung one buffer (`port_leaf_16`) between two nets,
  34.8 and 38.6 ps from the clock's mean, for all its 60 rounds and kept the last (run R16). The
  `clk` port registers left global route 38.8 ps from the mean at SS (plan 30, sign-off 41.7) and
  stood at 26.5 ps at sign-off (run S24). The balancing keeps no record of the nets it tried; it
  has not been changed.
- Clock-pin slew at TT is 55.0 ps on a filter key leaf (limit 60, run S24), 5 ps inside the
  limit; the leaf's buffer stands 8 um from its 15 registers, so the tree stage's move does not
  apply to it.
- Verilator 5.046 was seen to drop the first of two writes to one bench variable in a task when a
  loop with waits stands between them. `+test=delete_notify` sets such variables through small
  tasks of their own; the other runs use the same pattern in places and have not been audited
  for it.
- Release 1.0's views stand at the chip; main's netlist and views (run V3) reach it only with a
  release.
- The SRAM read setup at SS on main's layout is +9.1 ps on tile 1 bank 0, an estimate on the
  SRAM's typical view derated 10% (release 1.0: +62.0 ps; run S22: +12.5 ps). A real SRAM must
  then have a clock to output of at most 248.9 ps at SS (doc/integration.rst, SRAM timing).

Release 1.1:

- The 1.1 chain has run whole on main's RTL only (runs P10 to S23, and from the tree stage in
  runs C10 to S25), not on RTL 39988d0. On RTL 39988d0 global route left the request key's port
  registers up to 58 ps from the clock's mean at SS (run R12, plan 30 ps, sign-off 41.7 ps); on
  main's RTL they stood at 31.5 and 38.8 ps after global route and 30.5 and 26.5 ps at sign-off
  (runs R14, S22, R16, S24). The swing of one port leaf buffer (Main, above) was seen on C8's
  database and again in run R16.
- Hand-off views of a 1.1 release are not written; the views of release 1.0 (run V2) stand.

Release 1.0, still true of its commit:

- Hold on tile 3's SRAM inputs at FF is 3.5 ps, the block's least (run S18): the RVT clock
  buffers that bring tile 3's lead into the band took about 6 ps of it (run E8).
- The ECO stages stack six scripts, and the route of 5_2_eco passed on the last of its three
  allowed attempts in a rebuild from an empty folder (DRT-1231 twice).
- IR drop with the chip's real supply points (sign-off feeds the grid over all its top straps).
  VDD's worst point (2.94%) lay on the rail at y 97.47 um, which had no via stacks over 22 um at the
  west end and 43 um between the channels (run G1).
