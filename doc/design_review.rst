Cloudbank-CS design review
==========================

The plan was reviewed twice before design work by working concrete cases through it, and each case below failed on the plan as it then stood. All are fixed in the plan. The status column says whether the covering test or run exists yet and what it gave.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 15 10

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - serious
     - The links are skewed by up to 4 cycles and the core reset is released between the first beat on link 0 and the first beat on link 3. Link 0 then starts on event N+1 and link 3 on event N, the median mixes two events, and every later event stays one event apart across the links, far past the latency limit. An input-buffer overflow that drops beats on one link only does the same.
     - The four receivers arm together in the first cycle after reset in which all four links are idle. An event that overflows is dropped on all four links and counted.
     - Top testbench runs ``reset_skew`` (release in each cycle of the skew window) and ``overflow``.
     - Runs ``reset_skew`` and ``overflow`` pass.
   * - R2
     - serious
     - Ghosts were preloaded whenever a tile went idle. After power-up each tile loaded an unwritten grid SRAM, so event 0 ran on unknown values. In a stream, a grid-select write in mid-event reached a tile that finished early and missed one that finished late, so one event used two grids.
     - Ghost reads start at the first beat of the event, from the grid selected then, 32 reads a row alternating between its tiles. AHB-Lite grid accesses wait while they run, and a write completed before the first beat is used by that event. S1 restricts the start at the first beat to a row whose tiles are idle.
     - Top testbench run ``grid`` (writes in each phase of an event, first event after reset).
     - Run ``grid`` passes.
   * - R3
     - serious
     - Power-up with ``rst_n`` low. The enable registers reset to idle and close the tile clock gates. The gated flops then see no edge and keep X through a synchronous reset. The four-state check fails, and a random sequencer state can start a false unload.
     - The synchronized core reset forces all clock-gate enables on. The minimum reset length counts the enable register and the gate latch.
     - Four-state reset check at both levels. Tile testbench run ``reset``. Top testbench run ``resets`` (core reset in mid-event).
     - Four-state check built (``flow/checks/four_state``, ``make check-four-state``). It passes at both levels, with the tile's 2 and the top's 10 control outputs known in all 200 cycles after a 20 ns reset, and fails with ``res_valid`` unknown when the enable registers of ``cs_tile_ctrl`` reset to 0, the fault of this case ("Own sign-off checks"). Tile run ``reset`` and top run ``resets`` pass.
   * - R4
     - serious
     - A core reset arrives during an AHB-Lite write. The hclk end of the bridge was reset by the synchronized core reset, so the acknowledge never came, and the access either ended OKAY with the write lost or hung the bus. For about 10 ns the slave also took new transfers while the logic behind it was in reset.
     - The hclk end is reset by ``hresetn`` alone. The core reset reaches it as a status that ends a pending access, and any new one, with the ERROR response until it clears. A write answered with ERROR may or may not have taken effect.
     - Top testbench runs ``ahb_reset`` (core reset in each cycle of a read and a write) and ``resets`` (access in the first cycle after each reset ends).
     - Run ``ahb_reset`` passes.
   * - R5
     - serious
     - The loop was bounded at 2G - 1 iterations. At G = 12, with all distances 0, all weights 16, a nominal pT of 64 and candidates of pT 51 (the last one 100), the event needs 27 iterations. A cap at 23 leaves candidates 13 to 15 at 51, 51 and 100 instead of 0, 0 and 97.
     - The bound is G + 15 iterations, 27 at G = 12 and 31 at G = 16, and the occupancy is derived from it.
     - Tile testbench run ``directed`` (that case, and one scaled to need G + 15 iterations at the chosen G, with the occupancy bound 274 - 10 (16 - G)).
     - Run ``directed`` passes. At G = 12 the case runs G + 15 = 27 iterations, with the occupancy within the bound.
   * - R6
     - serious
     - Only the tiles were gated. About 3,500 top flops ran all the time. With events of 15 iterations (mean tile occupancy about 130 cycles) idle power came to about 22% of full load, against 15%.
     - The top gates its link receivers and spine stages by valid bits, and its row controllers and transmitters by pending-event counts. The full-load workload states its mean tile occupancy.
     - Idle-power script at both levels, on the top testbench workload and its idle window.
     - Script built (``flow/checks/power``, ``make check-power-tile check-power-top``), with a breakdown by clock class. It fails at both levels ("Own sign-off checks"). Tile routed run 2 after its second ECO stage: 0.282 mW idle against 1.282 mW under load, 22.0%, mostly the ungated clock ahead of the gates. Top routed run 2 on the frozen RTL: 2.616 mW against 5.334 mW, 49.1% (73.2% in run 1), and 2.717 against 5.437 mW, 50.0%, after its ECO stage, mostly its trunk, taps and gate-root trees (1.327 mW) and the link data toggling into the receivers while TVALID is low. Release 1.0 (release run 3): tile 22.0%, top 52.3%. Release run 4, with the tile's hand-built clock root as the default (release 1.1): the tile meets the limit at 12.4% (0.141 of 1.140 mW), the top reads 50.6% (2.769 of 5.468 mW) ("Tile idle power: clock root trials", "Release runs"). Three changes at the top measured at global route: gates beside their gate roots 50.2% and the receivers' edge gates on their tap 50.4%, against 51.1%, and the link inputs gated with TVALID in the RTL 47.8% against 50.8%, since most of the inputs' hold buffers sit ahead of the gating ("Top idle power: clock trials"); below about 27% the top needs its SRAM clocks, ungated control registers and link inputs gated, with the inputs' hold delay behind the gating. Open at the top.
   * - R7
     - minor
     - The top budget had no line for hold and repair cells. The 708 SRAM input pins need about 50 ps of hold at all corners, and the spine paths need repeaters.
     - A line of 2,500 cells for clock gates, scan, hold and repair in the top budget.
     - First placed and routed top, cell count by kind in its run record.
     - Counted, and the line is missed. Top routed run 1 ("Top through routing at 888 ps", before RTL freeze): 31,504 standard cells, of which 117 clock gates, 746 clock-tree buffers, 10,283 hold buffers, 2,390 repair buffers and 794 port buffers. The hold buffers alone are four times the 2,500-cell line, because the stock tree clocked the spine about 860 ps after the pin. The top had 16,962 cells at its first synthesis ("Top cell counts"). The tile had 31,488 cells at synthesis at G = 12 ("Tile cell counts") and 32,472 after routing and the ECO stage, with 1,158 hold buffers (tile run 2, "Tile through routing at 888 ps"). Top routed run 2 (frozen RTL, spine clock tree): 26,707 standard cells, of which 123 clock gates, 5,487 hold buffers, 2,591 repair buffers, 794 port buffers, 355 trunk, tap and balancing buffers, 63 tree buffers and 389 dummy loads; the hold buffers are still twice the 2,500-cell line.
   * - R8
     - minor
     - The latency table left out the 3-stage fill, the 4-cycle link skew, the single-port input buffer serving the west tile first and the wait for a complete output event. The sum came to 331 to 341 cycles, not the 319 stated.
     - Tables corrected to 330 cycles at the specified occupancy of 274.
     - Top testbench run ``workload``, ``FIGURE latency_max_cycles`` with worst-case tiles and skewed links.
     - Run ``workload`` measures 260 cycles at G = 12, against the limit of 360.
   * - S1
     - serious
     - Events waiting behind a stalled output were processed with the ghosts and configuration of a later event. Ghost reads began at the first beat of each event into the only ghost registers of the tile, and the slot records held only the candidates.
     - Grid select, scale, shift and nominal pT are stored with each event slot. Ghost reads start at the first beat only when both tiles of the row are idle, otherwise when the row reaches the event. ``evt_open`` clears the ghost flags in the tile.
     - Top testbench run ``overflow`` (configuration switched between two waiting events).
     - Run ``overflow`` passes.
   * - S2
     - serious
     - A framing error on one link could pair the next event of that link with the current event of the others, and the regions stayed mixed until reset.
     - A framing error, or a link that misses the 4-cycle start window, drops the event on all four links and counts it in ``DROPPED`` and ``FRAME_ERRORS``. A link that stops short without TLAST is caught by a 32-cycle time-out from the opening of the event. The receivers disarm and arm again together once all four links are idle.
     - Top testbench run ``framing``: each error on each link, a link that stops after 1 to 15 beats without TLAST on each link in turn followed by a good event, and a 16th beat 32 and 33 cycles after the opening.
     - Run ``framing`` passes.
   * - S3
     - serious
     - The IR analysis of the top counted only the SRAMs (46 mW) and the top cells, while the eight tiles draw most of the standard-cell power through their M6 pins. Both levels could pass while the total drop exceeds 3%.
     - The IR analysis of the top loads the supply pins of each tile with the full-load power of that tile from its own analysis, and the M7 grid is sized for it.
     - IR-drop run of the top, on the first routed top.
     - Built into sign-off: its power check counts each hardened tile with its own run's power ("each cs_tile counts with the 2.14 mW of its own run", top run 2), and its ir check computes the drop at that power; it passed on top run 2 (figure in ``runs/signoff.csv``, ``ir_drop_pct``). The SRAMs' power is what their typical views and the configuration state, so the figure is an estimate.
   * - S4
     - serious
     - An AHB-Lite access in the first cycle after the release of ``hresetn`` could be taken while the slave was still in its synchronized reset, and lost with an OKAY response.
     - ``ahb_hreadyout`` is held low from the assertion of ``hresetn`` until two ``hclk`` edges after its release.
     - Top testbench run ``ahb_reset``.
     - Run ``ahb_reset`` passes.

