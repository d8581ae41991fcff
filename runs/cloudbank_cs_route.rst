Top through routing at 888 ps
=============================

The first routed top. It was built from the RTL of the commit "Top RTL: median rounding over two registered cycles with a registered result, start loads only registers, accept close formed beside the drop", before the idle-power gating of the receivers and before RTL freeze, against the views of the first routed tile (run 1 of "Tile through routing at 888 ps"), written by ``make top-tile-abstract`` one corner per session from the tile's database and SPEF without a driving cell. ``make top`` ran at 6 threads. Timing is at SS for setup and FF for hold; the SRAMs have only a typical view, so every figure that involves them is an estimate.

=====  =====================================================  ==============  =========  ========  =========  ========  ======
Run    Change                                                 Stage           WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC
=====  =====================================================  ==============  =========  ========  =========  ========  ======
1      placed at 888 ps against the first routed tile          placed          see text   --        --         --        --
1      SRAM clock pins off the tree, stock tree, repair        clock tree      -22.0      --        -9.9       --        --
1                                                             global route    -37.0      -673.1    -11.8      0         --
1                                                             routed          -66.3      -1706.0   -31.5      0         0
2      frozen RTL, balanced tile, spine clock tree            placed          -3.6       -11.0     -12.1      --        --
2                                                             clock tree      +3.1       0         -38.3      --        --
2                                                             global route    -0.5       -0.5      +6.2       0         --
2                                                             routed          -65.6      -65.6     -18.5      0         0
2      names mended (``ECO_RENAME_ONLY``), sign-off SDC       sign-off        +0.7       0         -12.4      0         0
2      ECO round 1: SRAM clock buffers, slew, setup, hold     ECO 1           -87.7 *    see text  -23.0      0         0
2      ECO round 2: repair on round 1's extraction            ECO 2           -87.7 *    see text  +6.5       0         0
2      after both ECO rounds, sign-off SDC                    sign-off        +10.4      0         +5.4       0         0
=====  =====================================================  ==============  =========  ========  =========  ========  ======

Clock tree
----------

``flow/cloudbank_cs/cts_pre.tcl`` takes the twelve SRAM clock pins off the clock net before the tree is built, and ``cts_post.tcl`` hangs each on the nearest leaf of the top's register tree, then reads the SDC again and repairs timing. Two attempts stopped:

* The leaf search ran only through the tree's own buffers, and the placer had put a port buffer (``wire11805``) on the clock net: ``FLW-0921 No register leaf of clk for u_grid0/u_macro``. The search now runs through any buffer.
* The tiles count as sequential masters, so five SRAMs went on leaves of the macro tree, which clocks the tiles' pins ahead of their inner latency: setup read -425 ps at ``u_obuf2/u_macro/addr_in[2]``, hold repair found 2,556 endpoints and stopped at ``RSZ-0060 Max buffer count reached`` after 5,931 buffers. Leaves that clock only blocks are now left out.

The third attempt built the tree. The builder balanced the tiles' inner latency and the gated branches against the top's own registers with 259 BUFx12f delay buffers; the spine's gated registers are clocked about 860 ps after the clock pin, and the bound on ``rst_n`` (one period from the pin, latency ignored, but the port's input delay counts from the mean arrival) then fails by 37 ps. Hold repair after the tree added 3,189 buffers.

Global route
------------

No overflow. Worst groups at SS (``paths_grt.rpt``)::

    start to end           worst ps  endpoints
    port to flop              -37.0       5488
    flop to flop              -25.8       7527
    flop to sram                2.0        708
    port to tile                5.2         96
    flop to tile                5.3        904

Routing and the final report
----------------------------

Detailed routing took 93 minutes at 6 threads (peak 19.7 GB) and ended with no violation. The final report's static IR drop read 1.01%. Worst groups with the flow's SPEF (``paths_final.rpt``), SS for setup and FF for hold::

    corner SS: setup WNS -66.3 ps, TNS -1706.0 ps; hold WNS -2.2 ps, TNS -2.2 ps
    corner FF: setup WNS 98.7 ps, TNS 0.0 ps; hold WNS -31.5 ps, TNS -7281.7 ps
    start to end           worst ps  endpoints
    port to tile              -66.3         96
    flop to flop              -61.9       7527
    flop to tile               14.5        904
    flop to sram               14.7        708

Cells (``flow/scripts/report_cells.tcl`` on ``6_final.odb``, review finding R7): 31,504 standard cells, of which 12,467 logic, 4,707 flops, 117 clock gates, 746 clock-tree buffers, 10,283 hold buffers, 2,390 repair buffers and 794 port buffers; 28.0% LVT, 72.0% RVT, no SLVT. The planned line for gates, scan, hold and repair was 2,500: the hold buffers alone are four times that, caused by the tree above.

