Top idle power: clock trials
============================

The own idle-power check fails at the top: 2.988 mW idle against 5.708 mW under load at TT (52.3%, at most 15%) on release run 3's routed top ("Release runs"). These trials change the top's clock distribution only (``flow/cloudbank_cs/clock_trunk.tcl``, ``cts_post.tcl``) and judge it at global route. None of them is the design as built: both options stay off by default.

Method
------

Every trial starts from the placed database of release run 3's top (its ``3_place.odb``, against release run 3's tile views) and runs the committed clock tree stage and global route (``make top-cts top-grt``, 4 threads) in a build folder of its own, with the option named on the command line. ``make check-power-top-grt`` (``flow/checks/power/export_global_route.tcl``, then the idle-power check) writes a netlist, a database and a SPEF from the global-routed database, the clock nets with the clock wire RC, and runs the top testbench's ``workload`` on that netlist, with release run 3's tile netlist as ``u_tile0``. On release run 3's own global-routed database it reads 2.892 mW idle and 5.658 mW under load (51.1%), against 52.3% from the routed and extracted run, so the figures here compare with each other, and with the routed ones to within about 1 point. Timing is the flow's report at global route (``paths_grt.rpt``: setup at SS, hold at FF).

Where the idle power goes
-------------------------

Per-cell power in the idle window of release run 3's routed top (the same session as the check, per instance) gives this:

