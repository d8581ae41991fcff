Cloudbank-CS integration notes
==============================

Cloudbank-CS is delivered as one hard block, ``cloudbank_cs``, with the eight ``cs_tile`` partitions placed and routed inside it. The chip sees only the top's ports, clocks, resets, scan chains and supply pins. The tile's budgets and clock figures are given as well, because they set the timing between the two levels and the top's own tree is built around them.

Both levels are signed off by the sign-off command, and every own check passes on the same build. Figures below name the run that gave them, and what is still open is listed under "Open items". Port behaviour, framing and the register map are specified in *Cloudbank-CS interface*.

Clocks and modes
----------------

==========  ===============  ===============  ===========================================================
Clock       Period           Pin              Notes
==========  ===============  ===============  ===========================================================
``clk``     888 ps           ``clk``, south   core clock, 1.125 GHz
``hclk``    5 ns or slower   ``hclk``, south  AHB-Lite clock, asynchronous to ``clk``
shift       10 ns            both pins        scan shift at 100 MHz on ``clk`` and ``hclk``
==========  ===============  ===============  ===========================================================

The uncertainty is 27 ps for setup and 8 ps for hold on every clock, with 5% derates early and late, and 10% on the SRAM arcs. Every path between ``clk`` and ``hclk`` passes the request and acknowledge handshake of the bridge and is bounded to 888 ps with the clock latency ignored (10 ns in shift), with no hold check.

=========  ===========  =============  ===================================================================
Mode       ``scan_en``  ``test_mode``  Behaviour
=========  ===========  =============  ===================================================================
``func``   0            0              clock gates follow their enables, synchronized resets are live
``shift``  1            1              every flop shifts, clock gates pass every edge, resets held off
=========  ===========  =============  ===================================================================

Each mode has one delivered SDC, ``constraints/cloudbank_cs_func.sdc`` and ``constraints/cloudbank_cs_shift.sdc``, with no switches. The implementation flow reads ``flow/cloudbank_cs/flow.sdc`` on top of the func SDC: it frees ``scan_en`` and ``test_mode`` so that shift paths get hold repair, and keeps the hold check of the tiles' scan inputs.

In ``func`` mode the top stops its whole core clock, tiles and SRAMs included, whenever it has nothing to do: the root clock gate at the clock entry closes when no link shows TVALID, no output shows TVALID, no register access is pending and no unit has work left. Only the receivers' TVALID and beat registers, the gate's enable, the reset and request synchronizers and the ``hclk`` domain stay clocked. The clock restarts from the first TVALID, access or reset, and nothing at the ports depends on it.

Top ports and budgets
---------------------

Port delays count from the mean clock arrival at the top's registers (``at_mean_arrival`` of the sign-off command's SDC helpers), not from the clock pin. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. Sign-off also holds the port registers of each clock within 5% of its period of that mean arrival (44.4 ps for ``clk``).

=================  ===================================================  ======  ===============  ===============  =========
Interface          Ports                                                Clock   Input max / min  Output max/min   Edge
=================  ===================================================  ======  ===============  ===============  =========
stream inputs      ``s_axis{k}_tvalid``, ``_tdata``, ``_tlast``         clk     400 / 0 ps                        south
stream ready       ``m_axis{k}_tready``                                 clk     400 / 0 ps                        north
stream outputs     ``m_axis{k}_tvalid``, ``_tdata``, ``_tlast``         clk                      355 / 0 ps       north
AHB-Lite           ``ahb_*``                                            hclk    2.5 ns / 0       2.5 ns / 0       south
scan, ``func``     ``scan_in``, ``scan_out`` (chain 91 on ``hclk``)     clk     100 / 0 ps       100 / 0 ps       S / N
scan, ``shift``    ``scan_in``, ``scan_out``, ``scan_en``               both    2.5 ns / 0       2.5 ns / 0       S / N
=================  ===================================================  ======  ===============  ===============  =========

