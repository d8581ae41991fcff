Tile through routing at 888 ps
==============================

Both runs start from the synthesized G = 12 tile of "Tile through placement at 888 ps" (31,488 cells) and run ``make tile`` stage by stage at 8 threads: clock tree with timing repair after the SDC is read again (``flow/cs_tile/cts_post.tcl``), global routing with repair, detailed routing on M2 to M6, fill, the final report with the flow's SPEF, and GDS. Timing is at SS for setup and FF for hold, 5% OCV derates, 27 ps setup and 8 ps hold uncertainty, clocks propagated. Figures at the clock tree and at global route are the flow's estimates; "routed" figures read the SPEF of the final report (``make tile-timing-final``).

=====  ===================================================  ==============  =========  ========  =========  ========  ====  ==================
Run    Change                                               Stage           WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC   Sign-off
=====  ===================================================  ==============  =========  ========  =========  ========  ====  ==================
1      stock tree; ICGx1 gates beside the clock pin         clock tree      +36.9      0         +10.1      --        --    --
1                                                           global route    +9.3       0         +10.0      0         --    --
1                                                           routed          -50.6      -883.9    -35.1      0         0     FAIL, 21 passed
2      ICGx4 gates, a tree for each gated branch            clock tree      +50.7      0         +9.7       --        --    --
2                                                           global route    +21.0      0         +10.1      0         --    --
2                                                           routed          -4.8       -14.0     -23.2      0         0     --
2      ECO stage on the routed database                     routed, ECO     +12.0      0         +8.7       0         0     see below
2      ECO stage with branch balancing                      routed, ECO 2   +60.3      0         +2.9       0         0     see below
=====  ===================================================  ==============  =========  ========  =========  ========  ====  ==================

Run 1
-----

The clock gates are placed by ``flow/cs_tile/bitslice.tcl`` at the west edge beside the clock pin, at mid-height, as the plan asks; their enables come from the 26 ungated registers of ``cs_tile_ctrl``, which the placer drew next to them. Detailed routing took 68 minutes at 8 threads, on a machine that was running other jobs, and ended with no violation; ``check_antennas`` found none.

Cells after the final report (``cells_final.rpt``): 32,349 standard cells, of which 26,337 logic, 3,726 flops, 21 clock gates, 444 clock-tree buffers, 994 hold buffers, 626 repair buffers, 181 port buffers and 20 scan port buffers; 37.8% LVT, 62.1% RVT, 34 SLVT (0.1%). Standard-cell area 4,307.6 um2, 60% of the core after fill.

The routed slack read well below the global-route estimate. The worst setup path::

    clk (in)                        21.6
    delaybuf_37_clk ... delaybuf_53_clk (17 BUFx12f)   to 315.9
    clkbuf_1_0__f_clk_regs          372.1
    u_ctrl/shift[0]$_DFFE_PP_/CLK   374.6
    ...
    u_dist_array/g_ghost[11].g_cand[7].dist_q[1]/D   1126.5   slack -50.6
    (capture clock through g_row_gate[11].u_gate_row, ICGx1, 161 ps of slew, at 240 ps)

The tree builder had put a chain of 17 delay buffers ahead of the enable registers' branch (``clk_regs``) to match its estimate of the gated branches, and 41 delay buffers in all ahead of the gates. After routing the gated branches came out 135 ps earlier than the chain. The ICGx1 cells of the RTL's wrapper drove the long net to their branch's first buffer at up to 264 ps of slew.

Sign-off (``signoff run signoff/cs_tile.toml``, whole run, 25 minutes at 4 cores) passed 21 checks, among them lvs, drc (36 of 88 windows), routing, equiv, rtl, gatesim, crossings, structure, bench, coverage and mutants, and failed:

* slack: setup -50.6 ps at SS (59 endpoints), hold -34.9 ps at SS and -25.3 ps at FF from ``scan_in[9]``;
* clocks: port registers up to 46.0 ps from the mean arrival at SS (limit 44.4 ps, 5% of the period), the enable registers behind the delay chain;
* electrical: 39 pins over the 320 ps slew limit, on a high-fanout net in ``u_cand_regs``;
* parasitics, power and ir: 40 nets without parasitics, all on the scan port buffers and nets that scan stitching had named after a port bit (``scan_in[3]_scan``, ``scan_out[3]_scan_buffer``), which SPEF readers take for bus bits;
* record: ``runs/signoff.csv`` has no row yet.