Sign-off
--------

``signoff run signoff/cloudbank_cs.toml --record``, whole, at 5 cores, with the tile as a hardened ``[[macro]]``. It passed 21 checks, among them lock, design, bench (14 runs), coverage, mutants, size, placement, equiv, grid, routing, parasitics, lvs, drc (216 of 1,078 windows, 93 minutes), ir, power, corners, constrained, exceptions, sdc, gatesim and goals. The first attempt of structure and crossings failed on twelve unread AHB-Lite inputs and on the bridge's crossings, which the configuration did not list; with the ``[[allow]]`` and ``[[crossing]]`` entries now committed, ``--only crossings,structure`` passes (9 of 9 and 7 of 7). Failed, each with its row in ``signoff/pending``: slack (setup -80.4 ps at SS, hold -25.0 ps at FF), clocks (port registers 92.5 ps from the mean, clock-pin slew 208 ps at TT on 24 pins), electrical (55 slew misses), macros (the tile's LEF in the database is the placed tile's) rtl (the netlist predates RTL freeze) and levels (the top merges the first tile's GDS, which the tile's own second run did not judge).

Changes for the next top run
----------------------------

* ``cts_pre.tcl`` gives the tree builder the root nets of ``clk`` and ``hclk`` and each gated branch as clock nets of their own, with ``-delay_buffer_derate 0``, as for the tile, where it cut the delay buffers from 41 to 9.
* The RTL at freeze gates the receivers' beat registers and other registers that ran while idle.
* The tile views come from the tile's second routed run, whose clock latency is lower.

Run 2
-----

Run 2 is built from the frozen RTL against the hand-off views of the tile after its branch balancing (``make views-tile``), with the clock distribution of ``flow/cloudbank_cs/clock_trunk.tcl`` in place of the stock tree. Placement ran at 6 threads, the clock tree and global route at 8 and detailed routing at 10 (the route stage runs global routing again first). Placed, the top read -3.6 ps setup at SS and -12.1 ps hold at FF with ideal clocks, 19,685 standard cells.

Clock distribution
~~~~~~~~~~~~~~~~~~

The first routed top showed where its misses came from: the tree builder balanced the tiles' inner latency and the gated branches against the spine's registers with 259 ``BUFx12f`` delay buffers, clocked the spine about 860 ps after the pin, and hold repair then needed 10,283 buffers. The trunk script builds the clock path from the entry to each row's tap itself, gives the tree builder only the nets below the taps (region roots, gate roots, gated branches and ``hclk``), and after the tree delays each region root and gated branch below its driver until its registers are clocked with the neighbouring tiles' port registers. The clock tree stage was run seven times on the placed database (about five minutes each) before the design below was kept:

=====  ===================================================================  ================================================================
Try    Trunk and targets                                                    Result after the tree
=====  ===================================================================  ================================================================
1      chain of taps up the spine, a target per row                         stopped: no arrival at the tiles' pins before timing was updated
2      as 1                                                                 gated branches left without a target; rows 58 ps apart at SS
3      tap buffers, taps evened out by ``BUFx12f``, one target (490 ps)     setup -0.9 ps, hold met with 2,245 hold buffers
4      taps evened out by ``BUFx4``                                         hold -37.1 ps at FF; median unit's branch 81 ps late
5      as 4, large gated branches on the tap                                median fixed; hold -37.1 ps at FF on SRAM inputs
6      tree along the spine, SRAMs on their own row's register tree         taps 322 to 329 ps, hold met, 3,239 hold buffers (old tile views)
7      as 6, on the balanced tile's views                                   setup +3.1 ps, hold -38.3 ps at FF on SRAM inputs (RSZ-0064)
=====  ===================================================================  ================================================================

Try 5 showed why a chain of taps does not serve: the trunk segment of one row is mostly wire (58 ps at SS, 42 ps at FF), and the ``BUFx4`` cells that evened the rows out at SS are mostly cell delay (25 ps at SS, 13 ps at FF), so rows evened out at SS came apart by up to 50 ps at FF. An SRAM of row 2 that had been hung on a leaf of row 3's tree was clocked 70 ps after its address register at FF, and hold repair could not mend it. The tree along the spine gives every row the same wire and the same cells; the taps then need only two ``BUFx4`` each at SS.

