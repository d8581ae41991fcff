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
