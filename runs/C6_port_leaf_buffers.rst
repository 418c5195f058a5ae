Runs P9, C6 and R8: the 50% outline, port leaf buffers, hold cells off the setup paths
=====================================================================================

The frozen RTL (39988d0) was placed again in the 257 x 195 um outline (run P9) and taken through
the tree (C6) and global route (R8). Three things were changed on the way, each for a miss of the
first pass.

Port registers
--------------

Run S2 balanced the port registers by moving each register's clock pin onto another net of its
tree segment. That hung 30 ``u_lookup`` port registers on a level-4 net, which gave 113 ps of
clock-pin slew at TT (limit 60 ps) and still left the ``clk`` port registers 51.3 ps from the
clock's mean (limit 41.7 ps). The tree stage now gives each group of at most 8 port registers
within 12 um a BUFx4f of its own, placed among them (48 buffers), and balancing moves only that
buffer's input. The slot counter's useful skew (180 ps early) goes through a leaf buffer too, so
no register hangs on an upper-level net. The balance runs at the tree stage to 10 ps and again on
global-route parasitics where a buffer stands beyond the plan's 30 ps.

At the tree stage a 10 ps limit left one buffer swinging between two nets 25 and 28 ps off for the
last 16 of its 60 rounds::

    port_leaf_26 was 28.0 ps from its clock's mean, now fed from clknet_3_5_0_clk_regs
    port_leaf_26 was 25.1 ps from its clock's mean, now fed from clknet_3_4_0_clk_regs

Hold cells on the pass word
---------------------------

C6 ended at -63.4 ps of setup after 0.1 ps before its last hold step. That step put an HB4 cell at
each endpoint that repair left short of hold, 33 of 36 on ``u_engine.pass_word``, where the queue's
select path also ends (85 ps at SS). The hold path came from the stash's slot words, clocked
83 ps before the pass word at FF, and needed only 3 ps::

    u_stash.g_slot[2].stored_word[91]/QN  _40095_/B1  _40099_/B (setup slack 277 ps)
    _40123_/A2 (-32 ps)  _40124_/B (-62 ps)  cts_hold_delay_3  u_engine.pass_word[91]/D

Global route now takes the tree stage's endpoint cells out before routing, and after repair puts
each leftover hold cell on the min path's input pin nearest the endpoint whose setup slack at SS
can pay for it (120 ps). On C6's database with placement parasitics this took setup from -63.4 to
-9.7 ps and hold to +0.1 ps, with 41 cells, none at an endpoint. Taking the cells out after a
parasitics estimate stopped repair with EST-0104 (``inconsistent parasitics state``) twice; they
now come out before any estimate.

Figures
-------

========================================  ==========  ==========  ==========  ==========
Figure                                    R7 (T1)     P9          C6          R8
========================================  ==========  ==========  ==========  ==========
setup WNS at SS (ps)                      -35.8       -0.3        -63.4       -29.7
setup TNS at SS (ps)                      -452        -0.3        -1,694      -1,370
hold WNS at FF (ps)                       -9.8        34.0        0.0         -13.2
clk port registers from mean, SS (ps)     26.0                    25.7        26.6
clk port registers from mean, FF (ps)                             17.0        18.5
axi_clk port registers from mean, SS                              23.2        24.5
cells                                     40,318      37,514      41,189      41,949
cell area (um2)                           6,968       6,544       7,134       7,211
utilization of the L's core               47.9%       48.4%       50.0%       50.2%
global-route usage, overflow              0                                   21.4%, 0
========================================  ==========  ==========  ==========  ==========

R7 is the T1 run in the 262 x 198 box. R8's worst path ends in a 92 ps HB4 cell that the resizer's
own hold repair put at ``u_engine.stash_alloc_word[21]/D``, behind a 70-load select net from
``u_engine.queue_alloc_origin[1]``. The ECO stage now makes such cells plain buffers before repair
(commit 3281458).

The SRAM leads at global route are 32.2 to 65.6 ps at SS and 12.0 to 32.3 ps at FF.

Not met at this stage
---------------------

* Setup (-29.7 ps) and hold (-13.2 ps at FF) are left to the ECO stage on extracted parasitics.
* The cell area grew 243 um2 over R7, mostly in hold cells, and the L stands at 50.2%, over the
  50% of the floorplan check.
