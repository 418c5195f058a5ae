Runs P1 to P3: cell count and queue depth
=========================================

The first synthesis of the full RTL went through floorplan, scan and placement on the first
250 x 190 um outline. We ran it to count cells before fixing ``RECIRC_DEPTH``, which the
specification accepts from 8 to 14.

::

    placed cells          37319 (taps, fill and SRAMs apart)
    cell area             6368.5 um2
    utilization           50.6 %
    setup WNS             -4.1 ps

P2 repeated it after the power grid was made denser (a first drop estimate showed 5.4% over the
corner quarter) and after the table-read fix in the lookup. P3 took ``RECIRC_DEPTH`` to 14.

===  ===========  =======  ===========  =========  ========  =====================================
Run  RTL          Depth    Cells        WNS (ps)   TNS (ps)  Note
===  ===========  =======  ===========  =========  ========  =====================================
P1   3bc2e75      12       37,319       -4.1       -7.7      first synthesis
P2   26a0c40      12       37,212       -10.6      -245.1    denser grid, worst paths in the filter
P3   c5a2144      14       38,142       -1.9       -12.2     two more queue entries
===  ===========  =======  ===========  =========  ========  =====================================

The plan estimated about 50,000 placed cells. At depth 12 we have 37,212, so the deepest accepted
queue comes nearest: each entry adds a 128-bit word, its move count and tag, and a 104-bit
compare in the lookup, about 470 cells an entry. We took 14. The learning interval of the
workload moved from 5.69 to 5.79 cycles a flow, against 16 required.

Not checked here: timing with a built clock tree (see C1), routing.
