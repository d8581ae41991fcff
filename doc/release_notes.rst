Cloudbank-CS release notes
==========================

Release 1.3
-----------

Release 1.3 is the build of release run 6 ("Release runs"): ``make signoff NUM_CORES=8 TOP_CORES=6 SIGNOFF_JOBS=8`` in a clean clone with ``build/`` a link to an empty folder, started at commit 5bb98e9 and fast-forwarded to ac1edc1 before any stage of the top had run (later to 4423780, which changes only the bench and the crossing list). The top's plain sign-off run was replaced by ``make record-top``, since the mended RTL moves its figures against release 1.2's record.

What changed against release 1.2:

* The receivers' event control counts the cycles since an event's opening. A link that has not given its 16th beat by the 32nd cycle after the opening is a framing error: the event is dropped on all four links and counted, and the receivers arm again once all links are idle, so a link that stops short without TLAST no longer takes the next event with it.
* From the assertion of ``hresetn`` at the pin, ahead of its synchronizer, the AHB-Lite slave's states are cleared, it loads no address or write data from the bus, and the bridge raises no request. A write whose data phase sees the reset therefore writes nothing, where release 1.2 wrote the data on the bus during the reset.
* The bridge's request rises one ``hclk`` edge after the write data are taken, and only with the pin high there: every access takes one more wait state.
* The top bench's ``framing`` and ``ahb_reset`` runs check both cases; both fail on release 1.2's RTL.
* The tile is unchanged: it signs off with release 1.1's figures exactly.

=================  ==========================================  ===========================================
Level              ``signoff run``                             ``signoff run --release``
=================  ==========================================  ===========================================
``cs_tile``        SIGNOFF PASS, 27 checks passed              SIGNOFF PASS, 27 checks passed
``cloudbank_cs``   SIGNOFF PASS, 28 checks passed (the run     SIGNOFF PASS, 29 checks passed
                                                               (``record`` 23 of 23)
                   with ``--record``, whose ``record`` check
                   is not applicable)
=================  ==========================================  ===========================================