The stream inputs have no TREADY, so every beat must be taken. The 400 ps input budget assumes the deserializers sit next to the south edge.

Resets are asynchronous at the pins and are timed from the clock's edge at its source, not from the mean arrival. The path from ``rst_n`` or ``hresetn`` to the first synchronizer stage, and from ``hresetn`` to the AHB-Lite slave's registers and the bridge's request register, which it holds from its assertion, is bounded to 888 ps (10 ns in shift), and the path from ``hresetn`` through one gate to ``ahb_hreadyout`` to 3,388 ps (12.5 ns in shift). Neither reset has a hold check.

Tile ports and budgets
----------------------

Every tile port is synchronous to ``clk`` and sits on the spine-facing edge. The budgets are ours and are derived in *Cloudbank-CS specification*, section "Tile port budgets". They count from the mean clock arrival at the tile's registers, and both modes keep them.

========================================================================  =========  ========  ========
Ports                                                                     Direction  Max (ps)  Min (ps)
========================================================================  =========  ========  ========
``evt_open``, ``evt_start``, ``nom_pt``, ``cfg_shift``                    in         160       10
``ghost_valid``, ``ghost_index``, ``ghost_data``                          in         160       10
``cand_valid``, ``cand_data``, ``res_ready``                              in         160       10
``rst_n`` (synchronous), ``scan_in``, ``scan_en``, ``test_mode``          in         160       10
``res_valid``, ``res_data``, ``evt_idle``, ``scan_out``                   out        120       -25
========================================================================  =========  ========  ========

Tile insertion delay
--------------------

The tile's Liberty views give the clock tree path from the ``clk`` pin to its registers. The figures below are from the hand-off views (``make views-tile``) of release run 4's tile (the hand-built clock root), written from its routed database and SPEF, one corner per session; the tiles of release runs 5 and 6 repeated it with the same sign-off figures. The registers' mean arrival is from ``make tile-clocks`` on the same database.

======  =================  ========================  ========================  ==============  ===================
Corner  Conditions         Min path, rise/fall (ps)  Max path, rise/fall (ps)  Mean (ps)       ``clk`` pin (fF)
======  =================  ========================  ========================  ==============  ===================
SS      0.63 V, 100 C      169.0 / 176.7             226.3 / 236.3             220.5           4.30
TT      0.70 V, 25 C       124.9 / 127.8             169.3 / 175.9             160.8           4.51
FF      0.77 V, 0 C        99.9 / 101.3              137.3 / 142.2             127.6           4.83
======  =================  ========================  ========================  ==============  ===================

