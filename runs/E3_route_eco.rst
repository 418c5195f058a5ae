Run E3: the ECO stage on the frozen RTL's routed database, stopped
==================================================================

The ECO stage ran twice on run R9's routed database, with the flow of commit 3281458 and then of
5d6426a. Its repair did what the pass needed both times, but its detailed route did not finish,
and we stopped the second run after 1 h 14 min.

Repair
------

On R9's own extraction the block read -69.2 ps of setup at SS (TNS -2,427 ps) and -5.0 ps of
hold at FF. The stage first made 62 hold cells on failing setup paths plain buffers, then repaired:

==================================  ==============  ==============
Figure (stage's own extraction)     before          after repair
==================================  ==============  ==============
setup WNS at SS (ps)                -69.2           +0.03
setup violating endpoints           140             0
hold WNS at FF (ps)                 -5.0            +5.1 (margin 5)
cells resized, hold buffers added                   138, 63
nets to route again                                 640
==================================  ==============  ==============

Detailed route
--------------

Ten minutes into the first route the router stopped on a pin that the legalized cells had left
without an access point::

    [ERROR DRT-1231] Pin u_filter.g_key\[4\].stored_key\[37\]$_DFF_P_/D does not have access point

The error that reaches Tcl carries only its code, so the first run's retry found no net and gave
up. In the second run (5d6426a) the retry reads the pins from the stage's log and takes the wires off every net on a cell
within 1 um of them (67 nets here, among them three of the filter's gated clock leaves). The repair came out as
before, the router stopped at the same pin, and the route then ran again in the same session, but it started from 29,642 markers, not from the 1,161 of the
first attempt, and stopped converging::

    29642 > 9817 > 8866 > 3039 > 2682 > 2669 > 2669 > 2667

The second route in one session after a failed one does not start from the first one's state, and
we have not found why. The next attempt writes the database before detailed routing and runs the
route, and any retry, in a session of its own, as the trimmed revision's reroute does.

Consequence
-----------

No base database of this pass went through the ECO stage. Run S4 is the sign-off command and the
own checks on R9's routed database with fill, taken outside the flow, so that every check of the
new outline and the new tree is read once. Its setup and hold figures are those before the ECO
stage.
