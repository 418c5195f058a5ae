# Zaragoza-FLE

Zaragoza-FLE is the flow-table learning engine of one 400 Gb/s pipeline of a switch ASIC. Each
lookup hashes the IPv4 5-tuple four ways and searches a four-way cuckoo table of 2,048 buckets, an
8-entry stash and the recirculation queue, and returns the flow ID of a hit in 7 or 8 cycles. A
miss waits in the 16-entry pending-key filter until the insert engine places it with a free flow ID
from the counter block, moving older entries through the recirculation queue when every candidate
bucket is full. Software inserts, deletes and reads entries over AXI4-Lite. The block is hardened
flat in ASAP7 at 1.2 GHz, with eight fakeram_256x128 SRAMs in an L-shaped outline.

![Base revision after routing (run S18)](doc/layout.png)

The picture is the GDS of the base revision (run S18): the SRAM outlines, the logic cells in grey over
the cell rows, and the signal wiring on M4 (orange), M5 (blue), M6 (red) and M7 (green), with the M9
supply straps as thin lines. Straps below M9 are left out. `make gds` redraws it.

## Release 1.0

Release 1.0 is the commit that carries this README and the run records S18 to S21. Both revisions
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

## Targets and results

Figures come from runs S18 (base) and S19 (trimmed), `make signoff` on commit fc41a4c (RTL
39988d0), unless the source says otherwise. Every row that is not met says so.

| Target (specification) | Limit | Base | Trimmed | Source |
|---|---|---|---|---|
| Core clock | 1.2 GHz, 833 ps, setup at SS with OCV | +9.7 ps at SS (met) | +9.5 ps at SS (met) | runs S18, S19 |
| Hold at SS, TT and FF, both modes | slack >= 0 | +3.5 ps at FF, an SRAM input of tile 3 (met) | +3.4 ps at FF, the same SRAM input (met) | runs S18, S19 |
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
| `make test` | the test of every landing: `signoff` lock, design, bench, coverage and mutants; the flow through placement; `signoff --early` on the placed database; the floorplan and scan check; the scan flush of the placed netlist; the own checks' bad cases, the kept-edge case among them |
| `make bench` | builds the testbench with Verilator and runs the runs of design.json |
| `make model` | the Murphi models of the credit links and the insert pipeline (outside CI) |
| `make place` | synthesis, floorplan, scan, taps, power grid and placement into build/fle/base |
| `make cts`, `grt`, `route`, `eco`, `final`, `gds` | the back-end stages, each from the saved database of the one before |
| `make views` | the hand-off views of the revision that `FLE_BUILD` names (doc/integration.rst) |
| `make trim` | the trimmed revision, an ECO on the base revision's final database, into build/fle/trim |
| `make check-kept-edges` | the pins of the two revisions' final databases compared |
| `make signoff` | both revisions to GDS and views, `signoff run` and the own checks on both, and the kept-edge comparison (outside CI); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make release` | `signoff run --release` on both revisions, after `make signoff` |
| `make check-floorplan` | the placed database against the floorplan and scan targets |
| `make checks` | scan flush through every chain, four-state reset run, SLVT share, clock report |
| `make doc/placement.png` | the placement picture |

The own checks cover what `signoff` does not measure. The clock report gives skew and insertion
delay per clock, the SRAM leads and the port registers at SS and FF; it checks no clock-pin slew,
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
| eco/ | the trimmed revision's ECO stages |
| runs/ | the run table and the records of runs that decided something |

## Open items

- Hold on tile 3's SRAM inputs at FF is 3.5 ps, the block's least (run S18): the RVT clock
  buffers that bring tile 3's lead into the band took about 6 ps of it (run E8).
- The ECO stages stack six scripts (two repair rounds, threshold swaps, the slew split, the port
  and SRAM clock swaps, each routed or timed in sessions of its own) where the next pass from the
  tree should need one: the tree stage's port-register list should take the scan ports, a repair
  with slew fixing should run before the second round's route, the SRAM clock buffers should be
  chosen in the tree stage, and every stage should read its SDC after the parasitics, as the port
  stage does. The threshold-swap stage (eco_vt.tcl) takes every startpoint for a cell, so its
  larger margin for port paths never applied (run E7). route_eco2.tcl repeats code of
  route_eco.tcl.
- DRT-1231 (pins of untouched nets near changed cells without access points): its cause is not
  known; the second round stripped 17,065 nets around its changed cells and routed clean.
- The trimmed revision's repair times on the flow SDC read before the parasitics, like the base
  stages before E7; no path through the east nets came near a miss (worst 84.4 ps setup at SS),
  so it repaired nothing (run X2).
- The own clock report prints each SRAM's lead but does not hold it to the specification's 30 to
  70 ps band; the band was read from it and from the final stage's report by hand (runs E8, S18).
- `make signoff` has not run from an empty build folder since the ECO stages were added; each
  stage was built by make from committed files, in the runs above.
- IR drop with the chip's real supply points (sign-off feeds the grid over all its top straps).
  VDD's worst point (2.94%) is the rail at y 97.47 um near x 45 um, under the level-4 clock buffer
  `clkbuf_4_4__f_clk_regs`; why that rail is weak was not read.
