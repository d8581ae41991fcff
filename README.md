# Cloudbank-CS

Cloudbank-CS is the constituent-subtraction engine of a Level-1 particle-flow trigger correlator ASIC. For each event it estimates the pileup from the median region pT, spreads it over a grid of ghosts and subtracts it from the particle-flow candidates, pair by pair in order of distance. It is built in ASAP7 at 1.125 GHz (888 ps) as eight hardened `cs_tile` partitions around a `cloudbank_cs` top that holds the link receivers and transmitters, the median unit, twelve SRAMs and an AHB-Lite register block. A new event arrives every 337 cycles.

![cs_tile routed at G = 12](runs/cs_tile_route.png)

*The routed tile (run 2 of "Tile through routing at 888 ps"): the ghost slices on the west side (green) with the 21 root clock gates beside the clock pin (white), the distance array with its tree-stage registers (orange and red), the distance units (purple) and the candidate slices (blue), with the subtract unit in the south-west corner.*

## Status

The design is **not signed off**. Both levels have been taken through clock tree, routing and GDS at full size, and each has had a whole sign-off run; what failed stands in `signoff/pending` with its figure and cause. The RTL is frozen (see below).

Figures come from the commit that adds this README text, and from the runs that they name. The tile figures are from its second routed run after the ECO stage; the top figures are from its first routed run, which was built from the RTL before the idle-power gating and against the views of the tile's first routed run (see "What is open").

| Target | Specified | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 888 ps | tile routed: WNS +12.0 ps; top routed: WNS -66.3 ps | runs/cs_tile_route.rst run 2; runs/cloudbank_cs_route.rst run 1 |
| Hold at FF | no violation | tile +8.7 ps; top -31.5 ps | as above |
| Tile occupancy, worst case | at most 274 (234 at G = 12) | 194 cycles | `signoff run signoff/cs_tile.toml`, `bench_occupancy_max_cycles` |
| Event latency | at most 360 cycles | 264 cycles | `signoff run signoff/cloudbank_cs.toml`, `bench_latency_max_cycles` |
| Event interval | at most 337 cycles | 337 cycles | same run, `bench_event_interval_cycles` |
| Events dropped in the workload | 0 | 0 | same run, `bench_events_dropped` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `--only coverage` at both levels, in CI |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 and 20; top 28 and 18 | `--only mutants`, in CI |
| Tile cells | 26,000 planned | 31,488 synthesized; 32,472 routed | runs/tile_cell_counts.rst, runs/cs_tile_route.rst |
| Top cells (tiles apart) | 15,000 planned | 31,492 routed, of which 10,283 hold buffers | runs/cloudbank_cs_route.rst |
| SLVT share | at most 25% | tile 0.1%; top 0% | `cells_final.rpt` of each level |
| Tile outline | 2:3 at 58% | die 71.55 x 106.38 um, core 69.39 x 104.22 um, 60% after routing | runs/cs_tile_route.rst |
| Top outline | two columns of four tiles, spine, channels at most 12 um | die 214.38 x 489.78 um, channels 5.4 um | runs/cloudbank_cs_place.rst |
| Bit-slice registers | within two rows and 1 um after routing | all 3,522 on their slots (tile run 2) | `make check-bitslice-final` |
| Scan chains | at most 500 flops | tile 10 of 369 to 373; top 12 of its own, longest 416, and the 80 tile chains | runs/own_checks.rst |
| Idle power | at most 15% of full load | not met: tile 22.2% (0.282 of 1.275 mW, routed run 2); top 73.2% (6.903 of 9.425 mW, routed run 1, RTL before the idle gating); mean tile occupancy 161.8 cycles in the load window | `make check-power-tile check-power-top`, runs/own_checks.rst |
| Static IR drop | 1.5% per level | pass at both levels (sign-off's `ir`, ideal supplies at the M6 or M7 pins); the top's flow report read 1.01% | `signoff run` at each level |
| DRC, LVS, routing, antennas | clean | tile: drc, lvs and routing pass; top: drc (216 of 1,078 windows), lvs and routing pass; the kit has no antenna rules in sign-off | `signoff run` at each level |

`NUM_GHOSTS` is 12: trial synthesis gave 35,424 tile cells at 16, 33,093 at 14 and 31,488 at 12, so 12 comes nearest the planned 26,000 and the cell budgets in the specification are corrected.

Every figure that involves the SRAMs rests on their typical-only views and is an estimate.

## RTL freeze

The RTL of both levels is frozen at the commit "Top RTL: receivers' beat registers gated by TVALID, framing and sums, median control, register block and bridge fields behind clock gates". A later RTL change needs a reason from a report, a review or a failing test. Outlines at freeze: the tile's die is 71.55 x 106.38 um (core 69.39 x 104.22 um, 60% utilization after routing); the top's die is 214.38 x 489.78 um (core 212.22 x 487.62 um) with the eight tiles, the twelve SRAMs and the spine.

## What is open

- The top's routed run predates RTL freeze and the tile's second run: the next top run takes the frozen RTL, the second tile's views and the tree with a clock net per gated branch (committed in `flow/cloudbank_cs/cts_pre.tcl`, not yet run at the top). The top's `rtl` check therefore compares an older netlist with the frozen RTL.
- Top timing: -66.3 ps setup at SS and -31.5 ps hold at FF after routing, with 10,283 hold buffers. The stock tree balanced the tiles' inner latency and the gated branches with 259 delay buffers and clocked the spine's registers about 860 ps after the pin. The ECO stage (`make top-eco`) has not run on the top.
- Flat timing across the hierarchy (`make check-flat-timing`, top run 1 with tile run 1) fails: setup -243.5 ps into the tiles at SS, hold -65.0 ps at FF, for the same clock-balance cause as the top's slack.
- The clock trunk up the spine that the plan describes is not built; both levels use the tree builder with our own clock-net lists and SRAM hookup.
- Sign-off: the tile's whole run passed 26 checks and failed one, `clocks` (port registers of the subtract unit 58.6 ps from the mean arrival at SS, against 44.4 ps). The top's whole run passed 21 checks, drc and lvs among them, and failed slack, clocks, electrical, macros, rtl and levels, for the causes above (structure and crossings failed too, and pass with the entries since added to its configuration). Each failure has its row, figure and cause in `signoff/pending`; none is waived.
- Idle power misses 15% at both levels: the tile at 22.2% after its delay buffers went (the clock at the root, the gates' clock pins, nine delay buffers and leakage remain), the top at 73.2% on a layout that predates the RTL's idle gating.
- Review case S3 (the tiles' current in the top's IR-drop analysis) is not built.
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
make top-tile-abstract    # the tile's views for the top, one corner per session
make top                  # cloudbank_cs: synthesis to GDS against those views
make signoff              # all of the above, the sign-off command at each level, then the own checks
make own-checks           # flat timing, scan shift, four-state reset, idle power, utilization, SLVT, channels, bit slices
make ci                   # the test command
```

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-tests, `signoff run --only lock,design,bench,mutants,coverage` for both levels, the tile flow through placement with its flow and floorplan checks, `signoff run --early` on the placed tile and on the synthesized top.

The sign-off command `signoff` is the project's sign-off: only SIGNOFF PASS signs a level off. The project's own checks (runs/own_checks.rst) judge what it does not.