The hold misses of try 7 sit on SRAM inputs where a mux joins a short path (the address or data register) and the long write select, fanned out through a chain of five ``load_slew`` buffers. ``repair_timing`` buffers the net into the endpoint, which delays both, so it stopped to keep setup (RSZ-0064). ``flow/scripts/mend_hold.tcl`` puts the buffers on the input nearest the endpoint that only paths with setup to spare pass. On a copy of the try-7 database it took hold from -38.3 to -9.4 ps with 298 buffers and kept setup at +1.7 ps. An earlier form of it, which added one buffer at a time and read the setup slack again after each, cost 64 ps of setup inside the clock tree stage; why the slack it read there stayed high was not found. The script therefore runs only in the ECO stage on the routed top, and was not run again inside the clock tree stage. The global route stage's repair then met hold on its own (+6.2 ps at FF, setup -0.5 ps at SS).

Routing and the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing took 57 minutes at 10 threads (7,190 violations after the first round, none after the last). Routed, with the flow's SPEF (``paths_final.rpt``), setup read -65.6 ps at SS on one path, ``scan_in[77]`` into ``u_tile7``: a single port buffer drove 430 um of wire to the tile's scan input, at 1.6 ns of slew. Every other group met setup, and hold read -18.5 ps at FF on SRAM inputs and receiver registers.

The ECO stage (``make top-eco``) renamed 44 nets that shared a cell's name (the first clock tree runs named inserted buffers and nets from one counter), repaired 5 slew nets with 8 buffers, inserted 215 hold buffers and left the scan path at -21.3 ps. Its detailed route on 1,752 nets then stalled at 1,816 violations after three rounds (1,173 M1 and 608 M2 spacing), about 12 minutes a round, and was stopped. The tile's ECO stage, on 737 nets, routed clean with the same script. The routed database was then taken through the ECO stage with ``ECO_RENAME_ONLY=1``, which only mends the names, and through the final report and GDS again; the sign-off run below is on that database. The cause of the stall and the ECO stage that repaired this database are in "ECO stage in two rounds" further down.

The scan path is not repaired. In func mode ``scan_en`` is 0, and the ports ``scan_in[0]`` to ``scan_in[79]`` reach only the SI pins of the tiles' first scan flops, so the func SDC now declares them false into the tiles' scan inputs, and ``make check-scan-func`` proves the structure on the flat netlist (see "Own sign-off checks"). Shift mode still times them.

Sign-off
~~~~~~~~

The whole run (``signoff run signoff/cloudbank_cs.toml -j 10 --record``) on the renamed database passed structure, crossings, equiv, rtl's comparison, gatesim, lvs, routing, grid, parasitics, power, ir, bench, coverage and mutants, and met setup at every corner. Open:

* slack: hold -12.4 ps at FF on 19 endpoints, the stream inputs into the receivers' edge registers, ``u_rx1`` buffer data into ``u_ibuf1`` and ``ahb_hwdata`` into the AHB-Lite slave;
* electrical: 11 pins over the 320 ps slew limit at SS, worst the north-edge port buffer ``output470`` (396 ps);
* clocks: 14 register clock pins up to 127.7 ps of slew at TT against 60 ps, on the leaves of row 3's region tree, where the row's SRAM clock pins were hung 46 to 68 um from their drivers. Port registers lie within 18.2 ps of the mean arrival at SS.

The run's verdict was SIGNOFF FAIL: 23 checks passed, and macros, rtl and levels failed only on rows of the pending list from run 1 that no longer applied ("nothing fails under the pending row"). The rows were removed, and ``--only macros,rtl`` and ``--only levels``, each with its own ``--out``, then passed. Setup slack is +0.7 ps, hold -12.4 ps, power 106.4 mW (the eight tiles counted with their own run's 2.14 mW each, the SRAMs by their typical views), and the static drop 1.19% on VDD (8.4 mV) against 1.5%; drc ran on 216 of the 1,078 windows.

Clock figures
~~~~~~~~~~~~~

``make top-clocks`` on the final database with the extracted SPEF:

=====================================  ==============  ==============  ==============
Figure                                 SS (ps)         TT (ps)         FF (ps)
=====================================  ==============  ==============  ==============
registers, mean arrival                551.6           422.6           348.1
registers, earliest to latest          534.3-595.0     409.7-460.2     335.9-381.9
port registers, furthest from mean     18.2            16.0            14.6
tile clock pins                        342.5-353.3     266.6-276.2
tile port registers (pin + view)       524.3-593.0     402.5-454.4
top registers talking to each tile     549.9-563.6     419.2-431.8
=====================================  ==============  ==============  ==============

The spine is now clocked about 550 ps after the pin at SS, against about 860 ps in run 1. Cells after routing: 26,707 standard cells, of which 4,415 flops, 123 clock gates, 5,487 hold buffers (10,283 in run 1), 2,591 repair buffers, 794 port buffers, 32 trunk and tap buffers, 8 tap delay buffers, 315 balancing buffers below region roots and gates, 63 tree buffers and 389 dummy loads of the tree builder. The SRAM wrappers (``u_ibuf``, ``u_obuf``, ``u_grid``) hold 2,001 buffers, on the 708 SRAM inputs that need 50 ps of hold at every corner; the count by cause was not broken down further.