* Clock root, 105 cells, 1.44 mW: the trunk (``clk_trunk_*``, 12 ``BUFx12f``), the taps, the tile buffers, the region roots and their trees (the spine's 170 ungated registers and the 12 SRAM clock pins, 25 fF each), the gate roots and the builder's trees under them (26 ``BUFx12f`` and ``BUFx8`` for the 122 clock gates), and the 10 ``BUFx12f`` that the ECO stage puts at SRAM clock pins. A ``BUFx12f`` draws about 6.5 uW of internal power at 1.125 GHz before its load; the leaves of the gate-root trees drove 27 to 38 fF each.
* Other logic, 1.0 mW: nearly all of it on the four links' 260 data and TLAST inputs, which the testbench drives with junk while TVALID is low. Each bit passes a port buffer (0.30 mW in all) and a chain of about five hold buffers (0.67 mW) to the receiver's edge register. The hold buffers are there because the edge registers are clocked 58 ps after the port budgets' reference register at FF (427.3 against 369.4 ps for ``u_rx0/edge_data_q[5]``), while the input's minimum delay is 0 from that reference.
* Tap and region balancing on ungated branches, 62 cells, 0.20 mW; ungated registers 0.16 mW; stopped registers' leakage and clock pins 0.09 mW; dummy loads 0.04 mW; gates 0.05 mW.

Trials
------

=====  ====================================================================================================
Trial  Change
=====  ====================================================================================================
A      ``TOP_GATE_CLUSTER = 1``: each of the 122 gates fed from a gate root is placed beside that root (the tap's spine position) and legalized, so that the net that runs in every idle cycle is short. A first run left the gates where they were: the tree builder moves a gate toward the registers of its branch when the branch is one of its clock nets (seen in a session of its own: ``u_rx0/u_gate_edge`` from (109.4, 4.9) to (63.8, 16.1) um). The gates are therefore held FIRM through the builder and freed in ``cts_post.tcl``; the figures are from that second run.
B      A, and ``TOP_INPUT_BRANCHES_ON_TAP = 1``: a gate whose registers mostly capture an input port (found by tracing each input through buffers to D pins: the four receivers' edge gates, 65 of 65 registers each) takes its tap directly, as the median unit's large gate does, so that no gate-root tree makes its branch late.
=====  ====================================================================================================

Power at TT, global route (mW; cells in brackets):

==================================  ================  ================  ================
Class                               Release run 3     A                 B
==================================  ================  ================  ================
clock root, ahead of the gates      1.455 (95)        1.267 (93)        1.272 (93)
balance on ungated branches         0.208 (62)        0.207 (62)        0.184 (56)
clock gates                         0.048             0.047             0.047
dummy loads                         0.039             0.039             0.038
registers on ungated clocks         0.165             0.165             0.165
stopped registers                   0.094             0.093             0.093
other logic (link inputs)           0.877             0.996             1.033
**idle**                            **2.892**         **2.820**         **2.838**
**load**                            **5.658**         **5.615**         **5.633**
**idle / load**                     **51.1% FAIL**    **50.2% FAIL**    **50.4% FAIL**
==================================  ================  ================  ================

Timing at global route (the flow's reports) and hold buffers:

===========================================  ================  ================  ================
Figure                                       Release run 3     A                 B
===========================================  ================  ================  ================
setup at SS / hold at FF, global route (ps)  +5.2 / -2.4       +4.9 / +7.5       -11.4 / +6.5
hold buffers, tree stage + global route      2,047 + 147       665 + 225         3 + 210
===========================================  ================  ================  ================

Reading
-------

* A cut the clock root by 0.19 mW: the gate-root nets became short (the 64 south gates within 10 um of their root), but the builder still made a three-level tree of ``BUFx12f`` for them, whose internal power stays. The link inputs' toggling power rose by 0.12 mW, so the ratio moved by less than a point.
* B brought the edge registers to the balance target at SS (604.3 to 615.4 ps against 605.2 ps), but with seven or eight ``BUFx4`` delay cells below each edge gate, which are about 15 ps each at FF against about 26 ps at SS. At FF the edge registers then sat 73 ps after the reference register (420.9 against 348.0 ps), so the hold buffers on the link inputs stayed (five a bit) and the idle figure did not fall. Its tree stage's hold repair stopped after 3 buffers (RSZ-0064) with hold at -36.9 ps at FF, on ``u_obuf3``'s SRAM clock pin at the end of a region leaf, and global route's repair brought it to +6.5 ps. Its setup at global route was 16 ps worse, on ``u_event_ctrl/median_start`` into the median unit. The gates on the tap also leave the edge gates' enable, ``s_axisN_tvalid``, with 2.4 ps of setup at the tree stage.
* Neither option reaches the limit, and none can at this RTL: with every clock gate and its root tree removed from the idle figure, the trunk, taps and tile buffers (about 0.35 mW), the region trees that clock the spine's 170 ungated registers and the twelve SRAM clock pins (300 fF together, about 0.5 mW with their buffers), those registers (0.17 mW), the tap balancing (0.2 mW) and the link inputs' port buffers (0.3 mW) come to about 1.5 mW, 27% of the top's 5.6 mW load. Below that the SRAMs' clocks, the ungated control registers or the link inputs must be gated, which is an RTL change.
* What would cut the link inputs' hold buffers: balancing the gated branches at FF as well as at SS, with delay that scales between the corners as the reference register's branch does. An earlier target at SS alone would not serve: taking the 73 ps out at FF with ``BUFx4`` cells (about 15 ps each at FF, 26 ps at SS) would put the edge registers about 130 ps before the mean arrival at SS, where sign-off's port-skew limit is 44.4 ps. Not tried.

Trial C: the link inputs isolated in the RTL
--------------------------------------------

Reason: the failing idle report of release run 3 ("Where the idle power goes" above) puts about 1.0 mW, a third of the top's idle power, on the four links' data and TLAST inputs, which toggle while TVALID is low and pass a port buffer and a chain of hold buffers to each receiver's edge register. Trial C gates those inputs with TVALID ahead of the edge registers, so that a hold buffer behind the gating stays still while a link is idle. The change, in ``cs_link_rx`` (not committed; the design as built is unchanged):

.. code-block:: systemverilog

   always_ff @(posedge edge_clk) begin
     edge_last_q <= s_tlast && s_tvalid;
     edge_data_q <= s_tdata & {64{s_tvalid}};
   end

The edge registers are clocked only in cycles with TVALID high (their gate's enable is TVALID), so they capture the same values as before; only during a core reset, when the gate is held open, do they now capture zeros in place of the link's data. The top testbench's ``workload`` passed on the trial's global-routed netlist (the idle-power check's own run, which fails on a bench error). The benches, mutants and coverage were not run on it.

Method: a clean clone of commit b4febea with the change above, the top built from synthesis through global route (``make top-place``, the clock tree stage and global route, 6 threads) against the views of release run 4's hand-rooted tile, and ``make check-power-top-grt`` with that tile's netlist. The baseline is release run 4's own top at global route (the same tile views, the RTL as built), exported and checked the same way. The per-group figures come from the check's session with a loop over the "other logic" cells added (a probe, not committed).

=====================================  ======================  ======================
Figure (TT, global route)              release run 4's top     trial C
=====================================  ======================  ======================
clock root, ahead of the gates         1.465 mW (95)           1.438 mW (95)
balance on ungated branches            0.156 mW (47)           0.155 mW (46)
registers on ungated clocks            0.162 mW                0.167 mW
stopped registers                      0.093 mW                0.013 mW
other logic                            0.883 mW                0.678 mW
  of which port buffers (``input*``)   0.301 mW (359)          0.260 mW (357)
  hold buffers at the top level        0.550 mW (1,988)        0.198 mW (1,885)
  hold buffers inside the receivers    --                      0.192 mW (370)
**idle**                               **2.836 mW**            **2.530 mW**
**load**                               **5.579 mW**            **5.290 mW**
**idle / load**                        **50.8% FAIL**          **47.8% FAIL**
setup at SS / hold at FF (ps)          +2.3 / +10.0            -10.1 / +10.0
hold buffers, tree stage + global rt.  54 + 405                2,733 + 1
=====================================  ======================  ======================

Reading of trial C
------------------

* Isolation took 0.31 mW off the idle figure and 0.29 mW off the load, 3 points of the ratio. The edge registers' own data pins went still (stopped registers 0.093 to 0.013 mW), but most of the hold buffers did not: the tree stage's hold repair put 1,885 of them at the top level, between the port buffers and the receivers, that is ahead of the gating, and 370 more inside the receivers ahead of the AND gates. A buffer ahead of the gating still toggles with the link's junk data.
* To keep those buffers still, the hold delay would have to sit between the gating and the edge register, which the flow's hold repair does not choose, or the inputs' hold need would have to go (the edge registers clocked no later than the port budgets' reference at FF; trial B above).
* Setup at global route fell to -10.1 ps on a receiver-arming path (``u_rx1/beat`` into ``u_rx0/count_q[3]``), which the change does not touch; the extra TVALID load left the edge gate's enable with 6.3 ps.
* With this trial, three changes aimed at the top's idle power have been measured (A, B, C), none reaching the limit; the floor stated above (about 27% of load without gating the SRAM clocks, the control registers or the links) stands. The change is not taken into the design: it needs the benches, mutants and coverage again and a rebuild of the top, for 3 points of a 35-point miss.