Root clock gate
---------------

The top's root clock gate was reviewed once more before it was built, by working cases through its plan. Each case below failed on the plan as it then stood and is fixed in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 15 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - T1
     - serious
     - The root gate's enable samples only raw TVALID. A core reset released while link 0 sends beat 5 keeps the receivers disarmed until the links fall idle, but the first all-idle cycle is not clocked, so they never arm. Each later event then wakes the tree with a beat still registered and is discarded and counted nowhere. A framing error with the links still sending does the same.
     - The TVALID registers are among the enable's wake terms, and receivers that are not armed count as active, so the first cycle after the last beat is always clocked.
     - Top testbench runs ``reset_skew`` (core reset released in each cycle of an event, then a quiet gap and checked events) and ``framing`` (errors in mid-event, each followed by a gap of 175 to 300 cycles without access and a checked event).
     - Both runs pass on the RTL with the root gate. On the first version of that RTL, a copy rebuilt to fail as this case describes (no TVALID-register wake, no wake hold, no unarmed, refresh or receiver activity) fails both runs; the bench before these tests caught it only in ``framing``.
   * - T2
     - serious
     - Paths from always-on registers into the gated tree share no clock path beyond the entry, so the derates act on about 1,100 ps of clock path at each end. The arming path from one receiver's beat register into another's framing count read -10.1 ps at global route in trial C.
     - Every crossing between the branches is a local register-to-register hop in the south strip. The receivers take TVALID, TLAST and data from a second register behind the gate (one added cycle of latency), each unit takes the core reset through a reset register of its own behind the gate, and each unit registers its activity beside itself, with the OR of those reports registered again beside the enable register.
     - Placed and routed top: slack of the crossing paths reported as a group. Top testbench latency figure with the added cycle.
     - Closed by release run 5. Its routed top (the flow's final report) reads +118.4 ps of setup at SS and +10.1 ps of hold at FF on the 331 crossing endpoints from the always-on branch, +363.2 and +96.8 ps on the 3 the other way, and sign-off passes. The bench's latency reads 265 cycles (264 before the change).
   * - T3
     - serious
     - Stream input hold at SS. The minimum input delay of 0 counts from the mean arrival of registers behind the root gate, which the beat registers' always-on branch does not share. Data arrives at about 549 ps and is required at about 592 ps. Moving the beat registers 41 ps early at SS puts them about 50 ps early at FF, outside the port-skew bound, and the hold delay needed instead would toggle with the link data in idle.
     - Each data and TLAST input is ANDed with TVALID beside its port buffer, and the hold delay is placed between the AND and the beat register by script. The flow's own hold repair may not put delay ahead of the AND.
     - Idle-power check by class (link inputs). Sign-off hold at SS and FF on the stream inputs.
     - Closed by release run 5. The input check (``make top-inputs``) passes at every stage on all 260 stream inputs: nothing but the port buffer stands ahead of an AND. Each link's TVALID reaches its ANDs through a fan-out of its own. Sign-off reads hold +24.2 ps at SS and +10.1 ps at FF on the whole top, and the idle-power check's other logic, mostly the link inputs' port buffers, is 0.101 mW idle.
   * - T4
     - serious
     - The idle estimate left out the beat registers' D pins and the rest of the link-input line, and kept the gated distribution running between events under load, although the root gate closes in about 70 of every 337 cycles. Recomputed, idle is about 14.5% of full load, and 17% with the hold delay of T3 toggling.
     - The budget is restated with the isolation of T3 (about 0.55 of 4.55 mW, about 12%), and the port buffers drive only their AND. Each line is measured.
     - The idle-power check on the routed top, by class, against the restated budget.
     - Closed by release run 5: 6.2% of full load on the routed top (0.279 of 4.477 mW at TT), with the lines in *Cloudbank-CS specification*, section "Idle power".
   * - T5
     - minor
     - The root gate's enable path was given 330 ps. After the derates on both clock paths, clock-to-output and the gate's setup, it has about 255 ps.
     - The enable register sits beside the gate. As built, the register must be clocked near the mean, because a raw TVALID reaches it, and the path has about 100 ps, not 250 ps.
     - Sign-off gating check.
     - Closed by release run 5. Sign-off's slack check passes on every endpoint at SS, the root gate's enable pin among them (worst of the design +1.3 ps). The first global-routed trial read +20.9 ps of setup on this path.
   * - T6
     - minor
     - ``cs_clock_gate`` maps to the smallest ICG, which cannot drive the trunk within the 60 ps clock-pin slew limit.
     - The first trunk buffer sits beside the root gate.
     - Sign-off clocks (clock-pin slew) and the project's clock slew report.
     - Closed by release run 5. The first trunk buffer is placed beside the gate by the clock trunk script, and sign-off's clocks check passes (clock-pin slew 30.9 ps at TT).
   * - T7
     - minor
     - Scan chains stitched by location in the south strip cross between the two branches and need hold delay in shift at FF. A reset released with idle links would clock only one edge, leaving reset registers asserted until the next wake-up.
     - Hold in shift is left to the flow's hold repair. A unit whose reset register is still asserted counts as active, so the root gate stays open until every unit has seen the release.
     - Sign-off slack in shift mode. Top testbench: a reset released with idle links, followed by an event.
     - Top testbench run ``idle`` passes (a core reset from a quiet gap, released with idle links, then an event with no access in between). Release run 5's sign-off passes in shift mode (hold +10.1 ps at FF).

Known weaknesses
----------------

The top testbench may not refer to signals inside the design (sign-off's design check refuses it), so it cannot see the root clock gate. A root gate held open changes nothing at the ports and passes every run; the project's idle-power check is what catches it. Removing any single activity term of the root gate's enable also passes every run, because the terms overlap: the event control's record refresh, for example, keeps the gate open for about five cycles after any beat. On the first version of the root gate's RTL, removing the wake terms of a bridge request or of the core reset, all the activity of the rows, or the wake hold together with the activity register failed the bench; these hand-made faults were not run again on the RTL with registered reports.

These were found by the mutants check of sign-off (``signoff run signoff/cloudbank_cs.toml --only mutants``, default draw, on the RTL with the root clock gate and registered activity reports: 26 of 30 and 19 of 20) and by reading the logic that it pointed at. Each survivor below changes nothing that the interface specifies at the ports, so no test of the specification can catch it, and every top run passes with any one of them in place. They are listed here rather than hidden. The draw of the tile alone catches 30 of 30 and 20 of 20.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no port-level test sees it
   * - 6
     - The test enable of the control clock gate in tile 6 stuck at 1.
     - Power only. The gate closes only while the sequencer is idle, and there every register behind it loads its own value again.
   * - 11
     - The reset value of the phase that shares the record refresh among the four rows, in ``cs_event_ctrl``, inverted (2 instead of 0).
     - The rotation starts from another row after reset, so each row's record is loaded in another cycle of every round of four. Only the cycle in which a row starts an event moves, by less than four cycles and within the latency limit. The phase also stops while the root gate is closed, so its value at an event's first beat is not fixed by the specification either.
   * - 14
     - In ``cloudbank_cs``, the held wake term (``wake_hold_q``) inverted in the root gate's enable, so the root gate stays open in every cycle but the two after a wake term.
     - Power only. A gate that is open more than it must be changes nothing at the ports; the idle-power check sees it. The bench may not look inside the design, and the design is not changed to expose the gate.
   * - 24
     - In ``cs_row_ctrl`` of row 1, the test of a tile that still has result words to unload inverted, which changes which tile owns the output buffer's write port first.
     - Buffer addresses come from each side's own count, so contents and burst order are unchanged. Only the cycle in which the burst starts moves, within the latency limit. Found by reading the logic, not proved.
   * - 94
     - The wake term of row 1's clock gates stuck at 1, so the row, its tile port registers and, through the row's activity, the root clock gate are clocked in every cycle.
     - Power only. While the row is idle its registers hold their own values, and the tile port registers already hold what the idle tiles and the empty record give them. The idle-power check, not the bench, sees it. Found by reading the logic, not proved.

An earlier draw with seed 2 on the tile left a carry-save bit in a distance unit that errs only at shifts of 7 and above for a few percent of offsets. The seed-2 draw on the current RTL no longer contains it and catches 30 of 30 and 20 of 20. The directed tile vectors now also put every candidate exactly on the lower edge of one code, for every code that such an offset reaches at shifts 1 to 15, so a sum that comes out low takes a ghost from candidate 0 or, on the edge of code 63, starts the loop. Of the 422 faults that hold one carry-save bit of distance unit 5 at 0 or at 1 and change a code, the directed run alone then misses 10, where all five runs missed 21 before. The unit of candidate 0 gains nothing, since candidate 0 wins every tie in these cases, so this stays a weakness of the tile bench.

The rule that the tile ignores ghost words outside the window from ``evt_open`` to the start of the loop is tested by the tile testbench run ``protocol``. After its events, it sends random ghost words in the loop, the unload and the idle time of 40 events and in the cycle of ``evt_start``, and then runs each event again on ``evt_start`` alone, which must give the same results. A tile that takes ghost words outside the window, or whose window stays open after the loop starts, fails that run.

The interface said that ghost words after an ``evt_start`` with no ``evt_open`` before it are ignored, while the tile takes them until its loop starts. The tile run ``reset`` relies on the tile's behaviour when it starts an event on ``evt_start`` alone after a reset, and the top always sends ``evt_open`` first, so the interface now states what the tile does: the window opens in the cycle after an accepted ``evt_open`` or ``evt_start`` and closes when the loop starts.