The port registers of the tile lie within 17.8 ps of the mean at SS, 14.8 ps at TT and 13.3 ps at FF. The top's tree aims its registers at the tile pin's arrival plus the tile's mid insertion delay at SS, (169.0 + 236.3) / 2 = 202.7 ps with these views. Release 1.0's tile (the builder's tree at its root) had 181.8 to 239.7 ps at SS in tile run 2's views; a top built against one tile's views must not be used with the other's.

Clock tree of the top
---------------------

``clk`` enters at the south edge under the spine. A common run of ``BUFx12f`` repeaters takes it to the middle of the rows, where one node feeds a node for each pair of rows, and each of those feeds the taps of its two rows (``flow/cloudbank_cs/clock_trunk.tcl``). Every row thus sees the same wire and buffers at every corner. Each tap sits at the height of its row's two tile clock pins, which face each other across the spine, and drives:

* a ``BUFx12f`` that drives the ``clk`` pins of the row's two tiles and nothing else;
* a ``BUFx12f`` region root for the ungated registers of that row of the spine, whose tree the tree builder makes;
* a ``BUFx4`` gate root for the clock pins of that row's clock gates, so that balancing delay goes below each gate.

The south and north strips have taps of their own on the nearest pair node. After the tree the taps are evened out, and each region root and gated branch is delayed until its registers are clocked with the tile port registers, at the tiles' pin arrival plus the tile's mid insertion delay at SS. The trunk starts behind the root clock gate, and the twelve SRAM clock pins get drivers of their own in the tree stage. On release run 6's top the SRAMs are clocked 566.5 to 615.1 ps after the pin at SS, against a register mean of 576.2 ps. ``hclk`` has its own tree at the south end of the spine.

On release run 6's top with its extracted SPEF, the tiles' clock pins see the clock 353.2 to 385.5 ps after the ``clk`` pin at SS (273.4 to 296.1 ps at TT), and the top's registers 576.2 ps on average at SS, 426.0 ps at TT and 340.2 ps at FF, with its port registers within 33.4 ps of that mean at SS (``make top-clocks``); sign-off's ``port_skew_ns`` for the same run is 33.4 ps. The mean arrival is the top's insertion delay for balancing at the chip.

Resets
------

============  ==============  ==========================================================================
Reset         Minimum length  Clears
============  ==============  ==========================================================================
``rst_n``     20 ns           every ``clk`` register, the tiles included, and the core end of the bridge
``hresetn``   20 ns           the AHB-Lite slave and the hclk end of the bridge
============  ==============  ==========================================================================

Both resets are asserted asynchronously, synchronized by two flops in each domain that uses them, and used synchronously. With ``hclk`` slower than 5 ns, each reset lasts at least four ``hclk`` periods. The 20 ns covers the synchronizer in the 5 ns ``hclk`` domain and, in the tiles, the reset register, the clock-gate enable register and the gate's latch. During a core reset the output TVALID signals are low and input beats are discarded. ``ahb_hreadyout`` is low from the assertion of ``hresetn`` until two ``hclk`` edges after its release. The tile's ``rst_n`` comes from the top's synchronizer, and the tile leaves reset at the second ``clk`` edge after it rises.

Scan
----

All flops are ``SDFH`` scan flops, stitched by location after placement with one clock domain to a chain. The ``SDFH`` cells have only a QN output, so the data inverts along a chain.

===================  ======  ========================================  =================================
Chains               Count   Ports                                     Flops per chain
===================  ======  ========================================  =================================
tile chains          80      ``scan_in[79:0]``, ``scan_out[79:0]``     369 to 373 (release run 6)
top ``clk`` chains   11      ``scan_in[90:80]``, ``scan_out[90:80]``   up to 448 (release run 6)
top ``hclk`` chain   1       ``scan_in[91]``, ``scan_out[91]``         75 (release run 6)
===================  ======  ========================================  =================================

Chain k below 80 is chain k mod 10 of tile ``u_tile{k/10}``. The scan shift check shifted a pattern through all 92 chains of release run 6's routed top, 34,809 flops in all, with the tile's final netlist under its instances ("Own sign-off checks"). No chain may hold more than 500 flops. ``scan_en`` and ``test_mode`` are held at 0 in ``func``. In ``shift`` both are 1, and ``test_mode`` forces the clock gates on through the SE pin of the ICG and holds the synchronized resets off.

Power grid and IR drop
----------------------

==================  ============  =====================================================================  ==========
Level               Supply pins   Grid                                                                   IR budget
==================  ============  =====================================================================  ==========
``cs_tile``         M6 straps     M1 and M2 rails, M5 straps every 4.32 um, M6 straps every 5.4 um       1.5%
``cloudbank_cs``    M7 straps     as the tile, M5 across the SRAMs to their M4 pins, M7 every 5.4 um     1.5%
==================  ============  =====================================================================  ==========

The 3% static drop per rail is split evenly between the levels, because their drops add. That is 10.5 mV at each level at 0.7 V. The top joins the tiles' M6 straps from its M7 straps, with a 1.08 um halo around each tile and the M6 to M7 cuts at a 0.078 um pitch to keep the V6 spacing rule. The analysis takes 5 mW for each ``fakeram_256x64`` and 1.5 mW for each ``fakeram7_64x21``.

Sign-off's IR check passed at both levels (release run 6: tile 0.33%, 2.3 mV), with ideal supplies at each level's pins. The top's analysis counts each tile with its own run's 2.00 mW and read a drop of 1.02% (7.1 mV). Each level's drop is computed at its own pins, so the sum of the two levels stays within the 3% split by construction of the budgets, not by one analysis of both. The SRAMs' power comes from their typical views, so the top's figure is an estimate.

Macro views
-----------

=====================  =====  =====================================  =====================================================
Macro                  Count  Views                                  Caveat
=====================  =====  =====================================  =====================================================
``fakeram_256x64``     8      LEF, Liberty (typical only)            timing and power figures that rest on it are estimates
``fakeram7_64x21``     4      LEF, Liberty (typical only)            as above
``cs_tile``            8      LEF, Liberty at SS, TT and FF, GDS     from ``make views-tile``; the top is built against them
=====================  =====  =====================================  =====================================================

The SRAM arcs carry a 10% derate in the SDC in place of slow and fast views. Every figure that involves an SRAM path or SRAM power is an estimate. ``make views-tile`` writes the tile's views from its routed database and SPEF, one corner per session, and ``make views`` writes the hand-off views of both levels. The tile's Liberty is written with no driving cell on its inputs, so its arcs hold the tile's own delay and the top's drivers are timed against them.

Outline, pins and orientation
-----------------------------

================  ================  ================  ==========================================  ========
Level             Die (um)          Core (um)         Pins                                        Routing
================  ================  ================  ==========================================  ========
``cs_tile``       71.55 x 106.38    69.39 x 104.22    west edge, M4                               M1 to M6
``cloudbank_cs``  214.38 x 489.78   212.22 x 487.62   inputs south, outputs north, M5             M1 to M7
================  ================  ================  ==========================================  ========

The tile's pins run from south to north in the order of the data flow: scan, candidates, the event controls with ``clk`` at mid-height, ghosts and results. On the top, the south edge carries ``s_axis0`` and ``s_axis1`` under the west column, ``s_axis2`` and ``s_axis3`` under the east column, and the clocks, resets, test pins, AHB-Lite port and the top's own ``scan_in`` under the middle of the spine, with the tiles' ``scan_in`` on either side. The north edge carries the four outputs with their ``tready`` inputs and every ``scan_out``.

==============================  ===========  ==========================================================
Instances                       Orientation  Place
==============================  ===========  ==========================================================
``u_tile0``, 2, 4 and 6         MY           west column, pins turned to the spine
``u_tile1``, 3, 5 and 7         R0           east column
``u_ibuf{r}``                   MY           spine row r, pins toward the row controller
``u_obuf{r}``, ``u_grid{r}``    R0           spine row r, pins toward the row controller
==============================  ===========  ==========================================================

The channels between the tiles of a column are 5.364 to 5.412 um wide (release run 6), against at most 12 um.

Open items
----------

Release 1.3 ("Cloudbank-CS release notes") is release run 6: SIGNOFF PASS at both levels, and ``signoff run --release`` passes at both. ``cs_tile`` has setup +19.5 ps at SS and hold +8.4 ps at FF, ``cloudbank_cs`` setup +17.3 ps and hold +10.0 ps, port skew 33.4 ps, clock-pin slew 39.5 ps at TT and a static drop of 1.02%. Every own check passes on that build ("Own sign-off checks"), the top's idle power at 6.2% of full load and the tile's at 12.2%. ``signoff/pending`` is empty. Open:

* The routed top's clock at FF comes later than global route's estimate, because the extraction puts the coupling of the long M5 trunk runs on their far node; the ECO stage then adds over a hundred hold buffers.
* Every figure through or of the twelve SRAMs rests on their typical-only views and is an estimate.
