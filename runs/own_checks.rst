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
==========================  ============================================================  =============================================================

Notes on what each reads and leaves out:

* Flat timing (``flow/checks/flat_timing.tcl``) reads the netlists and SPEF that a whole sign-off run writes for each level, every tile instance by ``read_spef -path``, and the committed SDC of each mode, one ``sta`` session for each mode and corner. OpenSTA passes no clock edge through an ASAP7 ICG whose SE pin is held at 1, which left the top's gated registers unclocked in shift mode; the script leaves ``test_mode`` free there instead, so paths behind it are timed for both of its values.
* Clock-pin slew applies only where an SDC sets ``set_max_transition -clock_path``. Neither level's SDC does, so the target reports that it does not apply; the sign-off command's own clock-slew limit (60 ps at TT) stands.
* The four-state check runs the RTL in Icarus with every flop unknown at the start. Its model of the ICG passes no edge on an unknown enable; a model that does let R3's fault through. It judges the control outputs that the interface names (``evt_idle``, ``res_valid``; ``m_axis*_tvalid``, ``m_axis*_tlast``, ``ahb_hreadyout``, ``ahb_hresp``) for 200 cycles after a 20 ns reset. Registers that reach no port are not seen.
* The idle-power check simulates the top bench's ``workload`` run on the level's netlist (the tile as ``u_tile0``; the other seven tiles from RTL), cuts the bench's load and idle windows out of one VCD, and reads each into openroad's ``report_power`` on the final database and its SPEF at TT. The standard-cell power excludes macros (the SRAMs, and the tiles at the top).
* The func-mode scan proof (``flow/checks/scan_func.tcl``) reads the flat netlists and follows each of ``scan_in[0]`` to ``scan_in[79]`` through buffers and inverters. It passes only if every load is the SI pin of a scan flop whose SE comes from ``scan_en`` with an even number of inversions, which is what the func SDC's false path from those ports into the tiles' scan inputs rests on.
* The idle-power check also breaks each window's power down by class (clock root ahead of the gates, clock gates, balancing buffers ahead of and below gates, tree below the gates, dummy loads, registers clocked and stopped, other logic) and fails if the classes do not add up to the total within 0.1%.
* Utilization ceilings are the project's (the tile's placement check at 70%, the top's floorplan at 60%); the specification gives only the tile's starting 58%.

Results on the routed levels
----------------------------

The tile is its second routed run after the ECO stage; the top is its first routed run (before RTL freeze, against the first routed tile's views). The scan and power simulations of the top put the tile's final netlist under its instances (``u_tile0`` only, for power).

=========================  ========  ==========================================================================================
Target                     Verdict   Figures
=========================  ========  ==========================================================================================
``check-utilization``      PASS      tile 60.08% (ceiling 70%); top 12.89% of the core outside the macros (ceiling 60%)
``check-slvt``             PASS      tile 32 of 32,472 cells (0.10%); top 0 of 31,504 (0%); top with its eight tiles 0.09%
``check-channels``         PASS      six channels between tiles, 5.364 to 5.412 um (at most 12 um); tiles to spine SRAMs 8.10 um
``check-bitslice-final``   PASS      3,522 of 3,522 scripted registers and gates on their slots, none beyond two rows or 1 um
``check-four-state``       PASS      tile 2 and top 10 control outputs known in 200 of 200 cycles after a 20 ns reset
``check-scan-tile``        PASS      10 chains, 3,726 flops, lengths 369 to 373, 2 passes of 501 cycles
``check-scan-top``         PASS      92 chains (12 of the top and 80 through the tiles), 34,515 flops, lengths 75 to 422
``check-power-tile``       FAIL      idle 0.282 mW against 1.275 mW under load: 22.2% (at most 15%); registers clocked per cycle
                                     0.7% idle and 8.0% under load; 31 events in the load window, mean occupancy 161.8 cycles
``check-power-top``        FAIL      idle 6.903 mW against 9.425 mW under load: 73.2%; registers clocked per cycle 10.9% idle and
                                     24.8% under load; the bench's mean tile occupancy 168.9 cycles
``check-clock-slew``       n/a       neither SDC sets ``set_max_transition -clock_path``
``check-flat-timing``      FAIL      func SS: setup -243.5 ps (worst into the tiles), hold -51.1 ps; func FF: setup -17.5 ps,
                                     hold -65.0 ps; shift SS: hold -30.8 ps; shift FF: hold -31.2 ps
=========================  ========  ==========================================================================================

The load window is 10,369.6 to 19,646.6 ns and the idle window 19,870.3 to 21,646.3 ns of the top bench's ``workload`` run (TT, the flow's SPEF). At the tile, the idle figure fell from 0.63 mW (0.39 of load, first routed run, placement parasitics) to 0.282 mW once the delay buffers ahead of the gates went; what remains is the clock at the root and the gates' clock pins, the nine delay buffers on the enable registers' branch and leakage. The top's figure is that of the RTL before the idle-power gating and of a tree with 259 delay buffers and 10,283 hold buffers; it has not been measured on the frozen RTL.

Flat timing read the top's routed netlist and SPEF from its whole sign-off run, and the tile's netlist and SPEF from the first routed tile's whole sign-off run, the tile against whose views the top was built (``make check-flat-timing FLAT_TILE_NETLIST=... FLAT_TILE_SPEF_SS=... FLAT_TILE_SPEF_FF=...``). The session found 1,221 drivers not fully annotated, none of them with a load, which the check allows. The worst paths run from the row controllers into the tiles at SS and from the tiles' candidate registers into the row controllers' capture registers at FF: the top's tree clocks its spine about 860 ps after the pin, against the tile's inner latency of 300 to 375 ps, and the tile's views at the top do not show all of that. The next top run, on the second tile and with a clock net per gated branch, is where this is to be judged again.
