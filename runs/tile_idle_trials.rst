Tile idle power: clock root trials
==================================

The own idle-power check fails at the tile: 0.282 mW idle against 1.282 mW under load at TT (22.0%, at most 15%) on tile run 2 after both ECO stages ("Own sign-off checks"). Three quarters of the idle power is the clock network ahead of the gates: the tree that the builder makes on the root net ``clk`` for the 21 gate clock pins and the 26 ungated enable registers (12 ``BUFx12f``, 0.131 mW) and the nine ``BUFx12f`` delay buffers on the enable registers' branch (0.070 mW). These trials change only that part of the tree and measure power and timing at the clock tree and global route stages.

Method
------

Every trial starts from the placed database of tile run 2 (its ``3_place.odb``) and runs the committed clock tree stage (``make tile-cts``: the builder, then ``cts_post.tcl``, which reads the SDC again, balances the gated branches below their gates and repairs timing) and global route (``make tile-grt``) at 3 threads, in a build folder of its own. For power, a netlist and a SPEF are written from the global-routed database (``estimate_parasitics -global_routing`` after the SDC is read, so clock nets get the clock wire RC), and ``make check-power-tile`` reads them with the workload of the top testbench, one simulation for each trial. The same procedure on run 2's own global-routed database gives 1.285 and 0.285 mW (22.1%), against 1.282 and 0.282 mW from the routed run, so figures at this stage compare with the routed ones to within 1%. The timing baseline is the committed flow run again in the same way from the same placement, since run 2's own clock tree database predates the branch balancing.

Trials
------

The root net gets no tree from the builder. One buffer drives the 21 gate clock pins and one the 26 enable registers, each at the centre of its loads, and the builder makes trees for the 21 gated nets only. After the committed branch balancing, ``BUFx2`` delay cells go in one at a time ahead of the registers' root, until the registers' mean arrival at SS is within 8 ps of the mean over all registers (the reference of the port budgets).

=====  ===========================  ==========================  ========================================
Trial  Gate root / register root    Delay cells                 Note
=====  ===========================  ==========================  ========================================
A      BUFx4 / BUFx4                11 BUFx2
A2     BUFx8 / BUFx8                10 BUFx2
A3     BUFx12f / BUFx8              9 BUFx2                     ``TILE_CLOCK_ROOT = hand`` (see below)
B      BUFx4 / BUFx4                none                        clock tree stage only
=====  ===========================  ==========================  ========================================

Power at TT, global route (mW, idle; cells in brackets):

===================================  ================  ==========  ==========  ==========
Class                                Committed flow    A           A2          A3
===================================  ================  ==========  ==========  ==========
clock root, ahead of the gates       0.132 (12)        0.042 (2)   0.046 (2)   0.049 (2)
delay cells on the ungated branch    0.071 (9)         0.019 (11)  0.018 (10)  0.016 (9)
clock gates                          0.009             0.018       0.013       0.012
dummy loads                          0.008 (102)       0.001       0.001       0.001
ungated registers                    0.037             0.038       0.037       0.037
rest (stopped registers, logic,      0.028             0.028       0.028       0.028
gated trees)
**idle**                             **0.285**         **0.146**   **0.143**   **0.142**
**load**                             **1.285**         **1.152**   **1.148**   **1.148**
**idle / load**                      **22.1% FAIL**    12.7%       12.4%       12.4%
===================================  ================  ==========  ==========  ==========

Timing (setup at SS, hold at FF, the flow's reports; port skew is the furthest port register from the mean arrival, ``make tile-clocks``; gate clock-pin slew at TT from a session of the trial's own, not sign-off's):

=====================================  ===============  ==============  ==============  ==============  ================
Figure                                 Committed flow   A               A2              A3              B
=====================================  ===============  ==============  ==============  ==============  ================
after the tree: setup / hold (ps)      +40.6 / +9.6     +34.0 / +3.4    +35.2 / +3.4    +37.6 / +2.3    +9.2 / +9.6
global route: setup / hold (ps)        +45.4 / +10.0    +8.2 / +10.0    +15.8 / +10.0   +15.7 / +10.0   not run
port skew after the tree, SS/TT/FF     16.1/9.6/7.4     10.8/8.7/7.4    10.7/8.7/7.4    10.9/8.4/7.0    197/143/113
port skew at global route, SS/TT/FF    20.1/14.8/13.1   --              --              17.4/14.0/12.0  --
gate clock-pin slew at TT, global      13.7 ps          108 ps          61.4 ps         47.0 ps         --
hold buffers (tree + global route)     608 + 66         642 + 84        582 + 85        569 + 82        889
=====================================  ===============  ==============  ==============  ==============  ================

Reading
-------

* A and A2 meet the idle limit, but one ``BUFx4`` or ``BUFx8`` for the 21 gate clock pins gives 108 and 61.4 ps of slew there at TT, against 60 ps.
* B, without delay cells, clocks the enable registers about 200 ps before the mean: port skew 197 ps against 44.4 ps. Ruled out.
* A3 meets the idle limit (12.4%) with the gate clock pins at 47.0 ps. It costs setup: +45.4 ps becomes +15.7 ps at global route, on one path, ``u_ctrl/shift[0]`` into ``g_ghost[10].g_cand[15].dist_q[2]``. The launch is 16.6 ps later, because the delay cells were counted on placement estimates and the enable registers end 15 ps after the mean at global route, and the capture is 20.5 ps earlier, because one ``BUFx12f`` replaces a three-level tree ahead of that gate. One delay cell fewer moves the launch about 21 ps earlier; the ECO stage's balancing does not yet adjust the ungated branch.
* A3 lowers the tile's mean clock arrival at SS by about 20 ps at global route (225 against 246 ps), so the tile's timing views change and the top's clock tree must be balanced to them again.

Not run: detailed route, extraction, the ECO stage, the sign-off command and corners other than TT. These are trial figures at global route, not a signed-off tile.

A3 is in the committed flow as ``TILE_CLOCK_ROOT = hand`` (``flow/cs_tile/cts_pre.tcl`` and ``cts_post.tcl``), the default from release run 4 (release 1.1); ``TILE_CLOCK_ROOT = tree`` builds release 1.0's tree.

Built
-----

Release run 4 ("Release runs") built the tile with ``TILE_CLOCK_ROOT = hand`` (trial A3's cells) from a clean clone and routed it. The own idle-power check on that routed tile (its 6_final database and SPEF, the workload simulated with release run 3's top netlist around it, whose activity at the tile's pins is the same RTL's): 0.141 mW idle against 1.140 mW under load at TT, **12.4%, PASS** (clock root 0.048 mW in 2 cells, delay cells 0.015 mW in 9), against 22.0% in release run 3. Sign-off on it: setup +19.5 ps at SS, on the path that A3 named, hold +8.4 ps at FF, port skew 17.8 ps, clock-pin slew 29.4 ps at TT. ``signoff run --record`` and ``--release`` on it: SIGNOFF PASS. The top against this tile's views was judged in the next session, after four ECO rounds: SIGNOFF PASS, and the own idle check of the release run on this tile, inside that run's own top netlist, read the same 12.4% ("Release runs"). ``hand`` is the default from then on.
