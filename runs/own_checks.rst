Own sign-off checks
===================

The project's own checks stand beside the sign-off command and judge what it does not: flat timing across the hierarchy, scan shift, the four-state reset, idle power, utilization, SLVT share, channel widths, clock-pin slew and the bit-slice slots after routing. ``make own-checks`` runs them all (``make signoff`` runs them after the sign-off command). Each prints one PASS or FAIL line with its figures and exits non-zero on a failure; a missing input, a tool that stops or an unread report is a failure.

Each was seen to fail on a bad input when it was written:

==========================  ============================================================  =============================================================
Target                      Bad input                                                     Result
==========================  ============================================================  =============================================================
``check-scan-tile``         SI of ``u_cand_regs/g_cand[1].type_q[1]`` tied to 0           chain 1 ends after 182 flops; 191 scan flops on no chain; FAIL
``check-scan-tile``         SE of the same flop tied to 0 (chain connected, no shift)     chain 1: 133 wrong bits from cycle 374; FAIL
``check-scan-top``          SE of ``u_event_ctrl/g_entry[0].u_gate_config`` tied to 0     chain 84: 123 wrong bits; FAIL
``check-four-state``        a 1 ns reset                                                  control outputs unknown in all 200 cycles, both levels; FAIL
``check-four-state``        ``cs_tile_ctrl`` with the enable registers reset to 0 (R3)    ``res_valid`` unknown for 200 cycles; FAIL
``check-four-state``        ``cs_link_tx`` whose gate enable lost its reset term           ``m_axis_tvalid`` unknown; FAIL
``check-power-tile``        VCD scope of a tile that was not dumped                       0 pins annotated; FAIL
``check-power-tile``        load window with start and end swapped                        empty window; FAIL
``check-utilization``       tile ceiling set to 50%                                       57.74% over 50%; FAIL
``check-utilization``       no final database                                             no database; FAIL
``check-slvt``              9,539 RVT cells of a tile copy swapped to SLVT                30.86% over 25%; FAIL
``check-channels``          ``u_tile6`` moved 8 um north                                  13.424 um between ``u_tile4`` and ``u_tile6``; FAIL
``check-bitslice-final``    three slotted registers moved three rows                      3 beyond the limit; FAIL
``check-bitslice-final``    the synthesis database                                        no slots recorded; FAIL
``check-clock-slew``        an SDC copy with a 20 ps ``-clock_path`` limit                every clock pin over the limit; FAIL
``check-flat-timing``       the top's netlist given as the tile's                         ``cs_tile is a leaf cell here``; FAIL
``check-flat-timing``       default inputs before a whole sign-off run                    cannot read ``final.v``; FAIL
``check-scan-func``         ``s_axis0_tdata[0]`` added to the ports to prove              reaches ``u_rx0/edge_data_q[0]`` D pin, no scan flop; FAIL
``check-bitslice-final``    one array register moved 5 um east (group summary)            group ``array`` 1151 of 1152 on slot, 5.000 um; FAIL
``check-bitslice-final``    the clock gates' 21 slots removed                             group ``clock_gate`` no slots found; FAIL
``check-power-tile``        an empty idle VCD (breakdown)                                 0.0% of the pins annotated; FAIL
``check-flat-timing``       an SDC copy without ``source .../sdc.tcl`` (port reference)   ``does not source sdc.tcl``; FAIL
``check-power-top-grt``     release run 3's placed top (no global routes)                 ``no global routes``; FAIL
``check-power-top``         one SRAM left out of the timer's design total less macros     ``design less macros 0.4071 mW``; FAIL in both windows
``check-flat-timing``       the shift SDC with ``test_mode`` held at 1 (release run 5)      ``the port-budget reference dropped no tile or SRAM register``; FAIL
==========================  ============================================================  =============================================================

Notes on what each reads and leaves out:

