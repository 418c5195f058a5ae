# Zaragoza-FLE

Zaragoza-FLE is the flow-table learning engine of one 400 Gb/s pipeline of a switch ASIC. Each
lookup hashes the IPv4 5-tuple four ways and searches a four-way cuckoo table of 2,048 buckets, an
8-entry stash and the recirculation queue, and returns the flow ID of a hit in 7 or 8 cycles. A
miss waits in the 16-entry pending-key filter until the insert engine places it with a free flow ID
from the counter block, moving older entries through the recirculation queue when every candidate
bucket is full. Software inserts, deletes and reads entries over AXI4-Lite. The block is hardened
flat in ASAP7 at 1.2 GHz, with eight fakeram_256x128 SRAMs in an L-shaped outline.

![Routed base revision, M3 to M7 (run S2)](doc/layout.png)

The picture is the GDS of the base revision after the ECO stage (run S2), with M3 to M7 drawn:
the M5 (blue), M6 (red) and M7 (green) straps over the whole L, and the signal wiring, densest over
the lookup, filter and insert logic in the corner quarter and the channels of the four way tiles.
The SRAMs have no layout in the kit and show only their pins. `make gds` redraws it.

## Status

The base revision goes from a clean checkout to GDS, the hand-off views and a whole `signoff` run
with one `make signoff`. After the ECO stage (runs E2 and S2, flow of commit 0614f82, RTL f5ed1f6)
the block fails sign-off on 11.1 ps of setup in 8 endpoints and on its `clk` port-register spread
and clock-pin slew; drc, lvs, routing, ir, power, gate-level simulation and the logic checks pass.
The block is **not signed off**: the last whole run (S3) ends SIGNOFF OPEN, with 25 checks passed
and slack, clocks and rtl open on their rows of signoff/pending, each with its figure. The misses
are also in the table below, and runs/S2_signoff.rst has both reports.

The RTL is frozen at commit 39988d0 (doc/plan.rst, RTL freeze). That commit is the one change that
the first full pass called for, made after runs S1 to S3: the notify FIFO keeps only the 22 bits
of a notify word that carry information, which the sign-off rtl check asked for. Run T1 took it
through global route, and the rtl check passes on its netlist. Its own detailed route and whole
sign-off run are the next pass.

## Targets and results

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.2 GHz, 833 ps | setup -11.1 ps at SS func, 8 endpoints, TNS -25.1 ps; TT and FF met (not met) | run S2 |
| AXI clock | 600 MHz from `clk` | timed with the core clock; the two trees' means within 0.1 ps at SS | run S2 |
| Hold at SS, TT and FF, both modes | slack >= 0 | +6.8 ps worst (func FF) | run S2 |
| Port registers near their clock's mean | 5% of the period (41.7 ps) in sign-off, 30 ps in the plan | `clk` 51.3 ps at SS, 18 of 202 over (not met); `axi_clk` 27.7 ps | run S2 |
| Clock-pin slew | 60 ps at TT | 113.3 ps on 30 `u_lookup` port registers (not met) | run S2 |
| Data slew and capacitance | Liberty and SDC (320 ps) | met | run S2 |
| Port budgets (`req` 300, `res` 350, `fid`/`ntf` 400, `s_axi` 750 ps) | as stated | sdc, constrained and exceptions pass | run S2 |
| Lookup latency | at most 8 cycles | 8 (7 in phase) | bench, run S2 |
| Lookup interval | 2 cycles | 2 | bench, run S2 |
| Learning, depth 14 | 16 cycles a flow to 85% | 5.79 | bench, run S2 |
| `RECIRC_DEPTH` | 8 to 14 | 14 | runs P1 to P3 |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.2% of branches | run S2, CI |
| Placed cells | about 38,000 placed and 40,600 routed at `RECIRC_DEPTH` 14 (first estimate about 50,000) | 37,773 placed, 40,576 after the ECO stage | runs P7, S2 |
| SRAMs | eight 256 x 128 | eight fakeram_256x128, 11,236 um2 | run S2 |
| SLVT share | at most 28% | 9.1% | run S2, `make checks` |
| Utilization, base | 50% of the L's core | 48.1% | run S2, floorplan check |
| Utilization, trimmed | 54% | not built | open |
| Static IR drop | 3% per rail at 6 mW an SRAM | 0.96% on VDD, 0.93% on VSS at the workload's 98.6 mW | run S2 |
| DRC and LVS | clean | drc 0 in the 108 of 540 windows that the deck ran on; lvs clean, with metal traced to the pins (the kit has no LVS deck) | run S2 |
| Scan | full scan, eight chains within 5% | 9,287 flops in 8 chains of 1,160 or 1,161, 245 lockup latches, flushed clean on the final netlist | run S2, `make checks` |
| Hand-off views, base | GDS, LEF, Liberty, netlist, SPEF, SDC | written by `make views`; not signed off | run S2 |
| Hand-off views, trimmed | as above | not built | open |

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command; only its SIGNOFF PASS
signs the block off), OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and ImageMagick's `convert`, and
`rumur` (Debian package) for the protocol models.

| Command | What it does |
|---|---|
| `make test` | the test of every landing: `signoff` lock, design, bench, coverage and mutants; the flow through placement; `signoff --early` on the placed database; the floorplan and scan check; the scan flush of the placed netlist; the own checks' bad cases |
| `make bench` | builds the testbench with Verilator and runs the runs of design.json |
| `make model` | the Murphi models of the credit links and the insert pipeline (outside CI) |
| `make place` | synthesis, floorplan, scan, taps, power grid and placement into build/fle/base |
| `make cts`, `grt`, `route`, `eco`, `final`, `gds`, `views` | the back-end stages, each from the saved database of the one before |
| `make signoff` | the flow to GDS and the hand-off views, then `signoff run` and the project's own checks on the final layout (outside CI); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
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
| runs/ | the run table and the records of runs that decided something |

## Open items

- Setup of the engine's pass-word select (-11.1 ps, 8 endpoints) and the `clk` port-register spread and clock-pin slew, which come from the tree: the next pass runs the tree again on the frozen RTL (runs/S2_signoff.rst).
- Four SRAMs lead their tiles by 27.6 to 37.8 ps instead of 50 ps (signoff/pending).
- The queue's registered pick can let a new insert start with the queue over half full in one corner that no run reaches (runs/M1_mutant_survivors.rst); the bench has no test that reaches it.
- The trimmed revision (the strip returned as an ECO) and its hand-off views.
- IR drop with the chip's real supply points (sign-off feeds the grid over all its top straps).
