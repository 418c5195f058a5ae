Run C2: clock tree on the resized placement
===========================================

The clock tree was built on P7 (commit f7dfe39) with flow/scripts/cts.tcl: leaf buffers of the
BUFx8 and BUFx12 class, clock wires estimated on M5, the SRAM clock pins taken off the tree and
hung on their tiles' trees ahead of the tile flops, the AXI tree lengthened at its root to the
mean of ``clk``, and the engine's slot counter clocked early because every path into it has
slack to spare. The SDC is read again with the tree built, and setup and hold are repaired with
SS and FF loaded.

::

    placed cells        40408 (taps, fill and SRAMs apart)
    delay cells         829
    cell area           7044.6 um2
    utilization         48.1 %
    SS   setup WNS    -44.7 ps  TNS     -103.2 ps  hold WNS      0.0 ps
    FF   setup WNS      0.0 ps  TNS        0.0 ps  hold WNS     -3.1 ps  TNS      -19.3 ps

    clock    corner  sinks   min ps  mean ps   max ps  skew ps    port ps
    clk      SS     9300    182.8    347.6    398.8    216.1       51.1
    axi_clk  SS      246    346.9    362.6    379.6     32.7       15.7

The cell area grew 7% over placement, inside the 15% that the outline allowed for. The SRAM clock
pins arrive 16 to 62 ps ahead of their tiles' flops at SS, and 0.5 to 30 ps at FF. Two faults
remain:

* The port registers of ``clk`` spread up to 51 ps from the clock's mean arrival, against the 30 ps
  of the plan.
* Tile 3 bank 0 leads by only 16 ps at SS and 0.5 ps at FF, so its inputs rely on hold buffers.

The tree was then rebuilt with the script's later changes (port registers moved toward their
clock's mean one at a time), which gave SS setup WNS -8.6 ps (TNS -21 ps) and FF hold -11.1 ps,
but left the ``clk`` port registers up to 80.4 ps from the mean at SS. That tree is the start of
run R1.

Not checked: timing on routed parasitics (run R1).