ECO stage in two rounds
~~~~~~~~~~~~~~~~~~~~~~~

Cause of the stall. The ECO's detailed route was run again on a copy of the renamed database with its violations written after each round (``-drc_report_iter_step 1``). It stopped at the same 1,173 M1 and about 600 M2 spacing violations whatever the edits were, and 530 of the 607 nets named in them were clock nets. The tree builder gives every clock net a non-default rule of double spacing (587 nets, rules ``CTS_NDR_*``). Read back from a routed database, those nets' access vias count against it, beside the cells' own M1 pins and the rails, which the first route had not counted. The ECO stage (``flow/scripts/eco.tcl``) now takes the rule off every net before its route; the rule had only guided the first route. With that, the first round's route had no violation after its first pass.

Further changes to the ECO stage, each from this run:

* Cells that stand as they were are locked while the placer legalises, so that only new and resized cells move (the stopped ECO had shifted 582 um of cells); nets whose pins changed without a cell moving (a buffer removed, pins swapped) are routed again as well.
* SRAM clock pins: where a leaf with an SRAM on it passes more than 60 ps at SS (``ECO_CLOCK_PIN_SLEW``), each SRAM on it gets a ``BUFx12f`` of its own at its clock pin, fed from the net above that leaf. Ten of the twelve SRAMs qualified (leaves at 101.9 to 200.2 ps at SS; ``u_obuf0`` and ``u_obuf1`` at 58.1 and 56.6 ps did not).
* Slew is repaired with a 15% margin (``ECO_SLEW_MARGIN``): this session's extraction found 5 of the 11 pins that sign-off found.
* Two rounds (``make top-eco``, also ``make tile-eco``). The first round repairs before its new clock nets have extracted wires, and the SRAMs that they feed came out clocked later than it saw: the final report after round 1 read hold -23.0 ps at FF, ``u_row0/served_q`` into ``u_grid0``'s ``ce_in``. The second round repairs on the first round's extraction.

=====  ====================================================================================  ==========================================
Round  Repair                                                                                Detailed route
=====  ====================================================================================  ==========================================
1      10 SRAM clock buffers; slew: 37 buffers on 23 nets, 12 resized; setup: 23 resized;    518 nets, 672 violations after the first
       hold: 1 buffer by ``repair_timing`` and 16 by ``mend_hold.tcl``; 269 cells placed     pass, none after the fourth; 15 minutes
2      slew: 2 buffers on 3 nets; setup: 12 resized; hold: 45 buffers                         105 nets, 65 and then none; 16 minutes
=====  ====================================================================================  ==========================================

Both rounds ran at 10 threads on a copy of the routed database (flow variant ``eco3``); the results were then copied into the run's own folder, so the final report, views and sign-off read them from there. In ``make``, ``top-eco`` runs the same two rounds on the flow's own database, after the name repair. The rows marked * are the scan path ``scan_in[77]`` into ``u_tile7``, which the report reads through the flow's SDC; the func SDC declares it false, and sign-off does not time it in func mode. The ECO's own view of setup before each round (-75.0 and -90.0 ps) is not sign-off's either; the final report after round 2 read hold +6.5 ps at FF and every other setup group met. Cells after the ECO stage: 26,988 standard cells (26,707 before).

Sign-off after the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole run (``signoff run signoff/cloudbank_cs.toml -j 8 --record``, 29 checks) gave SIGNOFF PASS, with the pending list empty for this level. Figures: setup +10.4 ps at SS and hold +5.4 ps at FF (func and shift alike), clock skew 38.8 ps, port skew 21.5 ps, clock-pin slew 48.8 ps at TT, power 106.5 mW with each tile counted with its own run's 2.14 mW and the SRAMs by their typical views (an estimate), static drop 1.19% (8.4 mV), cell area 4,119 um2, wire length 457,431 um. The SRAMs are clocked 562 to 605 ps after the pin at SS, against the registers' mean of 551.6 ps; the port registers lie within 18.6 ps of that mean at SS, 16.3 ps at TT and 14.8 ps at FF (``make top-clocks``).

The release bars (``signoff run signoff/cloudbank_cs.toml --release -j 8`` with an ``--out`` of its own, on the same database) gave SIGNOFF PASS with 30 checks passed; the tile's (``-j 4``) gave SIGNOFF PASS with 28. Neither is a release: the release run is a ``make signoff`` from a clean checkout.
