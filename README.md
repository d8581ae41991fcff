# Cloudbank-CS

Cloudbank-CS is the constituent-subtraction engine of a Level-1 particle-flow trigger correlator ASIC. For each event it estimates the pileup from the median region pT, spreads it over a grid of ghosts and subtracts it from the particle-flow candidates, pair by pair in order of distance. It is built in ASAP7 at 1.125 GHz (888 ps) as eight hardened `cs_tile` partitions around a `cloudbank_cs` top that holds the link receivers and transmitters, the median unit, twelve SRAMs and an AHB-Lite register block. A new event arrives every 337 cycles.

<img src="runs/cs_tile_layout.png" alt="cs_tile routed" height="520"> <img src="runs/cloudbank_cs_layout.png" alt="cloudbank_cs routed" height="520">

*Renders of the routed GDS (`make tile-render top-render`): left, the tile of tile run 2 after both ECO stages (71.55 x 106.38 um); right, the top of top run 2 after its two ECO rounds (214.38 x 489.78 um), with the eight tiles' GDS merged in two columns of four, the twelve SRAMs (white outlines, from their LEF, since their GDS is empty) on the spine between them, and the north and south port bands. M2 blue, M3 green, M4 yellow, M5 magenta, M6 cyan, M7 red. The scripted bit-slice groups of the tile are drawn by slot in runs/cs_tile_route.png.*

## Status

**Not released, and the top is not signed off from a clean checkout.** Release run 2 (`make signoff` from a clean clone, the build of commit 8ce0dda, "Release runs") gave SIGNOFF PASS for `cs_tile`, and `--release` on it passed too (setup +58.4 ps at SS, hold +5.2 ps at FF). Its `cloudbank_cs` failed sign-off on `slack` (setup -41.6 ps at SS on 14 stream-input endpoints, output setup -5.3 ps on one scan output, hold -6.1 ps at FF on 65) and on `record`, which follows from it; every other check passed, clocks and electrical included. Both are listed in `signoff/pending` with their causes. The databases of tile run 2 and top run 2, built stage by stage with an earlier flow, gave SIGNOFF PASS at both levels, and the table below still gives their figures; the flow has changed since, so they do not stand for a clean build. The project's own idle-power check fails at both levels (release run 2: tile 22.0%, top 51.2% against 15%).

Figures in the table come from the runs that they name: tile run 2 with both ECO stages ("Tile through routing at 888 ps"), top run 2 with its ECO stage ("Top through routing at 888 ps"), the whole sign-off runs of both levels recorded in `runs/signoff.csv`, and the own checks in `runs/own_checks.rst`. `make ci` passed from a clean clone with an empty HOME at 4347480 (24.0 min, beside sign-off runs); later commits change only documents and records.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 888 ps | tile: setup +60.3 ps; top: setup +10.4 ps, met at every corner | tile and top whole sign-off runs |
| Hold at FF | no violation | tile +2.9 ps; top +5.4 ps (-12.4 ps before its ECO stage) | as above |
| Port registers from the mean clock arrival | at most 44.4 ps (5%) | tile 18.4 ps at SS; top 18.6 ps at SS (sign-off `port_skew_ns` 21.5 ps) | `make tile-clocks top-clocks`; sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps | tile passes; top 48.8 ps (127.7 ps before the SRAM clock buffers of its ECO stage) | sign-off `clocks` |
| Tile occupancy, worst case | at most 234 cycles at G = 12 | 194 cycles | tile sign-off, `bench_occupancy_max_cycles` |
| Event latency | at most 360 cycles | 264 cycles | top sign-off, `bench_latency_max_cycles` |
| Event interval | at most 337 cycles | 337 cycles | same run, `bench_event_interval_cycles` |
| Events dropped in the workload | 0 | 0 | same run, `bench_events_dropped` |
| Die area | tile 7,612 um2, top 105,000 um2 | 7,611.5 and 104,998 um2 | `die_area_um2` of each sign-off run |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `--only coverage` at both levels, in CI |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 and 20; top 28 and 18 | `--only mutants`, in CI |
| Tile cells | 26,000 planned | 31,488 synthesized; 32,599 routed | runs/tile_cell_counts.rst, runs/cs_tile_route.rst |
| Top cells (tiles apart) | 15,000 planned | 26,988 after the ECO stage (26,707 routed, of which 5,487 hold buffers; 10,283 in run 1) | runs/cloudbank_cs_route.rst run 2 |
| SLVT share | at most 25% | tile 0.1%; top 0% | `cells_final.rpt` of each level |
| Tile outline | 2:3 at 58% | die 71.55 x 106.38 um, core 69.39 x 104.22 um, 60% after routing | runs/cs_tile_route.rst |
| Top outline | two columns of four tiles, spine, channels at most 12 um | die 214.38 x 489.78 um, channels 5.4 um | runs/cloudbank_cs_place.rst |
| Bit-slice registers | within two rows and 1 um after routing | all 3,522 and the 21 gates on their slots | `make check-bitslice-final`, runs/cs_tile_route.rst |
| Scan chains | at most 500 flops | tile 10 of 369 to 373; top 12 of its own and the 80 tile chains | runs/own_checks.rst |
| Idle power | at most 15% of full load | not met: tile 22.0% (0.282 of 1.282 mW); top 50.0% (2.717 mW idle) after its ECO stage, 73.2% in run 1 | `make check-power-tile check-power-top`, runs/own_checks.rst; all figures in runs/power_figures.rst |
| Static IR drop | 1.5% per level | pass at both levels; top 1.19% (8.4 mV) after its ECO stage, with each tile loaded with its own run's 2.14 mW | sign-off `ir` at each level |
| DRC, LVS, routing | clean | both levels pass; the kit has no antenna rules in sign-off | whole sign-off runs |

