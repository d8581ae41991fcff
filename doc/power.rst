Cloudbank-CS power figures
==========================

Cloudbank-CS draws its power in three parts: the standard cells of the eight ``cs_tile`` partitions, the standard cells of the ``cloudbank_cs`` top (links, buffers, median unit, register block and the spine clock tree), and the twelve SRAMs. Idle and full-load power of each part is given at TT, and at SS for reference, from the routed databases of tile run 2 after both ECO stages ("Tile through routing at 888 ps") and top run 2 after its two ECO rounds ("Top through routing at 888 ps"). The figures themselves are in the generated table *Power figures* (``runs/power_figures.rst``), where every figure names its run. This note gives the activity behind them, how they are computed and what they leave out.

Workload
--------

The activity comes from the ``workload`` test of the top testbench (seed 1, ``clk`` at 888 ps). It sends 44 events, one every 337 cycles. Each event carries 16 candidates per region, and every tile holds 12 ghosts from the grid in ``tests/cases/top_grid.hex``. In a random event the candidates lie within their region's ghost area, and their pT is drawn below 256 (in 0.25 GeV units) for half of them, below 2048 for 35% and up to full scale for the rest. Every fourth event puts the four even or the four odd regions, in turn, in the worst case, which takes G + 15 = 27 iterations. Their candidates all sit on the ghosts' centroid, with 15 small pT values and one at full scale, and the other four regions get pT below 1024. The mean tile occupancy is 168.9 cycles as planned from the reference model's iteration counts. Measured on ``evt_idle`` in the load window it is 161.8 cycles for ``u_tile0`` and 161.7 to 168.7 cycles across the eight tiles.

The test runs 36 events, drains the pipeline, holds an idle window and then sends the last 8 events. Two windows are cut from it:

======  =========================================================  =============
Window  Span                                                       Length
======  =========================================================  =============
load    from the first input beat of event 4 to that of event 35   10,447 cycles
idle    after the drain, clock running, no event                   2,000 cycles
======  =========================================================  =============

The testbench fails the run if any stream beat goes in or out during the idle window. The register block's clock (``hclk``) runs in both windows.

Simulation and activity
-----------------------

The power targets build a Verilator model of the top netlist of top run 2 after its ECO stage, with ``u_tile0`` replaced by the tile's final netlist and the other seven tiles in RTL, which gives the same activity at their pins. The SRAMs run from the project's write-correct models. The run has no cell delays, so glitches are not counted. ``flow/checks/power/vcd_windows.py`` cuts the dump into one VCD per window, each starting from the values held at its start.

``flow/checks/power/power.tcl`` reads each window into ``report_power`` on the level's final database, its SPEF and the functional SDC, with propagated clocks. At the tile the scope is ``u_tile0``. The VCD covers 99.9% of the tile's standard-cell pins and 95.9% of the top's. The pins that it misses keep the timer's propagated or default activity. The table in *Power figures* gives, for each level and window, the registers that see a clock edge at all, the mean share of registers clocked in a cycle and the mean toggles of a register output in a cycle. Under load the tile clocks 8.0% of its registers in an average cycle and 0.7% when idle. The top clocks 17.0% and 2.7%.

The standard-cell figures exclude the macros. ``power.tcl`` also splits them by clock class (clock root, gates, balancing buffers, tree below the gates, dummy loads, registers and other logic), and that breakdown at TT is discussed in "Own sign-off checks".

Corners
-------

TT uses the typical Liberty files of all three threshold voltages. SS uses the slow files (0.63 V, 100 C) with the same activity and the same 888 ps clock. Both corners read the flow's SPEF, since ASAP7 has one extraction rule set. At SS the dynamic power drops with the supply, while leakage grows about tenfold at 100 C. The idle ratio therefore rises (tile 39.4% at SS against 22.0% at TT). The 15% idle limit is judged at TT only, and at SS the script prints the figures without a verdict.

SRAMs
-----

The ``fakeram_256x64`` and ``fakeram7_64x21`` macros have a single typical view (0.7 V, 25 C), which is read at both corners. Every figure that includes them is an estimate. The view charges 1.345 pJ on every clock edge whatever the enables, and 128.9 uW of leakage, for both sizes. Each macro therefore comes to 3.16 mW, busy or idle, because its clock runs in both windows. That is below the 5 mW per ``fakeram_256x64`` and above the 1.5 mW per ``fakeram7_64x21`` that the IR budget in the specification takes. On this model the SRAMs are about 71% of the block's power under load and 88% when idle at TT. An SRAM whose clock energy depends on its enables would draw less in the idle window.

Whole block
-----------

The block figure is the top's standard cells, its twelve SRAMs and eight times the tile's figure. Only ``u_tile0`` runs from its netlist, so each tile is counted as ``u_tile0``. All eight are the same hardened netlist, so their idle power is the same. Under load they differ with their data. Scaling each tile's load power above idle by its busy time (``evt_idle`` low) raises the eight tiles' load power by 1.6% at TT, which the generated table gives as a cross-check.

Rebuilding the figures
----------------------

``make power-figures`` runs ``power.tcl`` for both levels at TT and SS and writes ``build/checks/power/figures.rst`` with ``flow/checks/power/power_figures.py``, then copies it to ``runs/power_figures.rst``. Each session's report, with its exit status, stays in ``build/checks/power/figures/``. The generator fails on a missing report, a line that it cannot parse, a figure that is missing, a session that did not finish or a failure other than the idle limit. The four sessions take about 3.5 minutes at ``-j2`` (two threads each). If the VCD windows are missing, the model build and simulation are rerun first, which adds about ten minutes.

The inputs are make variables (``POWER_TILE_ODB``, ``POWER_TILE_SPEF``, ``POWER_TOP_ODB``, ``POWER_TOP_SPEF``, ``POWER_VIEW_DIR`` for the tile's Liberty views) and the run names (``POWER_TILE_RUN``, ``POWER_TOP_RUN``). The table records the MD5 of each database that it read. ``make check-power-tile POWER_CORNER=SS`` runs one level at SS alone.

Not covered
-----------

* Glitch power, since the simulation has no delays.
* The FF corner, and any SRAM figure other than the typical view's.
* The netlist activity of the seven tiles that run in RTL.
* Power of the I/O, which the block does not contain.
* IR drop at these figures. The sign-off command computes the drop with its own power figures.

The sign-off command's ``power`` check reports its own ``power_mw`` for each level on its own accounting, 2.14 mW for the tile over the whole workload run of the tile testbench and 106.4 mW for the top over the load window with tiles and SRAMs counted as macros (``runs/signoff.csv``). This note neither reproduces nor splits those figures.