* Flat timing (``flow/checks/flat_timing.tcl``) reads the netlists and SPEF that a whole sign-off run writes for each level, every tile instance by ``read_spef -path``, and the committed SDC of each mode, one ``sta`` session for each mode and corner. OpenSTA passes no clock edge through an ASAP7 ICG whose SE pin is held at 1, which left the top's gated registers unclocked in shift mode; the script leaves ``test_mode`` free there instead, so paths behind it are timed for both of its values.
* Clock-pin slew applies only where an SDC sets ``set_max_transition -clock_path``. Neither level's SDC does, so the target reports that it does not apply; the sign-off command's own clock-slew limit (60 ps at TT) stands.
* The four-state check runs the RTL in Icarus with every flop unknown at the start. Its model of the ICG passes no edge on an unknown enable; a model that does let R3's fault through. It judges the control outputs that the interface names (``evt_idle``, ``res_valid``; ``m_axis*_tvalid``, ``m_axis*_tlast``, ``ahb_hreadyout``, ``ahb_hresp``) for 200 cycles after a 20 ns reset. Registers that reach no port are not seen.
* The idle-power check simulates the top bench's ``workload`` run on the level's netlist (the tile as ``u_tile0``; the other seven tiles from RTL), cuts the bench's load and idle windows out of one VCD, and reads each into openroad's ``report_power`` on the final database and its SPEF at TT. The standard-cell power excludes macros (the SRAMs, and the tiles at the top).
* The func-mode scan proof (``flow/checks/scan_func.tcl``) reads the flat netlists and follows each of ``scan_in[0]`` to ``scan_in[79]`` through buffers and inverters. It passes only if every load is the SI pin of a scan flop whose SE comes from ``scan_en`` with an even number of inversions, which is what the func SDC's false path from those ports into the tiles' scan inputs rests on.
* The idle-power check also breaks each window's power down by class (clock root ahead of the gates, clock gates, balancing buffers ahead of and below gates, tree below the gates, dummy loads, registers clocked and stopped, other logic) and fails if the classes do not add up to the total within 0.1%.
* The breakdown's second sum, the timer's design total less the macros, may differ from the check's own sum by the timer's single-precision rounding: half a unit in the last place of the design total for each instance. That bound is the tolerance where it exceeds 0.1% of the standard-cell power. At the top it is 0.009 mW idle and 0.29 mW under load (release run 5), because the SRAMs' power dominates the design total, so under load this cross-check would miss an error smaller than that; the cell count and the categories' sum are still compared exactly.
* Utilization ceilings are the project's (the tile's placement check at 70%, the top's floorplan at 60%); the specification gives only the tile's starting 58%.

Results of release run 6 (release 1.3)
--------------------------------------

Release run 6's build ("Release runs"): the tile as in release 1.1, the top of the mended RTL after its fourth ECO round. The scan, four-state and idle-power checks ran beside the top's sign-off run with ``--record`` (``own-checks-beside``), the layout checks after it (``check-layout``). Flat timing and the func-mode scan proof first stopped because the continuation did not point them at the record run's folder; they were run again on the same build with ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF_SS`` and ``FLAT_TOP_SPEF_FF`` naming ``build/signoff_record/cloudbank_cs``.

=========================  ========  ==========================================================================================
Target                     Verdict   Figures
=========================  ========  ==========================================================================================
``check-utilization``      PASS      tile 59.89% (ceiling 70%); top 12.34% of the core outside the macros (ceiling 60%)
``check-slvt``             PASS      tile 29 of 32,239 cells (0.09%); top 0 of 27,748 (0%); top with its eight tiles 0.08%
``check-channels``         PASS      six channels between tiles, 5.364 to 5.412 um (at most 12 um)
``check-bitslice-final``   PASS      3,522 of 3,522 scripted registers and gates on their slots
``check-scan-tile``        PASS      10 chains, 3,726 flops, lengths 369 to 373, 2 passes of 501 cycles
``check-scan-top``         PASS      92 chains (12 of the top and 80 through the tiles), 34,809 flops, lengths 75 to 448
``check-four-state``       PASS      tile 2 and top 10 control outputs known in 200 of 200 cycles after a 20 ns reset
``check-power-tile``       PASS      idle 0.141 mW against 1.151 mW under load: 12.2% (at most 15%)
``check-power-top``        PASS      idle 0.276 mW against 4.413 mW under load: 6.2% (at most 15%)
``check-clock-slew``       n/a       neither SDC sets ``set_max_transition -clock_path``
``check-flat-timing``      PASS      func SS: setup +17.3 ps, hold +27.5 ps; func FF: hold +9.4 ps;
                                     shift SS: hold +27.5 ps; shift FF: hold +6.9 ps, on the second run (above)
``check-scan-func``        PASS      80 ports reach only the SI pins of 80 scan flops whose SE is ``scan_en``, on the
                                     second run (above)
=========================  ========  ==========================================================================================

The tile's idle share is 12.2% against release run 5's 12.4% on the same tile: the bench's load window moved with the top's extra AHB-Lite wait state (10,404 to 19,681 ns against 10,370 to 19,647 ns), and the tile's full load with it (1.151 against 1.140 mW).

The top's power by class at TT in each window (mW; cells of each class, counted in each window):

