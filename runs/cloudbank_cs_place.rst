Top through placement at 888 ps
================================

We took ``cloudbank_cs`` through synthesis (tiles as black boxes, SRAMs as macros), the floorplan scripts (tiles and SRAMs placed by query, pins on the south and north edges, the power grid), the scan swap and stitch, global and detailed placement and setup repair, at 6 threads. Timing is at SS for setup and FF for hold, with ideal clocks, placement parasitics, 5% OCV derates, 10% on the SRAMs and the specified uncertainties. SRAM figures rest on their typical-only views and are estimates. The tiles are timed by abstracts that ``make top-tile-abstract`` writes from the placed tile, one corner a session, so every figure that involves a tile port is an estimate as well.

The last run is reproduced by::

    make top-tile-abstract top-place TOP_WORK=build/pd_top

which also runs the flow check of all three SDC readings, the path report, the cell count and ``flow/checks/check_top.tcl``. ``TOP_WORK`` kept these runs apart from the CI's top synthesis, which shares the default ``build/cloudbank_cs``.

Runs
----

Area is the standard-cell area after detailed placement. Hold is before the clock tree, so its misses (flops into the SRAMs' inputs) wait for the tree and its hold repair. Overflow is that of a trial global route on the placed database, run only on the last run.

===  ================================================  ============  ========  =========  ===============  ========  ===  ===========  ===============================
Run  Change                                            Stage         WNS (ps)  TNS (ps)   Hold (ps)        Overflow  DRC  Area (um2)   Checks
===  ================================================  ============  ========  =========  ===============  ========  ===  ===========  ===============================
1    first run, stock adder map, no unit regions       placed        -725.9    -363,456   -12.4 / -2,706   --        --   3,236        check_top 8 failed
2    unit regions as placement groups                  global place  --        --         --               --        --   --           GPL-0307
3    no buffers kept by timing-driven placement        detail place  --        --         --               --        --   --           DPL-0036, 935 cells
4    regions released after global placement           placed        -513.0    -73,551    -12.4 / -2,506   --        --   3,677        supplies, check_top failed
5    port registers fenced, setup repair               placed        -31.7     -93.1      -12.4 / -490     --        --   3,640        check_top 9 failed
6    tile at G = 12, tile views fixed, port gates      placed        -7.2      -16.1      -12.3 / -411     --        --   3,620        VSS grid failed
7    grid SRAM against the output buffer               global place  --        --         --               --        --   --           GPL-0305
8    wider spine middle beside the grid SRAMs          placed        -5.4      -31.2      -12.1 / -350     --        --   3,636        138 slew misses
9    test_mode timed, port buffers at their pins       placed        -9.5      -121.8     -12.6 / -368     0         --   3,636        all passed
===  ================================================  ============  ========  =========  ===============  ========  ===  ===========  ===============================

Runs 5 and 6 are top runs 1 and 2 of the table of runs. Runs 1 to 5 used views of the placed tile at G = 16 (77.0 x 114.5 um), runs 6 to 9 those of the tile at G = 12 (71.6 x 106.4 um); the floorplan took both sizes from the LEF.

Run 1: timing and logic depth
-----------------------------

The first run placed every unit in the spine, since all their connections meet there: the receivers, median unit and registers at the height of rows 0 and 1, transmitter 0 beside row 0 and 200 um from its pins. Its SS report::

    u_median -> u_event_ctrl     -725.9   u_median/digit_q[3] -> u_event_ctrl/g_record[3].nominal_q[4]
    m_axis0_tready -> u_tx0      -316.7   m_axis0_tready -> u_tx0/pending_q[4]
    u_regs -> u_regs             -293.5   u_regs/g_count[2].value_q[0] -> u_regs/g_count[2].value_q[30]

The median path ran through a ripple chain of the stock adder map's ``FAx1`` and ``HAxp5`` cells; the counters had the same chains. We left the adder map out (``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``), which removed both. The ``tready`` path needs the transmitter at its pins, since 400 ps of the period are outside. The worst path of all (-1,767.6 ps) was flow-only: with the test pins free, ``test_mode`` reached ``ahb_hreadyout`` through the reset synchronizer's bypass.

Runs 2 to 4: unit regions
-------------------------

We put each strip's units in an inclusive region (south strip: receivers, median, event control, AHB-Lite block, reset synchronizers; north strip: transmitters; spine row r: row controller r and its SRAM wrappers). The placer holds a region's members inside it, but treats every other cell as excluded from all regions::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum ...
    [ERROR DPL-0036] Detailed placement failed.   (935 instances, mostly wire* and output* buffers)

The buffers that timing-driven placement keeps, and later those of repair, join no group and found too little room outside the regions. ``GPL_KEEP_OVERFLOW = 0`` cured the first; for the second the regions now only guide global placement and are removed right after it (``flow/cloudbank_cs/global_place_post.tcl``). The units stayed in their strips through legalization. Run 4 then showed -513 ps on the start of the median unit (a 300-load fanout of ``median_start`` built as a chain of seven buffers by design repair) and 6,142 supply pins of repair buffers off the grid, which a ``global_connect`` after detailed placement fixed.

Runs 5 and 6: port logic and the tile views
-------------------------------------------

Run 5 fenced each tile's port registers into the strip between the tile and its row's SRAMs and added setup repair after legalization (``flow/cloudbank_cs/detail_place_post.tcl``); the row registers had stood 37 to 56 um from the tile pins. Two findings followed:

* Paths out of the tiles read clock-to-output of about -2,062 ps. A placed tile has no clock tree, and ``write_timing_model`` gave the unbuffered nets behind its clock gates as a 2,468 ps clock tree path, which the top, with ideal clocks, took off every output arc. The abstract script now zeroes that path for a tile without a tree; its arcs already assume an ideal clock at the registers.
* ``res_valid``, ``evt_idle`` and ``res_ready`` were still 27 to 35 um from their tiles: a synchronous-reset gate stood before the capturing flop, or an inverter shared with row logic after the launching one. The port fence now takes those cells too.

Run 6 passed every floorplan check at -7.2 ps, but the flow check failed::

    [ERROR PSM-0069] Check connectivity failed on VSS.
    [WARNING PSM-0038] Unconnected shape on net VSS at (109.404um, 95.571um) - (112.590um, 95.589um), layer: M1.

Between each grid SRAM and the output buffer the row halos left rows 3.19 um wide, narrower than an M5 strap pair and its 4.32 um pitch. Run 7 moved the grid SRAM against the output buffer and diverged in global placement (GPL-0305); run 8 widened the spine middle from 16.2 to 19.44 um instead, which leaves 4.8 um rows on both sides.

Runs 8 and 9: ports
-------------------

Run 8 met the grid check, but ``report_check_types`` found 138 slew misses: ``test_mode``, held constant in the flow, had no port buffer and drove the clock gates' SE pins at up to 6.4 ns of slew, and the port buffers of the tiles' scan outputs sat next to the tiles and drove 400 um to the north edge (340 ps against 320), which resizing cannot mend. Run 9 times ``test_mode`` in the flow like ``scan_en`` (bounded by the 7.5 ns that the shift mode leaves) and moves each port buffer to its pin after global placement, so that repair buffers the inner net. It ends with no slew, capacitance or fanout miss.

Run 9
-----

::

    corner SS: setup WNS -9.5 ps, TNS -121.8 ps; hold WNS 29.6 ps, TNS 0.0 ps
    corner FF: setup WNS 213.1 ps, TNS 0.0 ps; hold WNS -12.6 ps, TNS -367.8 ps
    check_top: all checks passed
    Flow check: passed   (flow SDC with unconstrained endpoints, func and shift SDC names)
    Total          6001533        775557           12.92%             0 /  0 /  0   (trial global route)

Setup repair after legalization reached +0.1 ps by its own estimate; the final legalization left 29 endpoints below zero at SS, all in three groups, each caused by logic depth in the RTL and not by distance:

==========================================================================  ========  =========  ======================================================================
Path                                                                        Worst     Endpoints  Cause
==========================================================================  ========  =========  ======================================================================
``u_median/sum_q`` to ``u_event_ctrl/g_record[*].nominal_q``                -9.5 ps   24         the rounding cycle adds the two 34-bit carry-save halves, rounds and
                                                                                                 saturates in one cycle, 17 cells, and fans out to the four records
``u_event_ctrl/median_start`` to ``u_median/active_q``, ``digit_q``         -3.6 ps   4          ``start`` selects the sums into the first bit-sorting step in the same
                                                                                                 cycle and loads about 300 flops through a buffer tree
``u_rx2/beat`` to ``u_event_ctrl/space_q``                                  -1.1 ps   1          the accept decision across the four links, 16 cells
==========================================================================  ========  =========  ======================================================================

A register on the median's result before the record write, or the rounding add split over two cycles, would clear the first group at the cost of a cycle of latency. The next worst groups are ``m_axis0_tready`` into transmitter 0 (+5.1 ps), flops into the SRAMs (+40.7 ps) and the tiles' scan outputs to their ports (+70.5 ps). Tile ports have at least +143.9 ps at their inputs and +428.1 ps from their outputs.

Cells after placement (``cells_place.rpt``): 19,787 standard cells, 4,655 scan flops in 11 chains of at most 417 ``clk`` flops and one of 75 ``hclk`` flops, 7,111 LVT (35.9%), 12,676 RVT (64.1%) and no SLVT, since ``ASAP7_USE_VT = LVT RVT`` leaves SLVT out of synthesis and repair. Standard cells take 9.9% of the 36,726 um2 of core that the macros leave free.

Stage times of run 9: synthesis 1:27, floorplan 1:52, placement 11:11 (global placement 5:31, design repair 1:27, legalization with setup repair 3:23), and about 6 minutes of flow checks; 26:50 in all.

The floorplan check failing
---------------------------

On a copy of run 9's database with ``u_tile0`` turned to R0 in place, ``u_ibuf2``'s macro moved 100 um south into row 1, and the ``s_axis0_tvalid`` pin moved to the north edge, ``check_top.tcl`` reported::

    FAIL orientation u_tile0          west column, R0, expected MY
    FAIL spine channel u_tile0        no spine rows
    FAIL spine row u_ibuf2/u_macro    (80.73 164.10) to (97.45 206.10), row 2 from 254.35 to 360.73 um
    FAIL macro overlaps               1 pairs
    FAIL macro halos                  14 cells within 1.08 x 1.08 um of a macro
    FAIL pin sides                    1 ports off their edge s_axis0_tvalid
    check_top: 6 checks failed

and exited with status 1; on run 9's own database it passes all 78 items.

The early sign-off run on run 9's database (``signoff run signoff/cloudbank_cs.toml --early``) passed lock, placement (taps), exceptions, constrained and sdc in both modes.

Not run
-------

The clock tree, hold repair, routing and timing with propagated clocks were not run. Hold is therefore not judged here. The tile views are abstracts of a placed tile with ideal clocks; the top has not been timed against a routed tile or flat.
