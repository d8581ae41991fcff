Runs
====

One row for each run that decided something. Timing is at SS for setup and FF for hold, with 5% OCV derates and the specified uncertainties; before the clock tree the clocks are ideal and the parasitics are estimated from placement. Figures that involve the SRAMs rest on their typical-only views and are estimates. DRC is empty until a level is routed.

=========  =====  ==========  =========  ========  =========  ========  =====  ==========  ====================================
Level      Run    Stage       WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)  Record
=========  =====  ==========  =========  ========  =========  ========  =====  ==========  ====================================
cs_tile    1      placed      +96.4      0         +13.0      0.098     --     4,803.5     Tile through placement at 888 ps
cs_tile    2      placed      +140.4     0         +10.3      0.099     --     4,706.4     Tile through placement at 888 ps
cs_tile    4      placed      +70.3      0         +10.3      0.099     --     see record  Tile through placement at 888 ps
top        1      placed      -31.7      -93.1     -12.4      0.20      --     see record  Top through placement at 888 ps
top        2      placed      -7.2       -16.1     -12.3      --        --     see record  Top through placement at 888 ps
top        3      placed      -9.5       -121.8    -12.6      --        --     see record  Top through placement at 888 ps
cs_tile    R1     routed      -50.6      -883.9    -35.1      0         0      4,307.6     Tile through routing at 888 ps
cs_tile    R2     routed      -4.8       -14.0     -23.2      0         0      see record  Tile through routing at 888 ps
cs_tile    R2     ECO         +12.0      0         +8.7       0         0      4,310.9     Tile through routing at 888 ps
top        R1     routed      -66.3      -1706.0   -31.5      0         0      see record  Top through routing at 888 ps
cs_tile    R2     ECO 2       +60.3      0         +2.9       0         0      4,323.9     Tile through routing at 888 ps
top        R2     placed      -3.6       -11.0     -12.1      --        --     see record  Top through routing at 888 ps
top        R2     routed      -65.6      -65.6     -18.5      0         0      see record  Top through routing at 888 ps
top        R2     sign-off    +0.7       0         -12.4      0         0      4,090.8 *   Top through routing at 888 ps
top        R2     ECO 2       +10.4      0         +5.4       0         0      4,119.4 *   Top through routing at 888 ps
cs_tile    RR2    sign-off    +58.4      0         +5.2       0         0      4,303.4     Release runs
top        RR2    sign-off    -41.6      see rec.  -6.1       0         0      4,060.2     Release runs
top        T5     sign-off    +7.2       0         +10.0      0         --     see record  Release runs
cs_tile    RR3    sign-off    +58.4      0         +5.2       0         0      4,303.4     Release runs
top        RR3    sign-off    +7.2       0         +10.0      0         0      4,087.3     Release runs
top        TA     grt         +4.9       0         +7.5       0         --     see record  Top idle power: clock trials
top        TB     grt         -11.4      -16.2     +6.5       0         --     see record  Top idle power: clock trials
cs_tile    RR4    sign-off    +19.5      0         +8.4       0         0      4,297.5     Release runs
top        RR4    ECO 2       -0.3       -0.3      +5.7       0         0      see record  Release runs
top        RR4    ECO 3       -0.6       -0.6      +3.2       0         0      see record  Release runs
top        RR4    sign-off    +17.3      0         +9.8       0         0      4,080.1     Release runs
top        TC     grt         -10.1      -21.2     +10.0      0         --     see record  Top idle power: clock trials
top        R1     grt         -98.9      -1835.8   +9.3       0         --     see record  Top idle power: root clock gate
top        R2     grt         -62.0      -792.5    +9.9       0         --     see record  Top idle power: root clock gate
top        R3     grt         +15.3      0         +10.0      0         --     see record  Top idle power: root clock gate
top        R4     grt         +3.7       0         +4.4       0         --     see record  Top idle power: root clock gate
top        R4     routed      -10.4      -15.6     -33.7      0         0      see record  Top idle power: root clock gate
top        R4     ECO 4       +18.0      0         +10.1      0         0      see record  Top idle power: root clock gate
top        R4     sign-off    +1.3       0         +10.1      0         --     see record  Top idle power: root clock gate
cs_tile    RR5    sign-off    +19.5      0         +8.4       0         0      4,297.5     Release runs
top        RR5    grt         +3.7       0         +4.4       0         --     see record  Release runs
top        RR5    ECO 4       +18.0      0         +10.1      0         0      see record  Release runs
top        RR5    sign-off    +1.3       0         +10.1      0         0      4,310.2     Release runs
cs_tile    RR6    sign-off    +19.5      0         +8.4       0         0      4,297.5     Release runs
top        RR6    grt         +19.0      0         +10.0      0         --     see record  Release runs
top        RR6    ECO 4       +17.3      0         +10.0      0         0      see record  Release runs
top        RR6    sign-off    +17.3      0         +10.0      0         0      4,287.7     Release runs
=========  =====  ==========  =========  ========  =========  ========  =====  ==========  ====================================