==============================  ===============  =======  =======
Class                           cells            load     idle
==============================  ===============  =======  =======
clock root, ahead of the gates  17               0.092    0.092
clock gates                     128              0.064    0.002
balancing on ungated branches   18               0.021    0.021
balancing below the gates       241              0.234    0.001
tree below the gates            798              2.088    0.006
tree dummy loads                428              0.121    0.004
registers on ungated clocks     87               0.036    0.036
registers on gated clocks       4,577 load, 0    1.232    0.000
registers stopped               337 load, 4,914  0.001    0.014
other logic                                      0.526    0.101
total                                            4.413    0.276
==============================  ===============  =======  =======

Results of release run 5 (release 1.2)
--------------------------------------

Release run 5's build ("Release runs"): the tile as in release 1.1, the top with the root clock gate after its fourth ECO round. The scan, four-state and idle-power checks ran beside the top's sign-off run with ``--record`` (``own-checks-beside``), the layout checks after it (``check-layout``, with the flat-timing and func-mode scan inputs taken from that run's folder). Two checks failed there for faults of their own, were corrected, and were run again on the same build, each with the corrected script of the repository:

* ``check-power-top`` failed on its cross-sum alone. The timer's design total less the macros read 0.2782 mW idle against the check's own 0.2785 mW, 0.103% apart against a 0.1% tolerance. The timer's total differs from the double-precision sum of its own instances by 0.29 uW idle (and 0.13 uW under load), since it adds in single precision and the SRAMs' 1.55 mW of leakage sets its last place. The tolerance now covers that rounding. Run again (commit 65cf440): PASS, 6.2%.
* ``check-flat-timing`` stopped in both shift sessions, because the port-budget reference measured nothing: the shift SDC holds ``test_mode`` at 1, and OpenSTA then passes no edge through the root clock gate, so every register behind it, tiles and SRAMs included, was unclocked when the SDC measured the mean arrival. The check used to free ``test_mode`` only after the SDC; it now leaves the line out before the SDC is read. Run again on the same netlists and SPEF: PASS: shift SS setup +4,216.7 ps, hold +24.2 ps; shift FF hold +9.4 ps, the figures of the top's sign-off run in shift.

=========================  ========  ==========================================================================================
Target                     Verdict   Figures
=========================  ========  ==========================================================================================
``check-utilization``      PASS      tile 59.89% (ceiling 70%); top 12.41% of the core outside the macros (ceiling 60%)
``check-slvt``             PASS      tile 29 of 32,239 cells (0.09%); top 0 of 28,257 (0%); top with its eight tiles 0.08%
``check-channels``         PASS      six channels between tiles, 5.364 to 5.412 um (at most 12 um)
``check-bitslice-final``   PASS      3,522 of 3,522 scripted registers and gates on their slots
``check-scan-tile``        PASS      10 chains, 3,726 flops, lengths 369 to 373, 2 passes of 501 cycles
``check-scan-top``         PASS      92 chains (12 of the top and 80 through the tiles), 34,804 flops, lengths 75 to 448
``check-four-state``       PASS      tile 2 and top 10 control outputs known in 200 of 200 cycles after a 20 ns reset
``check-power-tile``       PASS      idle 12.4% of full load (at most 15%)
``check-power-top``        PASS      idle 0.279 mW against 4.477 mW under load: 6.2% (at most 15%), on the second run; the
                                     run itself failed on the cross-sum (above)
``check-clock-slew``       n/a       neither SDC sets ``set_max_transition -clock_path``
``check-flat-timing``      PASS      func SS: setup +1.3 ps, hold +24.2 ps; func FF: hold +9.4 ps;
                                     shift SS: hold +24.2 ps; shift FF: hold +9.4 ps, on the second run (above)
``check-scan-func``        PASS      80 ports reach only the SI pins of 80 scan flops whose SE is ``scan_en``
=========================  ========  ==========================================================================================

The top's power by class at TT in each window of the second run (mW; cells of each class, counted in each window):

==============================  ===============  =======  =======
Class                           cells            load     idle
==============================  ===============  =======  =======
clock root, ahead of the gates  17               0.091    0.091
clock gates                     128              0.064    0.002
balancing on ungated branches   18               0.021    0.021
balancing below the gates       244              0.234    0.001
tree below the gates            802              2.136    0.006
tree dummy loads                432              0.137    0.008
registers on ungated clocks     87               0.036    0.036
registers on gated clocks       4,572 load, 0    1.219    0.000
registers stopped               337 load, 4,909  0.001    0.014
other logic                                      0.539    0.101
total                                            4.477    0.279
==============================  ===============  =======  =======

In idle, 87 registers (1.7%) are still clocked, the always-on branch and the ``hclk`` domain. Under load the root gate is open for most cycles (93.3% of the registers clocked), and the gated tree is half of the power.

Results of release run 4 (release 1.1)
--------------------------------------

Release run 4's build ("Release runs"): the tile with its hand-built clock root, the top after its fourth ECO round. The scan, four-state and idle-power checks ran beside the top's sign-off run (``own-checks-beside``), the layout checks after it (``check-layout``, with the flat-timing and func-mode scan inputs taken from that run's folder, ``build/signoff_record/cloudbank_cs``, since the top's sign-off run was the one with ``--record``).

=========================  ========  ==========================================================================================
Target                     Verdict   Figures
=========================  ========  ==========================================================================================
``check-utilization``      PASS      tile 59.89% (ceiling 70%); top 11.78% of the core outside the macros (ceiling 60%)
``check-slvt``             PASS      tile 29 of 32,239 cells (0.09%); top 0 of 26,579 (0%); top with its eight tiles 0.08%
``check-channels``         PASS      six channels between tiles, 5.364 to 5.412 um (at most 12 um)
``check-bitslice-final``   PASS      3,522 slots (3,501 registers and 21 gates) on their slots, every group at 0 rows and 0 um
``check-scan-tile``        PASS      10 chains, 3,726 flops, lengths 369 to 373, 2 passes of 501 cycles
``check-scan-top``         PASS      92 chains (12 of the top and 80 through the tiles), 34,515 flops, lengths 75 to 422
``check-four-state``       PASS      tile 2 and top 10 control outputs known in 200 of 200 cycles after a 20 ns reset
``check-power-tile``       PASS      idle 0.141 mW against 1.140 mW under load: 12.4% (at most 15%)
``check-power-top``        FAIL      idle 2.769 mW against 5.468 mW under load: 50.6%; the clock root 1.438 mW (106 cells),
                                     other logic 0.855 mW (the link inputs' port and hold buffers), ungated registers
                                     0.159 mW, ungated balancing 0.150 mW
``check-clock-slew``       n/a       neither SDC sets ``set_max_transition -clock_path``
``check-flat-timing``      PASS      func SS: setup +17.3 ps, hold +21.7 ps; func FF: hold +9.4 ps; shift SS: hold +21.7 ps;
                                     shift FF: hold +9.4 ps (both levels' netlists and SPEF of their whole sign-off runs)
``check-scan-func``        PASS      80 ports reach only the SI pins of 80 scan flops whose SE is ``scan_en``
=========================  ========  ==========================================================================================

Results on the routed levels
----------------------------

These are the results of tile run 2 and top run 2, before release 1.0. The tile is its second routed run after both ECO stages (signed off); the top is its second routed run, on the frozen RTL with the spine clock tree, after the two rounds of its ECO stage (signed off), checked after its whole sign-off run. The tile's figures are unchanged from the runs before the top's ECO stage; the top's rows, flat timing and the func-mode scan proof were run again on it. The scan and power simulations of the top put the tile's final netlist under its instances (``u_tile0`` only, for power). Flat timing and the func-mode scan proof read the netlists and SPEF of both levels' whole sign-off runs.

=========================  ========  ==========================================================================================
Target                     Verdict   Figures
=========================  ========  ==========================================================================================
``check-utilization``      PASS      tile 60.26% (ceiling 70%); top 11.89% of the core outside the macros (ceiling 60%)
``check-slvt``             PASS      tile 32 of 32,599 cells (0.10%); top 0 of 27,000 (0%); top with its eight tiles 0.09%
``check-channels``         PASS      six channels between tiles, 5.364 to 5.412 um (at most 12 um)
``check-bitslice-final``   PASS      3,522 scripted registers and 21 gates on their slots, every group at 0 rows and 0 um
``check-scan-func``        PASS      80 ports reach only the SI pins of 80 scan flops whose SE is ``scan_en``
``check-scan-tile``        PASS      10 chains, 3,726 flops, lengths 369 to 373, 2 passes of 501 cycles
``check-scan-top``         PASS      92 chains (12 of the top and 80 through the tiles), 34,515 flops, lengths 75 to 422
``check-four-state``       PASS      tile 2 and top 10 control outputs known in 200 of 200 cycles after a 20 ns reset
``check-power-tile``       FAIL      idle 0.282 mW against 1.282 mW under load: 22.0% (at most 15%); registers clocked per cycle
                                     0.7% idle and 8.0% under load; 31 events in the load window, mean occupancy 161.8 cycles
``check-power-top``        FAIL      idle 2.717 mW against 5.437 mW under load: 50.0% (49.1% before the ECO stage); registers
                                     clocked per cycle 2.7% idle and 17.0% under load; the bench's mean tile occupancy 168.9 cycles
``check-clock-slew``       n/a       neither SDC sets ``set_max_transition -clock_path``
``check-flat-timing``      PASS      func SS: setup +10.4 ps, hold +9.8 ps; func FF: hold +2.8 ps; shift SS: hold +17.6 ps;
                                     shift FF: hold +2.8 ps. Paths across the tile edge: setup +120.6 ps into the tiles and
                                     +49.6 ps out of them at SS, hold +37.5 ps and +48.0 ps at FF. With the reference over
                                     every level's registers (before the fix below): setup -1.8 ps at SS on ``u_tx1/m_tlast``
=========================  ========  ==========================================================================================

Idle power, by class, at TT (the flow's SPEF; mW; cell counts of each class), top run 2 before its ECO stage; after it the top reads 5.437 mW under load and 2.717 mW idle, its clock root 1.419 mW with the ten SRAM clock buffers (105 cells) and other logic 0.800 mW idle:

==============================  =====  ======  ======  ======  ======  ======
Class                           Tile   load    idle    Top     load    idle
==============================  =====  ======  ======  ======  ======  ======
clock root, ahead of the gates  12     0.131   0.131   95      1.327   1.327
clock gates                     21     0.015   0.009   123     0.070   0.048
balancing on ungated branches   9      0.070   0.070   50      0.161   0.161
balancing below the gates       39     0.008   0.000   273     0.116   0.001
tree below the gates            278    0.252   0.002   672     1.042   0.005
tree dummy loads                102    0.031   0.008   389     0.151   0.031
registers on ungated clocks     26     0.036   0.037   170     0.158   0.161
registers on gated clocks       3,700  0.471   0.011   4,537   1.140   0.095
other logic                            0.267   0.016           1.168   0.788
total                                  1.282   0.282           5.334   2.616
==============================  =====  ======  ======  ======  ======  ======

At the tile, 74% of the idle power is the clock network ahead of its gates: a tree of 12 ``BUFx12f`` that the builder made for the 21 gate clock pins beside the clock pin, nine delay buffers on the enable registers' branch and 102 dummy loads. At the top, it is the trunk, taps, region roots and gate-root trees (1.327 mW), and the link data that the testbench toggles while TVALID is low, which reaches the port buffers, hold buffers and the D pins of the receivers' beat registers (other logic, 0.79 mW). Neither has been fixed yet: the fixes are a single small root buffer for the gates' clock pins, no delay chain on ungated branches, no dummy loads, and gating the tile's 18 setting registers (an RTL change this failing report would justify).

Flat timing read the routed netlists and SPEF of both levels' whole sign-off runs (tile run 2 after both ECO stages, top run 2). The session found 1,229 drivers not fully annotated, none of them with a load, which the check allows. Across the tile edge every path now meets with margin, against -243.5 ps setup and -65.0 ps hold on the first routed top: the top's registers that talk to each tile are clocked within 10 ps of the tile's port registers. Before the top's ECO stage the remaining misses were the top's own hold at FF, the class that sign-off also reported (stream inputs into the receivers, receiver data into the input buffers). After it, hold met in all four sessions (+2.8 ps at FF), and one setup miss of -1.8 ps at SS in func mode remained on ``u_tx1/m_tlast``, the input ``m_axis1_tready`` into the transmitter, which sign-off's whole run times at +11.6 ps. Read with the full clock path in a session of its own, the cells, wires and clock arrivals of the path agreed with sign-off's to the picosecond; what differed was the input budget's reference. The SDC counts port budgets from the registers' mean clock arrival, and in the flat session that mean took in the tiles' registers (561.8 ps at SS, against the top's 551.6 ps), so the 400 ps input delay started at a register inside ``u_tile0``, 13.4 ps later than sign-off's reference.

The check now takes the reference as the top's own session does (PORT-BUDGET REFERENCE in ``flow/checks/flat_timing.tcl``): each time the SDC sources the sign-off command's ``sdc.tcl``, the measurement of the registers' arrivals is wrapped so that it leaves out the clock pins inside a tile and the SRAMs', which are blocks at the top's sign-off. The session prints how many entries it left out and stops if it left out none, or if the SDC does not source ``sdc.tcl``. Run on the same netlists and SPEF (top run 2 after its ECO stage, tile run 2), all four sessions pass: func SS setup +10.4 ps, the figure of the top's whole sign-off run.
