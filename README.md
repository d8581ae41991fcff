# Cloudbank-CS

Cloudbank-CS is the constituent-subtraction engine of a Level-1 particle-flow trigger correlator ASIC. For each event it estimates the pileup from the median region pT, spreads it over a grid of ghosts and subtracts it from the particle-flow candidates, pair by pair in order of distance. It is built in ASAP7 at 1.125 GHz (888 ps) as eight hardened `cs_tile` partitions around a `cloudbank_cs` top that holds the link receivers and transmitters, the median unit, twelve SRAMs and an AHB-Lite register block. A new event arrives every 337 cycles.

<img src="runs/cs_tile_layout.png" alt="cs_tile routed" height="520"> <img src="runs/cloudbank_cs_layout.png" alt="cloudbank_cs routed" height="520">

*Renders of the routed GDS (`make tile-render top-render`): left, the tile of release run 4 after both ECO rounds (71.55 x 106.38 um); right, the top of release run 4 after its ECO stage (214.38 x 489.78 um), with the eight tiles' GDS merged in two columns of four, the twelve SRAMs (white outlines, from their LEF, since their GDS is empty) on the spine between them, and the north and south port bands. M2 blue, M3 green, M4 yellow, M5 magenta, M6 cyan, M7 red. The scripted bit-slice groups of the tile are drawn by slot in runs/cs_tile_route.png.*

## Status

