# Zaragoza-FLE

Zaragoza-FLE is the flow-table learning engine of one 400 Gb/s pipeline of a switch ASIC. Each
lookup hashes the IPv4 5-tuple four ways and searches a four-way cuckoo table of 2,048 buckets, an
8-entry stash and the recirculation queue, and returns the flow ID of a hit in 7 or 8 cycles. A
miss waits in the 16-entry pending-key filter until the insert engine places it with a free flow ID
from the counter block, moving older entries through the recirculation queue when every candidate
bucket is full. Software inserts, deletes and reads entries over AXI4-Lite. The block is hardened
flat in ASAP7 at 1.2 GHz, with eight fakeram_256x128 SRAMs in an L-shaped outline.

![Base revision after routing (run S4)](doc/layout.png)

The picture is the GDS of the base revision (run S4): the SRAM outlines, the logic cells in grey over
the cell rows, and the signal wiring on M4 (orange), M5 (blue), M6 (red) and M7 (green), with the M9
supply straps as thin lines. Straps below M9 are left out. `make gds` redraws it.

## Release 1.0

Release 1.0 has not been cut. The block is **not signed off**: no base database of the frozen
RTL at the new outline has been through the ECO stage yet, and the trimmed revision has not been
judged by `signoff run`.

The RTL is frozen at commit 39988d0 (doc/plan.rst, RTL freeze). This pass took it through the
257 x 195 um outline (run P9), a tree that clocks every port register from a leaf buffer of its
own (C6), global route (R8) and detailed route (R9). The ECO stage repaired setup to +0.03 ps and
hold to +5.1 ps on its own extraction, but its detailed route stopped on a pin without an access
point and, run again in the same session, did not converge (run E3). Run S4 is the sign-off
command and the own checks on R9's routed database with fill, taken outside the flow, so that
every check of the new outline and the new tree was read once. Its setup, hold and slew figures are
those before the ECO stage. runs/S4_signoff.rst has the report.

The trimmed revision is an ECO script in eco/ (`make trim`), with its own sign-off configuration
and the kept-edge comparison. It was tried on the first pass's routed database and on S4's.

## Targets and results

Figures come from run S4 (R9's routed database of the frozen RTL 39988d0, flow of commit 9893f2e,
before the ECO stage) unless the source says otherwise. Every row that is not met says so.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.2 GHz, 833 ps, setup at SS with OCV | -69.2 ps at SS func, 187 endpoints (not met); the ECO stage reached +0.03 ps on its own extraction but did not finish | runs S4, E3 |
| Hold at SS, TT and FF, both modes | slack >= 0 | -5.0 ps func FF, -78.4 ps shift SS from `rst_n` (not met, before the ECO stage) | run S4 |
| Port registers near their clock's mean | 41.7 ps in sign-off, 30 ps in the plan | sign-off: `clk` 59.7 ps at SS, 3 of 204 over (not met); own report: `clk` 16.8 ps, `axi_clk` 29.1 ps (met) | run S4 |
| Clock-pin slew | 60 ps at TT | 76.6 ps on 49 pins of tile 1's access word (not met) | run S4 |
| Data slew and capacitance | Liberty and SDC (320 ps) | 15 pins over, worst 341.9 ps (not met, before the ECO stage) | run S4 |
| SRAM clock lead | 30 to 70 ps at SS (specification, Clock trees) | 33.8 to 68.9 ps at SS, 11.5 to 44.2 ps at FF | run S4, own clock report |
| Port budgets (`req` 300, `res` 350, `fid`/`ntf` 400, `s_axi` 750 ps) | as stated | sdc, constrained and exceptions pass | run S4 |
| Lookup latency | at most 8 cycles | 8 (7 in phase) | bench, run S4 |
| Lookup interval | 2 cycles | 2 | bench, run S4 |
| Learning, depth 14 | 16 cycles a flow to 85% | 5.79 | bench, run S2 |
| `RECIRC_DEPTH` | 8 to 14 | 14 | runs P1 to P3 |
| Queue half-full rule | moves first over half full, as the specification now states it | `+test=queue_half_full` passes; mutant 97 caught | run Q1 |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.2% of branches | run Q1, CI |
| Placed cells | about 38,000 placed and 40,600 routed at `RECIRC_DEPTH` 14 (first estimate about 50,000) | 37,514 placed, 41,949 routed | runs P9, R9 |
| Outline, base | die box 49,300 to 50,300 um2 | 257 x 195 um, 50,115 um2 | run P9 |
| Utilization, base | 50% of the L's core | 50.2% (not met) | run S4, floorplan check |
| Utilization, trimmed | at most 54% | not built (not met) | run X1 |
| SLVT share | at most 28% | passes the own check | run S4, `make checks` |
| Static IR drop | 3% per rail at 6 mW an SRAM | 2.92% on VDD, 0.84% on VSS | run S4 |
| DRC and LVS | clean | lvs clean (metal traced to the pins; the kit has no LVS deck); one routing marker at the notch (not met); drc see runs/S4_signoff.rst | runs S4, R9 |
| Scan | full scan, eight chains within 5% | 8 chains flushed clean on the routed netlist | run S4, `make checks` |
| Hand-off views, base | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode | `make views` tried on the first pass's database; not written for this pass (not met) | run V1 |
| Hand-off views, trimmed | as above | not built (not met) | open |
| Kept edges | south, north pins identical; east pins moved by the strip | `make check-kept-edges` passed on the first pass's trial pair; its bad case fails in CI | issue trial, CI |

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

- Setup and hold need the ECO stage to finish: its detailed route stops on `u_filter.g_key[4].stored_key[37]/D` (DRT-1231), and a retry in the same session does not converge (runs E3, X1). Next: write the database before routing and route, and retry, in a session of its own; clear the placement around that pin.
- Sign-off's clocks check: three `u_lookup.filter_key` registers on port paths have no leaf buffer (the flow's port-register list is narrower than sign-off's), and tile 1's access word sees 76.6 ps of clock-pin slew (run S4).
- One routing marker against the notch obstruction, whose edge at y 97.5 lies off the track grid (run R9).
- Utilization 50.2% of the L's core against 50% (run S4).
- VDD's static drop rose to 2.92% (VSS 0.84%); cause not yet read.
- The trimmed revision has no final database; its reroute stops on the same pin (run X1). No hand-off views of this pass, no `signoff run --release`, so no release 1.0.
- IR drop with the chip's real supply points (sign-off feeds the grid over all its top straps).