`NUM_GHOSTS` is 12: trial synthesis gave 35,424 tile cells at 16, 33,093 at 14 and 31,488 at 12, so 12 comes nearest the planned 26,000 and the cell budgets in the specification are corrected.

Every figure that involves the SRAMs rests on their typical-only views and is an estimate.

## RTL freeze

The RTL of both levels is frozen at the commit "Top RTL: receivers' beat registers gated by TVALID, framing and sums, median control, register block and bridge fields behind clock gates". A later RTL change needs a reason from a report, a review or a failing test. Outlines at freeze: the tile's die is 71.55 x 106.38 um (core 69.39 x 104.22 um, 60% utilization after routing); the top's die is 214.38 x 489.78 um (core 212.22 x 487.62 um) with the eight tiles, the twelve SRAMs and the spine.

## What is open

- **Release 1.0.** Not made: the top fails sign-off from a clean checkout ("Release runs", run 2). Its setup miss came from three `HB1xp67` delay cells that the ECO stage's slew repair used as wire buffers (99 to 108 ps each at SS); the stage now bars HB cells from every repair (commit 4347480, not yet in a full build). The hold misses at FF are stream inputs into the receivers' edge registers, which arrive about 70 ps from the port budgets' reference pin at both corners; the ECO stage's own session loads both corners, so its port reference is one pin for both, 7.7 ps earlier at FF than the pin that sign-off picks with FF alone, and it did not see them. A third ECO round on a copy of run 2's top, with HB cells barred, met setup at SS but left hold -3.3 ps at FF and the 5.3 ps output miss. What the next attempt needs: the ECO stage's hold repair in a session with only FF loaded (and setup with only SS), so that its reference is sign-off's, and the receivers' edge-register branches brought nearer the reference in the top's tree. The release notes, and `make release` at the top, wait for a top that passes.
- Idle power misses 15% at both levels (own check `check-power-tile`, `check-power-top`): tile 22.0% (0.282 of 1.282 mW), top 50.0% (2.717 of 5.437 mW) after its ECO stage (51.2% in release run 2). The tile's idle power is the ungated clock ahead of its gates (a tree of 12 `BUFx12f` for 21 gate pins beside the clock pin, 0.131 mW), nine delay buffers on the enable registers' branch (0.070 mW) and the 26 ungated enable registers (0.037 mW). A trial of a hand-built root (one `BUFx12f` for the gates, one `BUFx8` and nine `BUFx2` delay cells for the enable registers) brought the tile to 12.4% at global route for 30 ps of setup ("Tile idle power: clock root trials"); it is in the flow as `TILE_CLOCK_ROOT=hand` but not the default, since the tile's views and the top's tree would change with it. The top's idle power is its trunk, taps and the trees of the gate roots (1.419 mW with the SRAM clock buffers) and the link data toggling into the receivers while TVALID is low (0.800 mW of other logic); no fix has been tried there.
- Flat timing across both levels (`make check-flat-timing`) failed in one session (setup -1.8 ps at SS in func mode on `u_tx1/m_tlast`) because the flat session took the port budgets' reference over the tiles' registers too, 13.4 ps later than the top's own. The check now takes it over the top's own registers, as the top's sign-off session does, and passes all four sessions on top run 2's netlists (func SS +10.4 ps, sign-off's figure); runs/own_checks.rst.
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

`make signoff` runs the tile's flow at `NUM_CORES` threads (8 by default; the tile's detailed route is repeatable at a fixed count) and the top's at `TOP_CORES` (6 by default), and the sign-off command with `SIGNOFF_JOBS` jobs; release run 2 used 8, 9 and 8: the tile's sign-off verdict came after 2 h 12 min, the top's after about 5 h 15 min ("Release runs"). `make release` runs both levels side by side; `make release RELEASE_FLAGS=--record` runs them one after the other and writes their figures to `runs/signoff.csv`.

`make views` writes the hand-off views of each level to build/views/cs_tile and build/views/cloudbank_cs from its final database: the GDS (the top's includes the tile layout), an abstract LEF, Liberty timing models at SS, TT and FF, the final netlist and one with supply pins for LVS, SPEF at each corner, and the functional, shift and flow SDC. Each timing model is written in its own OpenROAD session with only that corner's cell libraries and the clocks loaded, so that each corner keeps its own clock-to-output. ASAP7 has a single extraction rule set, so the three SPEF files come from the same extraction. The top's models use the typical fakeram Liberty at every corner, so figures through the SRAMs are estimates. `make top-tile-abstract` writes early views of a placed tile into the same folder, for CI.

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-tests, `signoff run --only lock,design,bench,mutants,coverage` for both levels, the tile flow through placement with its flow and floorplan checks, `signoff run --early` on the placed tile and on the synthesized top.

The sign-off command `signoff` is the project's sign-off: only SIGNOFF PASS signs a level off. The project's own checks (runs/own_checks.rst) judge what it does not.
