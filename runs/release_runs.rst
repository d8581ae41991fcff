Release runs
============

``make signoff`` from a clean clone of the repository, with ``build/`` a link to an empty folder: every level from its sources, the tile's views, the top against them, the sign-off command at each level and the project's own checks. The tile's sign-off runs beside the top's flow and the top's beside the own checks that read only the flow's results (Makefile, SIGN-OFF).

Run 1: commit f3cdac2
---------------------

Command ``make signoff NUM_CORES=8 TOP_CORES=9 SIGNOFF_JOBS=8``; ``signoff lock`` had no lock to compare in the clone (not applicable). Wall time 7,893 s (2 h 12 min); exit 2. Not a release: the top was not built.

=====================  ========================================================================================
Step                   Result
=====================  ========================================================================================
``make tile``          complete: synthesis to GDS and both ECO rounds (detailed route 53 min at 8 threads,
                       0 violations). Round 1 started at setup +58.2 ps, hold -2.7 ps; round 2 at +68.9 ps,
                       -8.9 ps, and added 106 hold buffers
``make views-tile``    complete
sign-off ``cs_tile``   **FAIL**, 26 checks passed, ``clocks`` failed: ``port_skew/func/SS/clk`` 50.2 ps against
                       44.4 ps, ``u_ctrl/shift[3]`` at 220 ps against a mean of 270.2 ps, 26 of 836 port
                       registers over (the 26 ungated enable registers). Setup +74.2 ps at SS, hold +3.1 ps at
                       FF, 2.15 mW, cell area 4,300.8 um2
``make top``           **stopped** at its placement's flow check: ``check_setup`` found 80 unconstrained
                       endpoints, the tiles' ``scan_in`` pins
sign-off top           not run (no top)
own checks             ``check-scan-tile`` PASS (10 chains, 3,726 flops, lengths 369 to 373);
                       ``check-four-state`` PASS at both levels; ``check-bitslice-final`` PASS; every check
                       that reads the top's results or sign-off run FAIL, its input missing (``check-scan-top``,
                       ``check-power-tile``, ``check-power-top``, ``check-utilization``, ``check-slvt``,
                       ``check-channels``, ``check-flat-timing``, ``check-scan-func``)
=====================  ========================================================================================

Causes, both in scripts that the signed-off runs had not exercised from a clean start:

* Tile port skew. The ECO stage balanced every gated branch to the latest branch's mean less 10 ps. Its new buffers are measured before they have wires (the stage's extraction covers the routed nets only), so once routed they came out 15 to 30 ps later than measured: the latest branch rose from 248 ps to 277 ps at SS between the rounds, the second round raised every other gated branch after it, and the ungated enable registers, which no gate's buffers can move, stayed at 220 ps. Clock nets' non-default rules were ruled out: extracted with and without them, the routed tile's branch means agree to 0.1 ps. Fix (commit bdf335e): in the ECO stage only branches more than the tolerance early against the mean arrival over all registers are raised (``CLOCK_BALANCE_ECO_TARGET = mean``).
* Top flow check. The func SDC declares false every path from the ``scan_in`` ports into the tiles' scan inputs, their only start points (proved by ``check-scan-func``), so the tiles' ``scan_in`` pins are endpoints without a constraint. The top's runs that were signed off were placed before that exception was written. Fix (commit bdf335e): the flow check takes a list of endpoints that the SDC leaves unconstrained on purpose (``TOP_UNCONSTRAINED_ALLOW = u_tile*/scan_in*``) and fails on any other; on this run's placed top it passes with 80 of 80 endpoints matched, and with a pattern that matches none it fails on all 80.