The idle-power check (``flow/checks/power``), run on the database after the clock tree with placement parasitics, read 0.63 mW idle against 1.61 mW under load (0.39). About 0.57 mW of the idle figure is the ungated clock ahead of the gates, mostly the delay buffers.

Changes for run 2
-----------------

* The clock gates are swapped to ``ICGx4_ASAP7_75t_L`` where they are placed (same function and pins): the gate's output slew fell from 264 to 25 ps.
* ``flow/cs_tile/cts_pre.tcl`` gives the tree builder the root net and each gated branch as clock nets of their own, with ``-delay_buffer_derate 0``. Delay buffers fell from 41 to 9, all on the enable registers' branch. A trial without the macro insertion delay (``-no_insertion_delay``) left none, but setup after the tree fell from +50.7 to +19.6 ps and hold buffers rose from 997 to 1,159, so it was not taken.
* Scan stitching names port buffers and nets plainly (``scan_in_3_scan``); the ECO stage renames older databases.
* A scripted ECO stage (``make tile-eco``, ``flow/scripts/eco.tcl``) repairs slew, setup and hold on the routed database with the extracted SPEF, routes the touched nets again, and reruns the final report and the GDS.

Run 2
-----

Placement, clock tree and global route ran at 4 threads in a trial folder, and the routing stages at 8; the results were then moved into the tile's build folder, so the committed flow with ``make tile`` gives the same database. Detailed routing took 68 minutes and ended with no violation and no antenna violation. The clock latency at the registers fell from about 300 to 375 ps in run 1 to about 110 to 130 ps at FF, with the gates' output slew at 25 ps.

Routed before the ECO (``paths_final.rpt``): setup -4.8 ps at SS on six paths from ``u_ctrl/shift[0]`` into the distance array row registers of candidate 13, all through the shift decode; hold -23.2 ps at FF, on the scan inputs into the first flop of each chain (``scan_in[8]`` to ``u_ghost_regs/g_ghost[7].pt_q[9]/SI``), whose 10 ps minimum input delay counts from the mean arrival while the ghost slices' registers are clocked 18 ps later.

The ECO stage (``make tile-eco``, log ``7_eco.log``) read the flow's SPEF at both corners, renamed the 30 scan buffers and nets that still had bus-bit names (this run was stitched before that fix), found no slew miss, swapped 2 cells to a faster threshold voltage for setup (7 endpoints) and inserted 28 hold buffers (32 endpoints), and routed 145 nets again in about 30 minutes with no violation left. The ECO read the SPEF written before the renaming, so the renamed scan nets had no parasitics in its own timing. After it: setup +12.0 ps at SS, hold +8.7 ps at FF (the flow's SPEF). Cells: 32,472 standard cells, 1,158 hold buffers, 32 SLVT (0.1%).

Branch balancing (run 2, second ECO stage)
------------------------------------------

The whole sign-off run on the first ECO's database failed only on clocks: the 38 registers of the compare gate's branch (``u_subtract``) were clocked at 146 ps at SS against a mean of 204 ps. Each gated branch has had a tree of its own since run 2, and the tree builder does not balance branches against each other. ``make tile-clocks`` (``flow/scripts/clock_branches.tcl``) gave each branch's latency with the extracted SPEF::

    branch                          sinks  mean_ps   min_ps   max_ps  gate_ps
    u_gate_fill/u_cell                833    236.7    230.1    246.2    112.9
    u_gate_ctrl/u_cell                 59    157.7    156.9    158.7    106.5
    g_row_gate[3].u_gate_row/u_cell    96    174.2    173.0    175.5    110.9
    g_tree_gate[3].u_gate_tree/u_cell  43    168.9    167.1    171.0    109.8
    u_gate_compare/u_cell              38    145.5    145.1    146.0     91.7
    port registers: 836, arrival 145.6 to 240.8 ps, furthest 58.6 ps from the mean 204.2 ps

