run,rtl_commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,placed_cells,utilization_pct,note
P1,3bc2e75,placement,-4.1,-7.7,35.6,,,6368.5,37319,50.6,first synthesis at RECIRC_DEPTH 12; 250 x 190 outline
P2,26a0c40,placement,-10.6,-245.1,37.8,,,6359.6,37212,50.6,denser power grid; worst paths in the filter
P3,c5a2144,placement,-1.9,-12.2,35.2,,,6549.6,38142,51.1,RECIRC_DEPTH 14 taken
C1,c5a2144,clock tree,-160,-25088,,,,,,,trial tree on P3; filter key clock gates late; repair not converging; stopped
P4,uncommitted,placement,-79.0,-104575,36.4,,,6936.6,41591,52.2,filter keys on plain enables; rejected
P5,uncommitted,placement,-19.7,-1847,34.7,,,6622.2,38142,51.3,arrival writes the first free entry; gated again
P6,f5ed1f6,placement,-24.5,-910.4,32.7,,,6582.6,37948,51.2,filter key chosen a cycle ahead; engine start path worst
P7,f7dfe39,placement,-16.9,-439.6,36.1,,,6573.4,37773,46.8,outline resized to 262 x 198 from P6's area
C2,f7dfe39,clock tree,-8.6,-21.0,-11.1,,,7044.6,40408,48.1,tree rebuilt after port-register moves; clk port registers 80 ps from mean
R1,f7dfe39,global route,-96.8,-14977,-9.1,0,,7087.9,40829,48.2,after repair and full reroute; detailed route stopped
C3,47db389,clock tree,-11.2,-21.6,-6.0,,,7032.4,40241,48.0,22 clock repeaters on long wires; scan_en bound to the scan period; clk port registers 45 ps from mean
R2,47db389,global route,-59.2,-3979.3,-0.9,0,,7075.5,40642,48.1,after repair; worst engine pass_word and tile compare; detailed route started at the 8% gate
R3,47db389,detailed route,,,,0,2058,7075.5,40642,48.1,stopped by the session's end in its fifth pass; markers 33801 > 11181 > 9541 > 2058
L1,47db389,logic checks,,,,,,,,,sign-off logic checks on R2's netlist; bench counter block reset and constant outputs fixed; rtl differs on notify bits [21:20]
R4,47db389,detailed route,,,,0,1,7075.5,40642,48.1,stopped in pass 37 to land; 1 marker left beside the filter's clock-gate root buffers
M1,f5ed1f6,mutants,,,,,,,,,four survivors of the bench at 146434d shown equivalent; bench unchanged
C4,f5ed1f6,clock tree,-11.1,-21.6,-6.0,,,7032.2,40239,48.0,flow de90ff0: M5/M6 straps at 3.6/5.4 um; filter and queue clock gates spread; 56 short clock nets without the wide rule
R5,f5ed1f6,global route,-37.1,-2233.4,-14.2,0,,7065.8,40554,48.1,flow de90ff0: after repair; usage 20.4%; clk port registers 68.0 ps from mean
R6,f5ed1f6,detailed route,,,,0,0,7065.8,40554,48.1,flow de90ff0: clean in pass 11 after 1 h 31 min at 12 threads; markers 25138 > 6862 > 5576 > 400 > 95
S1,f5ed1f6,sign-off,-66.0,-7389.0,-61.3,0,0,7065.8,40554,48.1,flow de90ff0: whole run FAIL; slack clocks electrical fail; rtl open; drc lvs ir routing pass; hold -61.3 ps is shift-mode reset; func hold -16.5 ps
E1,f5ed1f6,ECO,,,,,,7069.3,40576,48.1,flow b2d3a70: extraction in the repair session broke the routed wires; 2.4 million markers in the first pass; DRT-0206; no database
E2,f5ed1f6,ECO,-11.1,-25.1,0.0,0,0,7069.3,40576,48.1,flow 0614f82: extraction in its own session; 507 nets rerouted clean in 51 min; stage's own extraction
S2,f5ed1f6,sign-off,-11.1,-25.1,6.8,0,0,7069.3,40576,48.1,flow 0614f82: whole run FAIL; gatesim slack clocks fail; rtl open; electrical and hold met
S3,f5ed1f6,sign-off,-11.1,-25.1,6.8,0,0,7069.3,40576,48.1,flow 0614f82 and bench de02e4e: whole run OPEN; 25 pass; slack clocks rtl open on their pending rows; gatesim 18 of 18
P8,39988d0,placement,-1.5,-3.6,34.8,,,6447.4,37352,46.5,run T1: notify FIFO change; flow de90ff0
C5,39988d0,clock tree,-34.9,-199.6,-4.3,,,6925.6,39911,47.7,run T1
R7,39988d0,global route,-35.8,-452.3,-9.8,0,,6967.9,40318,47.9,run T1: clk port registers 26.0 ps from mean; detailed route stopped in its first pass
L2,39988d0,logic checks,,,,,,,,,run T1: size equiv structure pass on P8's netlist; rtl fails only on the pending row it no longer needs
Q1,39988d0,bench,,,,,,,,,+test=queue_half_full: new insert ahead of a move at count 8 when the freed notify word leaves in core cycle 4k+2; queue fills to 14 with nothing lost; order now in the specification; mutant 97 caught
P9,39988d0,placement,-0.3,-0.3,34.0,,,6543.7,37514,48.4,flow 0aa3f9b: outline 257 x 195 um from R7's routed area
C6,39988d0,clock tree,-63.4,-1693.7,0.0,,,7133.8,41189,50.0,flow 4592a6c: 48 port leaf buffers; clk port registers 25.7 ps from mean at SS; HB4 hold cells at 33 pass-word endpoints cost the queue select its setup
R8,39988d0,global route,-29.7,-1369.5,-13.2,0,,7211.0,41949,50.2,flow 9893f2e: 36 tree-stage hold cells taken out; 56 hold cells off setup paths; clk port registers 26.6 ps from mean at SS; worst a resizer hold cell on the engine's allocation word
R9,39988d0,detailed route,-69.2,-2427.4,-5.0,0,1,7211.0,41949,50.2,flow 9893f2e: 87 min at 12 threads; markers 26635 > 7076 > 6313 > 511 > 78 > 43 > 13 > 1; one M3 spacing marker to the notch obstruction at (135.15 97.49) left after 30 passes; timing on its own extraction
E3,39988d0,ECO,0.0,0.0,5.1,,,,,,flow 3281458 then 5d6426a: repair to +0.03 ps setup and +5.1 ps hold on its own extraction; detailed route stopped with DRT-1231 on u_filter.g_key[4].stored_key[37]/D; rerun in the same session did not converge (2667 markers); stopped; no database
S4,39988d0,sign-off,-69.2,-2427.4,-5.0,0,1,7211.0,41949,50.2,R9's routed database with fill outside the flow; not make signoff; slack clocks electrical routing fail or open; ir 2.92% VDD; own clock report clk port registers 16.8 ps
X1,39988d0,trim ECO,,,,,,,,,eco/trim.tcl on S4's database: strip 15.42 um; 68 east pins moved; grid cut back (46 shapes cut, 368 removed); reroute stopped with DRT-1231 on u_filter.g_key[4].stored_key[37]/D
E4,39988d0,ECO,-11.8,-135.8,-1.9,,1,7215.7,42028,49.6,flow 3974b53: 5 scan port registers on leaf buffers; 5 tile 1 clock buffers moved to their sinks; repair +0.03 ps on R9's wires; route in 3 sessions (DRT-1231 twice); 1 notch marker; figures from sign-off run S5 outside the flow
E5,39988d0,ECO,-5.6,-5.7,0.0,,0,7218.8,42066,49.6,flow 3974b53: second round with 10 ps setup and 8 ps hold margin; 17065 nets routed again; M3 obstruction under the notch to the last M2 track; 0 markers in one session; then threshold swaps (flow 9907fe2 to 828ed3d)
S7,39988d0,sign-off,-0.2,-0.3,0.0,,0,7218.8,42066,49.6,make signoff on E5 with swaps (flow 37713d7): 26 checks pass; slew 340.6 ps on one net's loads; req_valid input path -0.2 ps; trimmed revision stopped
E6,39988d0,ECO,,,,,0,7219.3,42069,49.6,flow 30f6926: three nets over 300 ps of slew split with a second buffer; 0 markers in one session (35 min)
S9,39988d0,sign-off,-0.5,-1.1,0.0,,0,7219.3,42069,49.6,signoff run --record on E6 (flow 30f6926): slack open on three req_valid input paths; every other check passes
E7,39988d0,ECO,9.7,0.0,7.0,,0,7219.3,42069,49.6,eco_port.tcl on the split stage's extraction with the functional SDC read after the SPEF: 52 port paths under 8 ps; one cell swapped to SLVT (_44627_); no route
S10,39988d0,sign-off,9.7,0.0,7.0,,0,7219.3,42069,49.6,signoff run --record on E7: 27 checks pass; slack fails only on the stale pending row fle:slack (nothing under it fails)
S11,39988d0,sign-off,9.7,0.0,7.0,,0,7219.3,42069,49.6,make signoff on commit 3a226f5: fle SIGNOFF PASS (28 checks); own checks and kept edges pass
X2,39988d0,trim ECO,9.5,0.0,7.0,,0,7219.3,42069,51.6,make trim on E7's final database: strip 15.42 um; 68 east pins moved; 68 nets routed again with 0 markers (33 min); no path through the east nets near a miss so no repair; figures from S15
S12,39988d0,sign-off,9.5,0.0,7.0,,0,7219.3,42069,51.6,fle_trim in the same make signoff as S11: SIGNOFF FAIL on frozen alone (except FILLER_* matched no change)
S13,39988d0,sign-off,9.5,0.0,7.0,,0,7219.3,42069,51.6,signoff run --record on fle_trim after FILLER_* left the frozen except list: SIGNOFF PASS (29 checks)
V2,39988d0,views,,,,,,,,,make views on both revisions' final databases: GDS LEF netlist Liberty and SPEF for SS TT FF and SDC for func and shift; about 5 min a revision
S14,39988d0,sign-off,9.7,0.0,7.0,,0,7219.3,42069,49.6,make signoff --record on commit ecf8918 (first release candidate): fle SIGNOFF PASS; own checks pass
S15,39988d0,sign-off,9.5,0.0,7.0,,0,7219.3,42069,51.6,same make signoff: fle_trim SIGNOFF PASS; own checks and kept-edge comparison pass
S16,39988d0,sign-off,9.7,0.0,7.0,,0,7219.3,42069,49.6,make release: signoff run --release on fle: SIGNOFF PASS (29 checks)
S17,39988d0,sign-off,9.5,0.0,7.0,,0,7219.3,42069,51.6,make release: signoff run --release on fle_trim
E8,39988d0,ECO,9.7,0.0,3.5,,0,7219.3,42069,49.6,flow fc41a4c: the port stage sets the SRAMs' own clock buffers to the 30-70 ps lead band (tile 0 SLVT; tiles 1 and 3 RVT); leads 35.2-56.4 ps midway and 41.0-63.2 ps late at SS; hold 3.5 ps at FF on tile 3 SRAM inputs
S18,39988d0,sign-off,9.7,0.0,3.5,,0,7219.3,42069,49.6,make signoff --record on commit fc41a4c (release 1.0): fle SIGNOFF PASS (28 checks); own checks pass
S19,39988d0,sign-off,9.5,0.0,3.4,,0,7219.3,42069,51.6,same make signoff: trim rebuilt on E8 (no repair); fle_trim SIGNOFF PASS (29 checks); own checks and kept-edge comparison pass
S20,39988d0,sign-off,9.7,0.0,3.5,,0,7219.3,42069,49.6,signoff run --release on fle (release 1.0): SIGNOFF PASS (29 checks)
S21,39988d0,sign-off,9.5,0.0,3.4,,0,7219.3,42069,51.6,signoff run --release on fle_trim (release 1.0): SIGNOFF PASS (30 checks)
G1,39988d0,power grid,,,,,,,,,SRAM halo ends midway between its edge rail and the next; 23 stacks back on the VDD rail at y 97.47; OpenROAD IR on the tree database VDD 25.6 -> 3.1 mV on that rail and 7.1 mV worst; VSS 5.0 mV; placement identical
C7,39988d0,clock tree,-10.0,-82.7,-0.9,,,7140.3,41248,50.0,release 1.1 tree stage on release 1.0's grid; SRAM buffers before the port leaves; clk port registers 22.8 ps from mean at SS; SRAM leads 43.8-66.4 late and 37.8-60.0 midway
R10,39988d0,global route,-28.4,-193.5,-17.4,0,,7233.6,42122,50.2,on C7; port leaves balanced after the repair moved the request key 40 ps later; 54.5 ps from mean
C8,39988d0,clock tree,-10.6,-55.1,-0.9,,,7139.2,41234,50.0,on run G1's grid (make from an empty folder); SRAM buffers after the port leaves; port registers 44.3 ps from mean; SRAM leads 49.0-67.0 late and 42.8-60.6 midway
R11,39988d0,global route,-77.2,-867.3,-9.3,0,,7253.5,42304,50.3,on C8; resizer's HB4 hold cell on the engine's allocation word; port registers 54.3 ps; tile 3 SRAM leads 74-75 ps late; detailed route refused
R12,39988d0,global route,-29.1,-455.2,-15.8,0,,7243.9,42425,50.3,on C8; hold with buffers and delay cells off setup paths; SRAM thresholds chosen again (3 to RVT; leads 45.9-64.7 late); request key port registers 38-53 ps from mean
R13,39988d0,detailed route,,,,0,0,7243.9,42425,50.3,on R12; clean after 9 passes in 81 min at 12 threads; markers 26328 > 6972 > 5550 > 290 > 28 > 7 > 7 > 7 > 0; peak 27.9 GB
E9,39988d0,ECO,10.0,,8.0,,0,,,,on R13: one ECO stage; before repair -59.4 ps setup and -5.8 ps hold on the extracted wires; repair to the margins (figures before its route); 325 changed cells and 776 nets; strip found 6 nets tied off their access points incl. u_engine.decide_word[118] SI; route clean in one session (34 min; 5413 > 912 > 705 > 46 > 1 > 1 > 0)
P10,d1deb4c,placement,,,,,,6814.5,37764,,make signoff from an empty folder on the mended RTL; synthesis to placement in 5 min
C9,d1deb4c,clock tree,-3.4,-30.4,-9.1,,,7013.6,41041,49.6,on P10 (43 min); clk port registers 36.4 ps from mean at SS; SRAM leads 27.1-57.9 late; two victim-word leaf buffers moved to their sinks
R14,d1deb4c,global route,-5.1,-10.9,0.0,0,,7078.5,41786,49.8,on C9 (30 min); port registers 31.5 ps; SRAM leads 37.8-62.4 late and 33.1-53.5 midway
R15,d1deb4c,detailed route,,,,0,0,7078.5,41786,49.8,on R14; clean after 8 passes in 91 min at 12 threads; markers 25789 > 6444 > 5364 > 457 > 25 > 5 > 5 > 0; peak 27.0 GB
E10,d1deb4c,ECO,10.3,,8.0,,0,,,,on R15: before repair -29.7 ps setup and -6.6 ps hold; 147 changed cells and 345 nets; strip found 20 nets; route clean in one session (47 min; 2780 > 510 > 433 > 24 > 3 > 3 > 0)
S22,d1deb4c,sign-off,8.6,0.0,6.1,,0,7085.7,41859,49.2,make signoff on d1deb4c from an empty folder: fle SIGNOFF FAIL on clocks alone (clock-pin slew 89.2 ps at TT on 10 pins of one victim-word leaf); IR 1.01% VDD and 0.99% VSS; own checks and base table pass
S23,d1deb4c,sign-off,8.6,0.0,6.2,,0,7085.7,41859,51.3,same make signoff: trim on S22 (no repair; strip route clean in one session of 55 min: 287 > 184 > 181 > 10 > 2 > 2 > 0); fle_trim SIGNOFF FAIL on clocks alone (the same 10 pins); kept edges and own checks pass; make signoff 5 h 07 min
C10,d1deb4c,clock tree,-4.0,-37.1,-9.1,,,7006.3,40971,49.6,make signoff on flow dbf8da5 from P10's placement (47 min); 19 clock buffers that drive registers moved to their sinks' centroid (20 to 51 um); clk port registers 31.5 ps from mean at SS; SRAM leads 27.0-58.4 late
R16,d1deb4c,global route,-4.6,-7.7,-7.1,0,,7067.2,41662,49.8,on C10 (63 min); port leaf balancing swung port_leaf_16 between two nets for all 60 rounds; port registers 38.8 ps; SRAM leads 39.1-63.8 late and 34.4-57.3 midway; worst register clock pin 52.8 ps at TT on global routes
R17,d1deb4c,detailed route,,,,0,0,7067.2,41662,49.8,on R16; clean after 9 passes in 114 min at 12 threads; markers 26345 > 6447 > 5500 > 444 > 85 > 44 > 17 > 17 > 0; peak 27.7 GB
E11,d1deb4c,ECO,10.2,,8.0,,0,,,,on R17: before repair -54.9 ps setup and -8.3 ps hold; 170 changed cells and 399 nets; strip found 25 nets; route clean in one session (62 min; 2474 > 530 > 468 > 25 > 7 > 7 > 0)
S24,d1deb4c,sign-off,7.6,0.0,6.1,,0,7075.6,41761,49.2,make signoff on flow dbf8da5: fle failed clocks on the four stale pending rows alone; with signoff/pending empty signoff run from the checkout gave SIGNOFF PASS; clock-pin slew 55.0 ps at TT; IR 1.03% VDD and 1.01% VSS; own checks and base table pass
S25,d1deb4c,sign-off,7.6,0.0,6.1,,0,7075.6,41761,51.2,same make signoff: trim on S24 (no repair; strip route clean in one session of 64 min: 216 > 189 > 190 > 9 > 2 > 2 > 0); signoff run from the checkout gave SIGNOFF PASS on fle_trim; kept edges and own checks pass; make signoff 6 h 20 min from the tree stage
V3,d1deb4c,views,,,,,,,,,make views on the final databases of S24 and S25 in the same make signoff: GDS LEF netlist Liberty and SPEF for SS TT FF and SDC for func and shift