Main figures (sign-off's whole runs of release run 6):

=====================================  ======================  ======================
Figure                                 ``cs_tile``             ``cloudbank_cs``
=====================================  ======================  ======================
setup slack at SS                      +19.5 ps                +17.3 ps
hold slack at FF                       +8.4 ps                 +10.0 ps
port registers from the mean arrival   17.8 ps (at most 44.4)  33.4 ps (at most 44.4)
clock-pin slew at TT                   29.4 ps                 39.5 ps
power (sign-off's workload)            2.00 mW                 96.1 mW, of which the
                                                               SRAMs 91.7 mW
                                                               (estimate)
static IR drop                         0.33%                   1.02%
die area                               7,611.5 um2             104,999 um2
placed cells                           32,239                  27,748 (tiles apart)
idle power, own check at TT            12.2% (met)             6.2% (met)
=====================================  ======================  ======================

Every figure that involves the twelve SRAMs rests on their typical-only views and is an estimate.

Release 1.2
-----------

Release 1.2 is the build of release run 5 ("Release runs"): ``make signoff NUM_CORES=8 TOP_CORES=6 SIGNOFF_JOBS=8`` in a clean clone of commit b92a74f with ``build/`` a link to an empty folder. The session's end stopped the run after the top's clock tree stage; the next session continued it in the same clone and build folder, at the same thread counts, from the saved tree-stage database (``4_cts.odb``), with the remaining lines of the ``top`` and ``signoff`` recipes. The top's plain sign-off run was replaced by the run with ``--record``, as in release 1.1, because the top's figures moved against release 1.1's record. The release runs were made at commit 65cf440, which adds that record, the empty pending list and the corrected idle-power check to b92a74f; no file that the build reads differs.

What changed against release 1.1:

* A root clock gate (``u_root_gate``) at the top's clock entry stops the whole core tree, the tiles and SRAMs included, whenever no event, bridge access or reset is in flight. An always-on branch keeps the TVALID and beat registers, the gate's enable register and the synchronizers clocked. The receivers take each beat from a second register behind the gate, which adds one cycle of latency (265 cycles).
* Each stream data and TLAST input is gated with TVALID ahead of its beat register, and the inputs' hold delay sits behind that gate, so link data that changes while TVALID is low no longer toggles the top.
* The clock trunk starts at the root gate, the twelve SRAM clock pins get drivers of their own in the tree stage, and each link's TVALID reaches its 65 gates through a fan-out of its own.
* The top's ECO stage routes a large round whole along its guides and retries a route that stops on a pin without access.
* The tile is unchanged: it signs off with release 1.1's figures exactly.

=================  ==========================================  ===========================================
Level              ``signoff run``                             ``signoff run --release``
=================  ==========================================  ===========================================
``cs_tile``        SIGNOFF PASS, 27 checks passed              SIGNOFF PASS, 27 checks passed
``cloudbank_cs``   SIGNOFF PASS, 28 checks passed (the run     SIGNOFF PASS, 29 checks passed
                                                               (``record`` 23 of 23)
                   with ``--record``, whose ``record`` check
                   is not applicable)
=================  ==========================================  ===========================================

Main figures (sign-off's whole runs of release run 5):

=====================================  ======================  ======================
Figure                                 ``cs_tile``             ``cloudbank_cs``
=====================================  ======================  ======================
setup slack at SS                      +19.5 ps                +1.3 ps
hold slack at FF                       +8.4 ps                 +10.1 ps
port registers from the mean arrival   17.8 ps (at most 44.4)  34.0 ps (at most 44.4)
clock-pin slew at TT                   29.4 ps                 30.9 ps
power (sign-off's workload)            2.00 mW                 96.3 mW, of which the
                                                               SRAMs 91.8 mW
                                                               (estimate)
static IR drop                         0.33%                   1.02%
die area                               7,611.5 um2             104,999 um2
placed cells                           32,239                  28,257 (tiles apart)
idle power, own check at TT            12.4% (met)             6.2% (met)
=====================================  ======================  ======================

The top's setup slack at sign-off is thin (+1.3 ps). The top's ECO stage read it 20 ps better, because its session with both corners loaded counted the stream inputs' budgets from the fast corner's reference register ("Top idle power: root clock gate"); the flow is corrected after this release (commit 6db58ab), and no build has used the correction yet. Two of the project's own checks failed in the run itself and were corrected and run again on the same build: the idle-power check's cross-sum against the timer's single-precision design total, and the flat-timing check in shift mode, which measured the port-budget reference with the root gate stopped ("Own sign-off checks"). Every figure that involves the twelve SRAMs rests on their typical-only views and is an estimate. ``signoff/pending`` is empty.

Release 1.1
-----------

Release 1.1 is the build of release run 4 ("Release runs"): ``make signoff NUM_CORES=8 TOP_CORES=9 SIGNOFF_JOBS=8`` in a clean clone with ``build/`` a link to an empty folder, started at commit bc79c2d and fast-forwarded to 80d767f before any stage of the top had run. The session stopped during the top's second ECO round; the next session continued the run in the same clone and build folder from that round, at the same thread counts, with the top's ECO recipe of commit e139555 (up to four rounds, the third and fourth to a 17 ps setup margin, the fourth without pin swaps), which the top needed to close a -0.6 ps setup path, and the Makefile's record target. With ``TILE_CLOCK_ROOT = hand`` as the default (commit 41aebf3), ``make signoff`` on the repository builds what this run built. What changed against release 1.0: the tile's clock root is built by hand (one buffer for the 21 clock gates beside the clock pin, one for the 26 enable registers), which brings the tile's idle power from 22.0% to 12.4% of full load, and the top is built against that tile's views. Release 1.2 supersedes it.

=================  ==========================================  ===========================================
Level              ``signoff run``                             ``signoff run --release``
=================  ==========================================  ===========================================
``cs_tile``        SIGNOFF PASS, 27 checks passed              SIGNOFF PASS, 27 checks passed
``cloudbank_cs``   SIGNOFF PASS, 28 checks passed (the run     SIGNOFF PASS, 29 checks passed
                   with ``--record``, whose ``record`` check
                   is not applicable)
=================  ==========================================  ===========================================

Main figures (sign-off's whole runs of release run 4):

=====================================  ======================  ======================
Figure                                 ``cs_tile``             ``cloudbank_cs``
=====================================  ======================  ======================
setup slack at SS                      +19.5 ps                +17.3 ps
hold slack at FF                       +8.4 ps                 +9.8 ps
port registers from the mean arrival   17.8 ps (at most 44.4)  33.1 ps (at most 44.4)
clock-pin slew at TT                   29.4 ps                 41.4 ps
power (sign-off's workload)            2.00 mW                 105.4 mW, of which the
                                                               SRAMs 99.9 mW
                                                               (estimate)
static IR drop                         0.33%                   1.19%
die area                               7,611.5 um2             104,999 um2
placed cells                           32,239                  26,579 (tiles apart)
idle power, own check at TT            12.4% (met)             50.6% (not met)
=====================================  ======================  ======================

Open against the specification: the top's idle power (``check-power-top``, 50.6% against 15%); causes, the three changes measured and what would close it are in the README, "What is open", and "Top idle power: clock trials". Every figure that involves the twelve SRAMs rests on their typical-only views and is an estimate. ``signoff/pending`` was empty for the release runs; after them it holds one row of the project's own (``checks:power-top``, not a check of the sign-off command) with that figure and its cause.

Release 1.0
-----------

Release 1.0 is the build of commit c38b8fe, made by release run 3 ("Release runs"): ``make signoff NUM_CORES=8 TOP_CORES=9 SIGNOFF_JOBS=8`` in a clean clone with ``build/`` a link to an empty folder, then ``make release-tile`` and ``make release-top``. The clone started at commit 3013e06 and was fast-forwarded twice while the top was being built, each time before any stage that reads the changed lines: to b1daf8c during the top's global placement (the top's ECO stage, its flow settings, and a branch of the func SDC that only the ECO stage takes; the SDC's file date was set back to the clone's so that make would not rebuild the synthesis, whose result does not depend on that branch), and to c38b8fe during its detailed route (the pending list and a record). The tile's and the top's routed databases are identical to those of release run 2, which was built from 8ce0dda with the same flow up to routing. Release 1.1 supersedes it: the head of the repository builds the tile with its hand-built clock root (``TILE_CLOCK_ROOT = tree`` gives release 1.0's tile), and its top ECO stage allows up to four rounds where release 1.0's stopped at two.

Verdicts
--------

=================  ==========================================  ===========================================
Level              ``signoff run``                             ``signoff run --release``
=================  ==========================================  ===========================================
``cs_tile``        SIGNOFF PASS, 27 checks passed, 7 not       SIGNOFF PASS
                   applicable
``cloudbank_cs``   SIGNOFF PASS, 29 checks passed, 5 not       SIGNOFF PASS
                   applicable
=================  ==========================================  ===========================================

The checks that are not applicable, each with the sign-off command's reason: ``lock`` (the clone has no lock to compare; ``signoff lock`` passes in the project's own checkout), ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no rebuilt view is listed), ``faults`` (no fault is listed), and at the tile ``macros`` (no macro) and ``levels`` (no hardened block inside it).

Main figures (sign-off's whole runs of release run 3):

=====================================  ======================  ======================
Figure                                 ``cs_tile``             ``cloudbank_cs``
=====================================  ======================  ======================
setup slack at SS                      +58.4 ps                +7.2 ps
hold slack at FF                       +5.2 ps                 +10.0 ps
port registers from the mean arrival   25.6 ps (at most 44.4)  34.5 ps (at most 44.4)
clock-pin slew at TT                   24.8 ps                 46.0 ps
power (sign-off's workload)            2.14 mW                 106.8 mW, of which the
                                                               SRAMs 101.1 mW
                                                               (estimate)
static IR drop                         0.30%                   1.19%
die area                               7,611.5 um2             104,999 um2
placed cells                           32,269                  26,613 (tiles apart)
=====================================  ======================  ======================

What is signed off
------------------

Both levels, against every limit of the specification that the sign-off command judges: function (benches, coverage, mutants, gate-level simulation, equivalence), timing at SS, TT and FF in the func and shift modes, clocks, electrical rules, power and IR drop, DRC, LVS, routing, the floorplan and macros, and the record of figures. The top is timed with the tile's hand-off Liberty views, not flat; the project's own flat-timing check reads both levels' netlists and extraction together and in release run 3 passed in all four sessions, func and shift at SS and FF (setup +7.2 ps at SS, hold +10.0 ps at FF); the func-mode scan proof (``check-scan-func``) passed as well.

Open items
----------

``signoff/pending`` is empty. Open against the specification, from the project's own checks ("Own sign-off checks"):

* Idle power is above 15% of full load at both levels: tile 22.0%, top 52.3% (``check-power-tile``, ``check-power-top`` of release run 3). The tile's idle power is mostly its ungated clock ahead of the gates and the delay buffers on the enable registers' branch; the top's is its clock trunk, taps and the trees of the gate roots, and link data toggling into the receivers while TVALID is low. A hand-built tile clock root that met the limit at global route in a trial (12.4%) is in the flow but not the default, since the tile's views and the top's tree change with it. Causes and figures: README, "What is open".
* Every figure that involves the twelve SRAMs rests on their typical-only timing and power views and is an estimate.

What an integrator receives
---------------------------

``make views`` on this commit writes the hand-off views of both levels into ``build/views``: GDS (the tiles' merged into the top's), abstract LEF, Liberty models at SS, TT and FF, netlists with and without supply pins, SPEF at each corner, and the delivered SDC of each mode; nothing generated is committed. "Cloudbank-CS integration notes" give the ports and budgets, clocks, resets, scan, supplies and outlines.