Tile runs 1 and 2 are at G = 16, run 4 at G = 12; run 3 repeated run 2 exactly at 8 threads. Overflow is the global placer's density overflow when it stopped. Top run 1 used an abstract of the tile from an early placed tile at G = 16; top runs 2 and 3 used the G = 12 tile, run 3 with the committed scripts.

Routed rows read the flow's SPEF of the final report; the tile's ECO row is also what its whole sign-off run measured (setup +12.0 ps, hold +8.7 ps). The top's routed run predates RTL freeze and used the first routed tile's views.

Cell counts at each synthesis are in "Tile cell counts" and "Top cell counts". The own checks' results on the routed levels are in "Own sign-off checks".

The tile's "ECO 2" row is its second ECO stage, which balanced the gated branches; the tile's whole sign-off run passed on it. The top's run 2 is built from the frozen RTL against the hand-off views of that tile, with the spine clock tree. Its "routed" row reads the flow's SPEF and the flow's SDC, in which the scan inputs of the tiles were still timed in func mode; its "sign-off" row is the whole sign-off run with the committed SDC (* the sign-off run's cell area figure, in um2, from runs/signoff.csv).

The top's "ECO 2" row is its whole sign-off run after the two rounds of the ECO stage (SIGNOFF PASS); the flow's own final report read hold +6.5 ps at FF there.

Trials of the tile's clock root for idle power, at the clock tree and global route stages from tile run 2's placement, are in "Tile idle power: clock root trials"; they are not runs of the design as built.

Trials of the top's clock distribution for idle power, at the clock tree and global route stages from release run 3's placed top, are in "Top idle power: clock trials" (options ``TOP_GATE_CLUSTER`` and ``TOP_INPUT_BRANCHES_ON_TAP``, off in the design as built); they are not runs of the design as built.

Whole builds from a clean clone (``make signoff``) and the rehearsal of their fixes are in "Release runs"; rows RR2 are release run 2's whole sign-off runs (the build of commit 8ce0dda), T5 the trial of the ECO stage of b1daf8c on run 2's routed top (sign-off's slack, clocks and electrical only), RR3 release run 3's whole sign-off runs (the build of c38b8fe), release 1.0, and RR4 release run 4 (the build of 80d767f, with ``TILE_CLOCK_ROOT = hand``, the default again from 41aebf3): the tile's record run, the top's second and third ECO rounds (the flow's final report, routed and extracted; sign-off's ``slack`` alone read -0.3 ps after the second) and the top's whole sign-off run with ``--record`` after its fourth round, release 1.1. TA and TB are the top's clock trials at global route from release run 3's placement (trials A and B of "Top idle power: clock trials"), TC trial C of the same record (the link inputs gated in the RTL, built from synthesis against release run 4's tile views); their setup is the flow's report at SS and their hold at FF.

R1 to R4 are the top with the root clock gate, built from synthesis against release run 4's tile views ("Top idle power: root clock gate"); their hold is at FF, and R3 read -20.5 ps of hold at SS. R4 adds the TVALID fan-out per link; its routed row is the flow's final report before the ECO stage, its "ECO 4" row the ECO session's own sign-off view at the start of round 4, which found nothing to repair, and its "sign-off" row the sign-off command's ``slack`` and ``clocks`` checks alone on that database.

RR5 is release run 5 (the build of b92a74f, release 1.2): the tile's whole sign-off run, the top's flow report at global route, the ECO session's own sign-off view at the start of its fourth round, which found nothing to repair, and the top's whole sign-off run with ``--record``. Its top repeated trial R4 at every stage that both ran.

RR6 is release run 6 (the build of ac1edc1, the mended top RTL, release 1.3): the tile's whole sign-off run, the top's flow report at global route, the ECO session's own sign-off view at the start of its fourth round, which found nothing to repair, and the top's whole sign-off run with ``--record``.