The ECO stage now balances the branches first (``flow/scripts/clock_balance.tcl``, ``ECO_BALANCE_CLOCK``): every gated branch is brought to the latest branch's mean less 10 ps by ``BUFx4`` buffers between the gate's output and its tree. The same step runs after the tree in ``cts_post.tcl`` for a run from the start. It added 39 buffers on 20 branches (four on the compare branch, three on the control branch, two on each array row), then 88 hold buffers, and routed 737 nets again with no violation left.

The first attempt put the buffers beside the gates at the clock pin, where the 21 gates already sit, and the incremental global route stopped with GRT-0232 (congestion) after 30 minutes. The buffers now stand at the centre of their branch's first tree buffers.

A net and a buffer inserted by that step shared a name (``u_gate_compare/clock_balance2890``), which stopped the sign-off gate-level simulation's reader and left the net without parasitics. Inserted nets now get names of their own, and the ECO stage renames a net that shares a cell's name. One more pass of the ECO stage with ``ECO_BALANCE_CLOCK=0`` renamed that net and wrote the final report and GDS again; nothing else changed. The branches were left as they were on purpose: with balancing on, that pass would have moved nine branches by a few ps on the extracted wires, after the top had already been built against these views.

=======================================  =============  =============
Figure (SS unless noted)                 first ECO      second ECO
=======================================  =============  =============
setup WNS (flow SPEF)                    +12.0 ps       +60.3 ps
hold WNS at FF (flow SPEF)               +8.7 ps        +2.9 ps
port registers, furthest from the mean   58.6 ps        18.4 ps
registers, earliest to latest            145.1-246.2    214.7-253.2
registers, mean arrival                  204.2 ps       234.7 ps
cells                                    32,472         32,599
hold buffers                             1,158          1,246
=======================================  =============  =============

At TT the port registers lie within 15.5 ps of the mean (171.8 ps) and at FF within 14.0 ps (136.9 ps). Setup gained 48 ps because the control branch, which launches the shift decode into the array rows, moved by about the same amount as the rows. The hold margin is thin: flat timing reads hold inside a block a few ps worse than the block alone.

Bit-slice placement after routing
---------------------------------

``make check-bitslice-final`` on the final database of run 2 (after both ECO stages), from ``flow/scripts/bitslice.tcl``'s slots::

    group       slots  on_slot rows_max dx_um_max dy_um_max  verdict
    array        1152     1152        0     0.000     0.000  PASS
    cand          528      528        0     0.000     0.000  PASS
    ghost         444      444        0     0.000     0.000  PASS
    distance      736      736        0     0.000     0.000  PASS
    tree          603      603        0     0.000     0.000  PASS
    subtract       38       38        0     0.000     0.000  PASS
    clock_gate     21       21        0     0.000     0.000  PASS
    info clock gates: 21, centres 1.832 to 3.106 um from the clk pin
    bitslice: PASS

The script places the registers and gates FIRM (FIXED in DEF), so the tree, repair, routing and both ECO stages left every one on its slot. The scan shift check passed on the same netlist (10 chains of 369 to 373 flops).

The ECO stage after run 2
~~~~~~~~~~~~~~~~~~~~~~~~~

The signed-off database above came from two ECO stages run one at a time (repair, then branch balancing with repair) and a pass that only mended names. ``flow/scripts/eco.tcl`` has changed since, for the top's ECO stage (see "Top through routing at 888 ps"): unchanged cells are locked while new ones are legalised, nets whose pins changed are routed again, clock nets lose their non-default rule before the route, and ``make tile-eco`` runs two rounds, the second on the first round's extraction. A clean ``make tile`` therefore builds a tile that differs from the signed-off one.

As a trial of the changed stage, the database after the first ECO stage of run 2 went through the new ``make tile-eco`` (flow variant ``ecochk``, 4 threads). Round 1 balanced 20 of 22 branches and inserted 88 hold buffers; its final report read hold +0.0 ps at FF, and the ECO's own view -3.7 ps. Round 2 repaired on that extraction; both rounds routed clean (round 1: 310, 21, 7, then no violations). The final report read setup +63.7 ps at SS and hold +0.8 ps at FF. A whole sign-off run on that database, through a copy of the configuration that names its files (``--out`` of its own), passed all 27 of its checks (setup +63.7 ps, hold +0.8 ps, power 2.14 mW); it failed only ``record``, since the copy's name has no row in ``runs/signoff.csv``, and is not a sign-off of the tile.
