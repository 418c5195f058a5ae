Run T1: the notify FIFO change, through global route
====================================================

Run L1 found the sign-off rtl check failing on ``ntf_data[21:20]`` and the notify FIFO's bits
[21:20]: the FIFO stored all 32 bits of the notify word, ten of which are 0 by the format, and
synthesis tied them low, so the netlist differed from the RTL from unreached states. The change
stores only the event (bits 25:24) and the flow ID (bits 19:0) in the FIFO and the port register,
and puts the zeros back at the port.

We took the change through synthesis, placement (P8), the tree (C5) and global route with repair
(R7), with the flow of commit de90ff0 (the sparser grid and the spread clock gates), in a build of
its own beside run R6, and ran the logic checks on the placed netlist (L2).

Logic checks (L2, placed netlist of P8)
---------------------------------------

::

    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  equiv        6 of 6 items passed, 56 s
    FAIL  rtl          7 of 8 items passed, 200 s
            fail pending/*: nothing fails under the pending row fle:rtl: remove the row

The rtl check now finds nothing but the pending row that waited for it. Bench (13 of 13), coverage
(3 of 3) and mutants (2 of 2, the four survivors of run M1) pass on the changed RTL.

Flow figures
------------

==================================  ==============  ==============
Figure                              Frozen RTL      Changed RTL
==================================  ==============  ==============
placed cells (P7 / P8)              37,773          37,352
cell area after placement (um2)     6,573.4         6,447.4
setup WNS after placement (ps)      -16.9           -1.5
setup WNS, TNS after tree (ps)      -11.1, -21.6    -34.9, -199.6
  (C4 / C5)
global route, after repair          -37.1, -2,233   -35.8, -452
  (R5 / R7), setup WNS, TNS (ps)
hold WNS at FF, global route (ps)   -14.2           -9.8
clk port registers from the mean,   68.0            26.0
  SS, global route (ps)
axi_clk port registers (ps)         31.5            22.7
cells after global route            40,554          40,318
cell area after global route (um2)  7,065.8         6,967.9
overflow                            0               0
==================================  ==============  ==============

Its placement came out better at the ports: with
the ``clk`` port registers 26 ps from their mean at global route it meets the 30 ps rule that R5
misses. The difference in placement is larger than the change itself, since global placement moves
everything when the netlist changes.

Not run
-------

Detailed routing, fill, GDS and the whole sign-off run of the changed RTL. Its detailed route was
started beside run S1 and stopped after 15 minutes, in its first pass, to leave the memory to the
ECO stage of the base revision. The change lands after the base revision's sign-off runs, so the
next pass starts from it.
