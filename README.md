# Cloudbank-CS

Cloudbank-CS is the constituent-subtraction engine of a Level-1 particle-flow trigger correlator ASIC. For each event it estimates the pileup from the median region pT, spreads it over a grid of ghosts and subtracts it from the particle-flow candidates, pair by pair in order of distance. It is built in ASAP7 at 1.125 GHz (888 ps) as eight hardened `cs_tile` partitions around a `cloudbank_cs` top that holds the link receivers and transmitters, the median unit, twelve SRAMs and an AHB-Lite register block. A new event arrives every 337 cycles.

<img src="runs/cloudbank_cs_layout.png" alt="cloudbank_cs routed" height="420">

*The routed top of release run 4 (214.38 x 489.78 um), with the eight tiles' GDS merged, the twelve SRAMs on the spine (white outlines) and the port bands north and south (`make top-render`).*

## Status

Release 1.1 (release run 4, with the tile's hand-built clock root; "Release runs" and *Cloudbank-CS release notes* give its commits) is signed off by the sign-off command at both levels, and `signoff run --release` passes at both. It is not signed off against its specification: the top's idle power, the project's own check, reads 50.6% of full load against 15%.

The head of the repository changes the top to close that. A root clock gate at the clock entry stops the whole core tree, tiles and SRAMs included, whenever the top is idle; the link inputs are gated with TVALID ahead of their beat registers, and each link's TVALID reaches its 65 gates through a fan-out of its own. Trial R4 ("Top idle power: root clock gate"), built against release run 4's tile views, read 6.2% idle at TT, setup +3.7 ps at SS and hold +10.1 ps at SS and +4.4 ps at FF at global route, and routed with no violations; routed, its FF hold read -33.7 ps (SRAM write data), which its first ECO round mended with about 900 buffers. That round's incremental route stopped on a pin without access (DRT-1231) and then did not converge (1,650 shorts), so the ECO stage now routes a round of more than 1,000 changed nets whole along its guides and falls back to that on any unrouted round. So built, R4's ECO stage ended after four rounds at setup +18.0 ps at SS and hold +10.1 ps at FF in its own sign-off view, with no routing violations and 28,245 cells, and the sign-off command's `slack` and `clocks` checks passed on it (setup +1.3 ps, hold +10.1 ps; the other checks were not run). No whole sign-off run of a top with the root gate has been made. Release run 5, `make signoff` from a clean clone of b92a74f, was started at 01:06; its tile signed off at 02:54 with release run 4's figures exactly, and the top was in its clock tree stage when this session ended, which stops the run. It continues in the next session from the last stage it saved; release 1.2 waits on it. `signoff/pending` holds the idle-power row.

The tile's func SDC is now one text, with the flow's test-pin overlay in `flow/cs_tile/flow.sdc`. The tile that release run 5 built with it signs off with release run 4's figures exactly (SIGNOFF PASS, 27 checks; setup +19.5 ps, hold +8.4 ps, cell area 4,297.5 um2, wire length 167,175 um), so the tile is unchanged.

`make ci` passed from a clean clone with an empty HOME at b92a74f (17.4 min), with the RTL and flow of the head; later commits are records and documents.

Figures below are from release run 4 ("Release runs"), sign-off's whole runs at each level and the project's own checks of that build. Every figure that involves the SRAMs rests on their typical-only views and is an estimate.

| Target | Specified | Release run 4 |
|---|---|---|
| Setup at SS (0.63 V, 100 C), 888 ps | met | tile +19.5 ps, top +17.3 ps |
| Hold at FF | met | tile +8.4 ps, top +9.8 ps |
| Port registers from the mean clock arrival | at most 44.4 ps | tile 17.8 ps, top 33.1 ps |
| Clock-pin slew at TT | at most 60 ps | tile 29.4 ps, top 41.4 ps |
| Tile occupancy, worst case, G = 12 | at most 234 cycles | 194 cycles |
| Event latency | at most 360 cycles | 264 cycles (265 on the head's RTL, top bench) |
| Event interval, events dropped | 337 cycles, 0 | 337 cycles, 0 |
| Coverage, lines and branches | 90% | 100% at both levels |
| Mutants, all and control | 26 of 30, 14 of 20 | tile 30 and 20, top 28 and 18 |
| Idle power | at most 15% of full load | tile 12.4%; top 50.6%, not met |
| Static IR drop | 1.5% per level | tile 0.33%, top 1.19% |
| SLVT share | at most 25% | tile 0.09%, top 0% |
| Die area | tile 7,612 um2, top 105,000 um2 | 7,611.5 and 104,999 um2 |
| Cells | tile 26,000, top 15,000 planned | tile 32,239, top 26,579 placed after routing |
| DRC, LVS, routing | clean | clean at both levels |

Open items, besides the top's rebuild with the root gate:

- The tile's ECO stage reads the SDC before the parasitics (the top's reads them first).
- Routing moves the top's FF clock arrivals against global route's estimate (the trunk's nets read 13 to 15 ps more each at FF routed), so the routed top needs hundreds of hold buffers at FF in its ECO stage.
- On trial R4's top, sign-off read setup 16.7 ps below the ECO session's own view (+1.3 against +18.0 ps); the gap is not traced, so the top's setup margin at sign-off is thin.
- The top testbench cannot see the root gate (sign-off's design check keeps a bench out of the design), so a root gate held open is caught only by the idle-power check. The top's surviving mutants are listed in *Cloudbank-CS design review*.

## Repository

| Folder | Contents |
|---|---|
| `rtl/tile`, `rtl/top`, `rtl/lib` | SystemVerilog, one module per file |
| `tb` | the tile and top testbenches and the write-correct SRAM models |
| `model` | the Python reference model, its self-tests and the vector generator |
| `tests/cases` | vectors generated by `model/gen_vectors.py` |
| `constraints` | delivered SDC by level and mode (`func`, `shift`) |
| `flow` | ORFS configuration and our Tcl for floorplan, pins, power grid, clock trunk, scan and bit-slice placement, the ECO stage and the own checks |
| `signoff` | sign-off configurations, locked limits and the pending list |
| `designs` | the design descriptions that sign-off reads |
| `doc` | specification, interface, integration notes, design review and release notes |
| `runs` | run records, cell counts and layout pictures |

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, KLayout, and the sign-off command `signoff`, which judges each level against the limits in `signoff/*.limits.toml`. Only its SIGNOFF PASS signs a level off; the project's own checks (runs/own_checks.rst) judge what it does not.

## Building and testing

`build/` holds every generated file and is not committed.

```
make signoff              # both levels from synthesis to GDS, the sign-off command at each level, the own checks
make release              # after make signoff: the sign-off command's --release at each level
make tile / make top      # one level through its ECO stage (the top against build/views/cs_tile)
make views                # hand-off views of both levels
make own-checks           # flat timing, scan shift, func-mode scan proof, four-state reset, idle power, layout checks
make ci                   # the test command
```

`make signoff` runs the tile's flow at `NUM_CORES` threads (8 by default) and the top's at `TOP_CORES` (6), since detailed routing repeats exactly only at a fixed count, and the sign-off command with `SIGNOFF_JOBS` jobs. A whole build takes five to six hours. `make record-tile` and `make record-top`, one at a time, write a level's figures to `runs/signoff.csv` in a whole run of their own, since the sign-off command refuses `--record` together with `--release`.

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-tests, `signoff run --only lock,design,bench,mutants,coverage` for both levels, the tile flow through placement with its flow and floorplan checks, and `signoff run --early` on the placed tile and on the synthesized top.
