Top cell counts
===============

These are the standard cells of ``cloudbank_cs`` at its first synthesis, with the eight tiles as black boxes and the twelve SRAMs as macros. The netlist came from ``make top-synth`` (Yosys through the flow's stock adder map, LVT and RVT, hierarchy kept) and was counted by ``flow/cloudbank_cs/report_cells.tcl`` on ``1_synth.odb``. Flops are still plain ``DFFHQN`` here; the scan swap after the floorplan turns each into an ``SDFH`` of the same count.

Each unit is the sum of its four instances where there are four. Buffers are those that ABC inserted, which the floorplan's repair partly removes again.

==========================================  =======  =======  ============  ========  =======
Unit                                        Planned  Cells    Flops         Buffers   Other
==========================================  =======  =======  ============  ========  =======
``cs_link_rx`` x4                                    3,026    870           1,188     968
``cs_median``                                        1,510    213           377       920
link receivers and median, together         3,000    4,536    1,083         1,565     1,888
``cs_event_ctrl``                           (none)   1,705    477           340       888
``cs_row_ctrl`` x4 and SRAM wrappers        4,000    6,028    2,136         2,029     1,863
``cs_link_tx`` x4                           3,000    1,951    452           591       908
``cs_ahb_slave``, bridge, regs, syncs       2,500    2,730    423           945       1,362
top-level buffers                                    12       0             12        0
gates, scan, hold and repair                2,500    (later)
total                                       15,000   16,962   4,571         5,482     6,909
==========================================  =======  =======  ============  ========  =======

The "Other" column holds logic gates and the 117 clock gates (41 in event control, 50 in the row controllers, 10 in the receivers, 8 in the transmitters, 7 in the registers, one in the median unit).

Notes:

* The total is 13% over the planned 15,000, which still leaves out the scan, hold and repair cells of the last planned line. Without the ABC buffers it is 11,480 cells, well under the ceiling of twice the plan in the specification's limits.
* ``cs_event_ctrl``, which judges each event across the four links and keeps the slot records, has no line of its own in the plan. The row controllers are about 50% over their line, mostly in their 2,136 flops (the per-tile port registers, the slot records and the spine stages).
* The top holds 4,571 flops. Stitched after the first placement into 11 chains of ``clk`` flops and one of 75 ``hclk`` flops, the longest chain held 407, under the limit of 500.
* With the adder map left out (``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``), which the flow now uses for timing, the same RTL gave 17,548 cells. The RTL has changed since; the last placed run ("Top through placement at 888 ps", run 9) synthesized 18,047 cells with 4,677 flops, and each run reports its own counts in ``cells_synth.rpt`` and ``cells_place.rpt``.