**Release 1.1: SIGNOFF PASS at both levels with the tile's hand-built clock root (release run 4). The design is not signed off against its specification: the top's idle power is 50.6% of full load against 15%.** Release run 4 (`make signoff` from a clean clone; the tile and the top through its first ECO round in one session, the top's ECO stage continued in the next with the ECO recipe of commit e139555, "Release runs") gave SIGNOFF PASS for `cs_tile` (27 checks) and for `cloudbank_cs` (28 checks, in the run that wrote its record); `signoff/pending` was empty for those runs and now holds one row of the project's own (key `checks:power-top`, which the sign-off command does not judge): the top's idle power with its figure and cause. The project's own checks pass except the top's idle power, 50.6% of full load against 15% ("What is open"). The design at the head of the repository is this build's (`TILE_CLOCK_ROOT = hand` is the default again). `signoff run --release` passed at both levels on this build (tile 27 checks, top 29), and release 1.1 is stated in "Cloudbank-CS release notes", beside release 1.0 (release run 3, the tile's clock tree from the builder, tile idle power 22.0%).

Figures in the table come from release run 4 unless a row names another run: the sign-off command's whole runs at each level (`build/signoff/cs_tile/report.json`, `build/signoff_record/cloudbank_cs/report.json`, recorded in "Release runs"), the project's own checks of the same build, and, where named, earlier runs recorded in runs/. `make ci` passed from a clean clone with an empty HOME at 6be8dfb (27.9 min; the code is that of 41aebf3, the last code change, and the pending list holds its own row for the top's idle power), and before that at b102075 and e139555; later commits are documents and records.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 888 ps | tile: setup +19.5 ps; top: setup +17.3 ps, met at every corner and mode | release run 4, sign-off `slack` |
| Hold at FF | no violation | tile +8.4 ps; top +9.8 ps | release run 4, sign-off `slack` |
| Port registers from the mean clock arrival | at most 44.4 ps (5%) | tile 17.8 ps; top 33.1 ps (sign-off `port_skew_ns`) | release run 4, sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps | tile 29.4 ps; top 41.4 ps | release run 4, sign-off `clocks` (`clock_slew_ps`) |
| Tile occupancy, worst case | at most 234 cycles at G = 12 | 194 cycles | release run 4, tile sign-off, `bench_occupancy_max_cycles` |
| Event latency | at most 360 cycles | 264 cycles | release run 4, top sign-off, `bench_latency_max_cycles` |
| Event interval | at most 337 cycles | 337 cycles | same run, `bench_event_interval_cycles` |
| Events dropped in the workload | 0 | 0 | same run, `bench_events_dropped` |
| Die area | tile 7,612 um2, top 105,000 um2 | 7,611.5 and 104,999 um2 | release run 4, `die_area_um2` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | release run 4, sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 and 20; top 28 and 18 | release run 4, sign-off `mutants` (100%/100% and 93.3%/90.0%) |
| Tile cells | 26,000 planned | 31,488 synthesized; 32,239 placed after routing | release run 4, `synth_cells`, `placed_cells` |
| Top cells (tiles apart) | 15,000 planned | 17,988 synthesized; 26,579 placed after the ECO stage | release run 4, `synth_cells`, `placed_cells` |
| SLVT share | at most 25% | tile 0.09%; top 0% (0.08% with its tiles) | release run 4, `make check-slvt` |
| Tile outline | 2:3 at 58% | die 71.55 x 106.38 um, core 69.39 x 104.22 um, 59.9% after routing | release run 4, `utilisation_pct` |
| Top outline | two columns of four tiles, spine, channels at most 12 um | die 214.38 x 489.78 um, channels 5.364 to 5.412 um | release run 4, `make check-channels` |
| Bit-slice registers | within two rows and 1 um after routing | all 3,522 on their slots (3,501 registers and the 21 clock gates) | release run 4, `make check-bitslice-final` |
| Scan chains | at most 500 flops | tile 10 of 369 to 373; top 92 chains of 75 to 422 (12 of its own and the 80 tile chains) | release run 4, `check-scan-tile`, `check-scan-top` |
| Idle power | at most 15% of full load | tile met: 12.4% (0.141 of 1.140 mW at TT); top not met: 50.6% (2.769 of 5.468 mW; ratio 0.5065, which the power figures round to 50.7%); the block's standard cells 26.7% | release run 4, `check-power-tile`, `check-power-top`, figures in runs/power_figures.rst |
| Static IR drop | 1.5% per level | tile 0.33% (2.3 mV); top 1.19% (8.4 mV), with each tile loaded with its own run's 2.00 mW | release run 4, sign-off `ir` |
| DRC, LVS, routing | clean | both levels pass; the kit has no antenna rules in sign-off | release run 4, sign-off `drc`, `lvs`, `routing` |

`NUM_GHOSTS` is 12: trial synthesis gave 35,424 tile cells at 16, 33,093 at 14 and 31,488 at 12, so 12 comes nearest the planned 26,000 and the cell budgets in the specification are corrected.

Every figure that involves the SRAMs rests on their typical-only views and is an estimate.

## RTL freeze

The RTL of both levels is frozen at the commit "Top RTL: receivers' beat registers gated by TVALID, framing and sums, median control, register block and bridge fields behind clock gates". A later RTL change needs a reason from a report, a review or a failing test. Outlines at freeze: the tile's die is 71.55 x 106.38 um (core 69.39 x 104.22 um, 60% utilization after routing); the top's die is 214.38 x 489.78 um (core 212.22 x 487.62 um) with the eight tiles, the twelve SRAMs and the spine.

## What is open

- Idle power misses 15% at the top: `check-power-top` reads 50.6% in release run 4 (2.769 of 5.468 mW at TT). The tile meets it (12.4%) with its hand-built clock root. Three changes aimed at the top's idle power have been measured at global route, none near the limit ("Top idle power: clock trials"):
  - A, gates placed beside their gate roots (`TOP_GATE_CLUSTER`): 51.1% to 50.2%;
  - B, the receivers' edge gates on their tap (`TOP_INPUT_BRANCHES_ON_TAP`): 50.4%, 16 ps of setup;
  - C, the link inputs gated with TVALID in the RTL ahead of the receivers' edge registers (not committed): 50.8% to 47.8%, since the flow's hold repair put most of the inputs' hold buffers ahead of the gating, where they still toggle with the link's junk data.
  A and B are options, off; C is not in the design. The top's idle power is its clock trunk, taps and tile buffers, the region trees that clock 170 ungated registers and the twelve SRAM clock pins, and the link inputs' port and hold buffers; these alone come to about 27% of the top's load, so 15% at the top needs the SRAM clocks, the control registers and the link inputs gated, with the inputs' hold delay behind the gating, or the hold need itself removed by clocking the edge registers no later than the port budgets' reference at FF. The gated branches are balanced at SS only.
- The top's clock trunk nets are named like their driving cells, which the SPEF reader misreads; the top's ECO stage mends the names in a round of its own before it repairs anything ("Release runs", trial 5). The clock trunk script itself still gives them those names.
- The top's ECO stage reads a pin swap's gain on wires of zero length (a reconnected net loses its extracted wires in the session). Its fourth round repairs without pin swaps; the first three still use them, and in release run 4 two rounds were spent on one path for that reason.
- The tile's ECO stage still reads the SDC before the parasitics, as the top's did before release 1.0; its sign-off passes.
- Mutants: the top's survivors change only timing within the specified limits or only power; they are listed in doc/design_review.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/tile`, `rtl/top`, `rtl/lib` | SystemVerilog, one module per file |
| `tb` | the tile and top testbenches and the write-correct SRAM models |
| `model` | the Python reference model, its self-tests and the vector generator |
| `tests/cases` | vectors generated by `model/gen_vectors.py` |
| `constraints` | SDC by level and mode (`func`, `shift`) |
| `flow` | ORFS configuration and our Tcl for floorplan, pins, power grid, scan and bit-slice placement, and the layout checks |
| `signoff` | sign-off configurations, locked limits and the pending list |
| `designs` | the design descriptions that sign-off reads |
| `doc` | specification, interface and design review |
| `runs` | run records, cell counts and layout pictures |

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, KLayout, and the sign-off command `signoff`, which judges every level against the limits in `signoff/*.limits.toml`.

## Building and testing

`build/` holds every generated file and is not committed.

```
make tile                 # cs_tile: synthesis to GDS, with the ECO stage and checks
make views-tile           # the tile's hand-off views, which the top is built against
make top                  # cloudbank_cs: synthesis to GDS against those views, with its ECO stage
make views                # hand-off views of both levels (below)
make signoff              # all of the above, the sign-off command at each level, then the own checks
make release              # after make signoff: the sign-off command's --release at each level
make own-checks           # flat timing, scan shift and func-mode scan proof, four-state reset, idle power, layout checks
make tile-clocks top-clocks   # clock latency of every branch at SS, TT and FF
make ci                   # the test command
```

`make signoff` runs the tile's flow at `NUM_CORES` threads (8 by default; the tile's detailed route is repeatable at a fixed count) and the top's at `TOP_CORES` (6 by default), and the sign-off command with `SIGNOFF_JOBS` jobs; release run 3 used 8, 9 and 8: the tile's sign-off verdict came after 1 h 58 min, the top's after 5 h 11 min; release run 4, at the same counts, spent four ECO rounds at the top ("Release runs"). `make release` runs both levels side by side. When a change of the design moves its figures beyond what the record check allows, `make record-tile` and `make record-top` (one at a time) write them to `runs/signoff.csv` in whole sign-off runs of their own; the sign-off command refuses `--record` together with `--release`.

`make views` writes the hand-off views of each level to build/views/cs_tile and build/views/cloudbank_cs from its final database: the GDS (the top's includes the tile layout), an abstract LEF, Liberty timing models at SS, TT and FF, the final netlist and one with supply pins for LVS, SPEF at each corner, and the functional, shift and flow SDC. Each timing model is written in its own OpenROAD session with only that corner's cell libraries and the clocks loaded, so that each corner keeps its own clock-to-output. ASAP7 has a single extraction rule set, so the three SPEF files come from the same extraction. The top's models use the typical fakeram Liberty at every corner, so figures through the SRAMs are estimates. `make top-tile-abstract` writes early views of a placed tile into the same folder, for CI.

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-tests, `signoff run --only lock,design,bench,mutants,coverage` for both levels, the tile flow through placement with its flow and floorplan checks, `signoff run --early` on the placed tile and on the synthesized top.

The sign-off command `signoff` is the project's sign-off: only SIGNOFF PASS signs a level off. The project's own checks (runs/own_checks.rst) judge what it does not.
