Cloudbank-CS specification
==========================

Cloudbank-CS is the constituent-subtraction engine of a Level-1 particle-flow trigger correlator. For each event it subtracts the pileup estimated by a grid of ghosts from the pT of the particle-flow candidates. It is built in ASAP7 at 1.125 GHz as eight hardened copies of one subtraction tile (``cs_tile``) around a flat top (``cloudbank_cs``). The top holds the link receivers and transmitters, the median unit, twelve SRAMs and the AHB-Lite register block. A new event arrives every 300 ns, which is 337.5 cycles, and we budget all rates against 337.

The ports, the register map, the stream framing, the outcome wherever requests meet and the reset rules are given in *Cloudbank-CS interface*. This document gives the function, the budgets behind the architecture, and our plan for the floorplan, clocks, power, test and verification. Figures marked *planned* are estimates, and measured figures name the run that gave them.

Data flow
---------

Each event is split into eight regions of 16 candidates, one region per tile. Link k carries regions 2k and 2k+1, and spine row r holds the tiles of regions 2r (west) and 2r+1 (east). Link r, input buffer r, output buffer r and output r therefore all serve row r.

1. The link receivers (``cs_link_rx``) register the beats at the south edge, check the framing across the four links, sum the pT of each region and write the beats into the input buffer of their link.
2. Once all four links have delivered, the median unit (``cs_median``) forms the nominal ghost pT of the event from the eight region sums.
3. Row controller r (``cs_row_ctrl``) serves the west tile first and then the east tile. It sends each tile the event configuration, eight candidate words from input buffer r and the ghost words from grid SRAM r. It writes the result words of both tiles into output buffer r.
4. Each tile weights its ghost pT, fills a ``NUM_GHOSTS`` x 16 array of distance codes and runs the select-and-subtract loop.
5. Link transmitter r (``cs_link_tx``) at the north edge sends the 16 result words of each event on output r once all 16 are in the output buffer. Events leave in the order in which they were accepted.

The AHB-Lite slave and the clock-domain bridge sit at the south end of the spine. Configuration, counters and the grid SRAMs are reached from the bus through the bridge.

Function
--------

This section defines the result, and the testbenches and the reference model check against it bit for bit. G is ``NUM_GHOSTS`` and S is the ``SHIFT`` value of the event. A division by a power of two rounds half up, which for these unsigned values means adding half the divisor before the shift.

Per event:

* Region sum. The sum of the 16 candidate pT values of a region needs 18 bits (at most 16 x 16,383 = 262,128) and no saturation.
* Lower median. M is the fourth smallest of the eight region sums, with equal sums counted separately.
* Nominal ghost pT. N = min(16383, (M x ``SCALE`` + 2^15) >> 16).

Per tile, for ghosts g below G and candidates c below 16:

* Weighted ghost pT. P(g) = min(16383, (N x w(g) + 8) >> 4), where w(g) is the 5-bit area weight of the ghost in sixteenths.
* Distance code. d(g, c) = min(63, (deta^2 + dphi^2 + R) >> S). Here deta and dphi are the eta and phi of the candidate minus those of the ghost, taken as plain signed differences of the 8-bit two's complement fields (-255 to 255, no wrap-around). R is 2^(S-1) for S above 0 and 0 for S = 0. Codes 0 to 62 are in range and 63 is out of range.

All ghosts and all candidates are live at the start of the event, including members whose pT is zero. The loop then repeats:

1. Among the pairs whose ghost and candidate are both live, take the pair with the smallest d. Ties go to the lower ghost index, then to the lower candidate index.
2. Stop if no ghost or no candidate is live, or if that smallest d is 63.
3. Subtract the smaller of P(g) and p(c) from both. A member whose pT is now zero is retired. Equal pT retires both.

The result of the event is each candidate word with its pT field replaced by p(c) after the last iteration. Eta, phi and type pass unchanged, and the words keep their order.

Two notes for the implementation:

* A member of pT zero retires at its first selection without changing any other pT. Retiring it at the start would give the same result, because the selections among the other members are then the same. It still costs one iteration, which the loop bound below allows for.
* In the tile a retired row or column reads as 63 in the minimum tree. Comparing the masked minimum with 63 then covers all three stop conditions in one test.

Units and cell budget
---------------------

The tile is about 31,500 cells at G = 12 and the top about 17,000 to 17,500 cells before scan, hold and repair, so the whole design is about 270,000 cells. These sizes correct the plan in the table below, which gave 26,000 cells for the tile at G = 16 and 15,000 for the top. The first synthesis missed the tile plan at every accepted G (see "Tile cell counts"). The distance units hold about 820 cells each, 2.4 times their plan, and the candidate slices twice theirs, and neither scales with G. The top counts are in "Top cell counts".

========  ===================================  ======  ================================================================
Level     Unit                                 Plan    Contents
========  ===================================  ======  ================================================================
tile      ``cs_tile_ctrl``                     800     event sequencer, occupancy count, clock-gate enables
tile      ``cs_cand_regs``                     1,200   16 candidates and their retire bits
tile      ``cs_ghost_regs``, ``cs_weight``     2,000   G ghosts, ghost flags and weighted pT
tile      ``cs_dist_unit`` x16                 5,500   one ghost row per cycle, three stages
tile      ``cs_dist_array``                    3,500   G x 16 codes of 6 bits, written a row at a time
tile      ``cs_min_tree``                      11,000  masked minimum over G x 16 entries, four stages
tile      ``cs_subtract``                      1,200   pT read, compare, subtract and retire
tile      scan, clock gates, repair            800
top       ``cs_link_rx`` x4, ``cs_median``     3,000   receivers, framing, region sums, median and scale
top       ``cs_row_ctrl`` x4, SRAM wrappers    4,000   row sequencing, event slot records
top       ``cs_link_tx`` x4, spine registers   3,000   transmitters and spine pipeline stages
top       AHB-Lite and registers               2,500   ``cs_ahb_slave``, ``cs_cdc_bridge``, ``cs_regs``, synchronizers
top       gates, scan, hold and repair         2,500   hold buffers on the 708 SRAM input pins, spine repeaters
========  ===================================  ======  ================================================================

``NUM_GHOSTS`` sets the size of the tile and is 12. Values from 12 to 16 are accepted, and the grid SRAMs hold 16. The array row, the ghost slice and a sixteenth of the tree scale with G, about 1,000 cells a ghost between G = 12 and G = 16. We set G to the accepted value nearest 26,000 tile cells, from these trial syntheses (LVT and RVT in mapping, no ABC, empty adder map, hierarchy kept):

=====  ===========  ======
G      Tile cells   Flops
=====  ===========  ======
16     35,424       4,467
14     33,093       4,102
12     31,488       3,726
=====  ===========  ======

A trial at G = 12 with ABC gave 30,104 cells. Since even G = 12 misses 26,000 by more than a step, the cell budget is corrected as above rather than met.

Memories
--------

=============================  ====================  ================  ===================================================
Instances                      Macro                 Size (um)         Use
=============================  ====================  ================  ===================================================
``u_ibuf0`` to ``u_ibuf3``     ``fakeram_256x64``    16.72 x 42.00     input buffer of link r, 16 event slots of 16 words
``u_obuf0`` to ``u_obuf3``     ``fakeram_256x64``    16.72 x 42.00     output buffer of row r, 16 event slots of 16 words
``u_grid0`` to ``u_grid3``     ``fakeram7_64x21``    5.51 x 11.20      ghost grids of row r, addressed {tile, grid, ghost}
=============================  ====================  ================  ===================================================

Each SRAM sits behind a wrapper (``cs_sram_256x64``, ``cs_sram_64x21``), and simulation uses our write-correct models of the macros. The macros are single-port and have typical timing views only. Their paths carry a 10% derate, and their timing and power figures are estimates.

An input slot is taken when an event is accepted and freed once both tiles of the row have read their words. While an output is held off, the buffers of its row hold the backlog, 16 events in each, and the 33rd waiting event is dropped. An event that finds no free input slot is dropped on all four links and counted.

A buffer sees 32 accesses per event. An input buffer takes the 16 link writes and 8 reads by each tile, and an output buffer takes 16 result writes and 16 transmitter reads. That is 32 of 337 cycles, under 10%. Link writes have priority on an input buffer, since the links cannot be stalled, and transmitter reads have priority on an output buffer. The other side takes the free cycles. A grid SRAM sees the 32 ghost reads of its row per event, and AHB-Lite accesses take the cycles outside those reads.

Cycle budgets
-------------

Tile occupancy
~~~~~~~~~~~~~~

Occupancy is counted from ``evt_start`` until the eighth result word is taken, under the conditions stated in *Cloudbank-CS interface*, section "Tile ports". The specified bound is 274 - 10 (16 - G) cycles.

An event of N iterations occupies the tile for exactly 20 + G + 6N cycles when the loop ends with one side empty. When it ends on code 63, one more pass through the tree adds 4 cycles, 24 + G + 6N. Both sides are then still live, so N is at most G + 14 and that case stays below the worst case.

===============================================================  ==========  ============
Phase                                                            G = 12      Any G
===============================================================  ==========  ============
candidate load, 8 words                                          8           8
distance fill and pipeline, unload of 8 words and handshakes     24          G + 12
ghost weighting (overlaps the fill)                              0           0
loop, G + 15 iterations of 6 cycles                              162         6 (G + 15)
worst-case occupancy                                             194         7G + 110
specified occupancy                                              234         10G + 114
margin                                                           40          3G + 4
===============================================================  ==========  ============

The largest occupancy measured by the tile testbench is 194 cycles at G = 12 (222 at G = 16), which is the worst case above. The margin is 40 cycles at G = 12 and 52 at G = 16. Each ghost removed saves 7 cycles but lowers the bound by 10, so the margin shrinks by 3 cycles for each ghost removed.

The loop bound follows from the function. Each iteration retires at least one member, and the loop runs only while both sides have a live member. The last iteration can empty one side while members of the other are still live, so at most G + 16 - 1 = G + 15 members retire. That is 27 iterations at G = 12 and 31 at G = 16.

An iteration takes six cycles. The masked minimum over G x 16 entries takes four pipeline stages of two tree levels each (256 entries to 64, 16, 4 and 1), with the retire masks applied in the first. The fifth stage reads and compares the pT of the selected pair. The sixth subtracts and updates the retire masks that the next iteration reads. Since each iteration depends on the one before, extra stages lengthen the event rather than help timing.

Event rate
~~~~~~~~~~

An event opens every 337 cycles. At the specified occupancy for G = 12 the east tile of a row finishes 281 cycles after the first beat of the event (22 + 16 + 9 + 234, from the latency table below). The row is then idle 56 cycles before the next event opens, and 96 cycles at the worst-case occupancy of 194. Events do not queue at the nominal rate, and the ghost reads of an event start at its first beat. The workload run of the top testbench at G = 12 gives an event interval of 337 cycles and no dropped events.

After an output has been held off, the row works through the waiting events. The tile then waits for ghost words that start only when it goes idle, which adds up to about 15 cycles to an event (planned). At about 290 cycles an event the backlog still drains against the 337-cycle rate.

Event latency
~~~~~~~~~~~~~

Latency runs from the first input beat of an event on any link to its last output beat on any link, counting both the cycle of the first input beat and that of the last output beat, with the four links starting within 4 cycles of each other and TREADY held high. A latency of 265 cycles so counted puts the last output beat 264 cycles after the first input beat.

===========================================================================  ======
Step                                                                         Cycles
===========================================================================  ======
16 beats with 4 cycles of link skew, south-edge and second beat registers    22
median unit, then the event record to row r                                  16
8 reads for the west tile, then the first read for the east tile             9
east tile occupancy, specified at G = 16                                     274
output buffer write and read, spine pipeline, 16 output beats                22
total                                                                        343
===========================================================================  ======

A row starts the candidate reads of an event only once its nominal ghost pT is known. The median unit has it 15 cycles after the last beat of the event is registered at the south edge: the sums are loaded in the second cycle, then come nine selection steps, the last product step, two rounding cycles and the result register. The event record reaches rows 0 and 1 a cycle later and rows 2 and 3 two cycles later. The input buffer writes end within this time.

The limit is 360 cycles. At the specified occupancy this leaves 17 cycles for G = 16 (274) and 57 for G = 12 (234). The workload run of the top testbench, with worst-case tiles and skewed links at G = 12, measures a latency of at most 265 cycles, 95 below the limit. The second beat register behind the root gate adds one cycle to every event.

Summary
~~~~~~~

==============================================  ======  =====  ======  ========
Budget                                          Figure  Limit  Margin  Source
==============================================  ======  =====  ======  ========
tile occupancy, G = 12                          194     234    40      measured
tile occupancy, G = 16                          222     274    52      measured
event latency, G = 12                           265     360    95      measured
event latency at specified occupancy, G = 16    343     360    17      derived
row busy per event, G = 12                      241     337    96      derived
event interval, G = 12                          337     337    0       measured
buffer accesses per event                       32      337    305     planned
==============================================  ======  =====  ======  ========

The measured top figures come from ``signoff run signoff/cloudbank_cs.toml --only bench`` on the RTL with the root clock gate.

Event configuration and ghost reads
-----------------------------------

The configuration of an event is sampled in the cycle in which the event opens, which is its first beat on any link. ``GRID_SEL``, ``SCALE`` and ``SHIFT`` are stored in the slot record of the event in the top, and the nominal ghost pT joins them once the median unit has it. The record holds 35 bits for each of the 16 slots. An event that waits behind a stalled output therefore keeps its configuration, whatever is written later.

Because the tile has one set of ghost registers, the ghost words it holds must belong to the event that it runs next. The ghost reads of an event start at its first beat when both tiles of the row are idle. Otherwise they start when the row reaches the event, after both tiles have finished all earlier events. Each read sequence begins with ``evt_open``, which clears the ghost flags in the tile. The 32 reads of a row alternate between its two tiles, and ghost g reaches both tiles about 8 + 2g cycles after the reads start, ahead of the fill row that uses it. AHB-Lite accesses to a grid SRAM wait while the reads of its row are in progress. The outcome of each meeting between bus writes and an event is tabulated in *Cloudbank-CS interface*, section "Where requests meet".

Floorplan
---------

Tile
~~~~

The tile is a rectangle of about 2:3 (width to height) at 58% starting utilization. The floorplan script sizes the core from the cell area of the synthesized netlist, counting each flop at the area of its scan twin. At G = 12 the core is 69.39 x 104.22 um (height to width 1.502) and the die 71.55 x 106.38 um, at 57.7% utilization.

All ports are on the west edge, the long edge that faces the spine, as M4 pins in the order of the data flow. From south to north they are the scan pins, the candidate ports, the event controls around the clock pin at mid-height, the ghost ports and the result ports.

The distance array is bit-sliced in the middle of the tile. Ghost rows run east and west, and candidate columns run north and south.

* The ghost slices lie along the west side of the array, next to the ports.
* The candidate slices lie along its south side, with the distance units above them.
* Each tree-stage register sits at the centroid of its subtree.
* The subtract unit is in the south-west corner between the ghost and candidate pT slices.

A placement script puts the distance-array, candidate, ghost and tree-stage registers on their slots and places the logic around them. After routing, a report gives the distance of each scripted register from its slot, which must be within two rows and 1 um, for all runs.

Placed at 888 ps and G = 12, the tile has a setup WNS of +70.3 ps at SS and a hold WNS of +10.3 ps at FF, with ideal clocks and placement parasitics, and all 3,501 bit-slice registers are on their slots (see "Tile through placement at 888 ps").

Top
~~~

The top is two columns of four tiles flanking the spine. The west column is mirrored (MY) to turn the ports of its tiles toward the spine. The channels between tiles, and between a tile and the spine logic that drives its ports, are at most 12 um. The four rows of tiles are therefore at most 462 um tall (4 x 106.38 + 3 x 12).

Spine row r lies between the two tiles of row r and holds ``u_ibuf{r}``, ``u_obuf{r}``, ``u_grid{r}`` and row controller r. The SRAM pins, all on one edge in M4, face the controller, and the port registers of the controller face the tile pins across the channel. The width of the spine is set by the two 16.72 um buffers and the controller between them.

* The south strip holds the four link receivers, the median unit, the AHB-Lite block and the clock entry.
* The north strip holds the four transmitters.
* Inputs, AHB-Lite, clocks, resets and ``scan_in`` are on the south edge. Outputs and ``scan_out`` are on the north edge.

Tiles route on M1 to M6 and the top on M1 to M7.

Clocks
------

Timing targets
~~~~~~~~~~~~~~

=========================  ====================================================================
Item                       Target
=========================  ====================================================================
``clk``                    888 ps (1.125 GHz), setup at SS 0.63 V 100 C, hold at SS and FF
``hclk``                   5 ns (200 MHz), asynchronous to ``clk``
uncertainty                setup 27 ps, hold 8 ps
scan shift                 100 MHz on both clock pins
stream inputs              400 ps input delay (``s_axis*``, ``m_axis*_tready``)
stream outputs             355 ps output delay
AHB-Lite                   2.5 ns input and output delay
derates                    5% early and late, 10% on SRAM paths
=========================  ====================================================================

Clock structure
~~~~~~~~~~~~~~~

``clk`` enters at the south edge under the spine and meets the root clock gate (``u_root_gate``, an ASAP7 ICG behind ``cs_clock_gate``) at once. Everything of the top that runs on ``clk`` hangs below the root gate, tiles and SRAMs included, except a small always-on branch that leaves the entry ahead of it. The trunk starts at the gate's output, with its first ``BUFx12f`` beside the gate, since the smallest ICG cannot drive the trunk within the clock-pin slew limit. The trunk runs up the spine. At each row a tap feeds the clock pins of both tiles, which sit at the same height, and the spine logic of the row. The SRAM clock pins hang on the register tree of the row rather than on a separate macro tree, to keep their arrival near that of the flops and the hold repair small.

The trunk is a common run of ``BUFx12f`` repeaters from the entry to the middle of the rows, then a binary tree along the spine: the middle node feeds one node for each pair of rows, and that node feeds the two rows' taps. Each row therefore sees the same wire and the same buffers at every corner. A chain of taps up the spine, tried first, put 58 ps of wire between successive rows at SS, and delay cells that evened the rows out at SS left them 50 ps apart at FF, because wire delay falls less than cell delay from SS to FF. The south strip's tap hangs on the first trunk buffer, with delay to bring its registers to the rows' arrival, and the north strip's on the upper pair node. Each tap buffer drives a tile buffer for the row's two tile pins, a region root for the ungated registers of that part of the spine, and a gate root for its clock gates. A gate whose branch holds more than 100 registers (the median unit's) takes the tap directly. Each SRAM clock pin has a ``BUFx12f`` of its own beside the pin, fed from the net above the nearest leaf of its row's tree and added ahead of any timing repair, so that every repair sees the SRAM's real clock arrival. The script is ``flow/cloudbank_cs/clock_trunk.tcl``, and it finds the tiles, rows, spine, entry and root gate by query.

The always-on branch clocks only what must see an event, an access or a reset arrive while the root gate is closed:

* the four TVALID registers (``edge_valid_q``) and the four receivers' beat-register gates (``u_gate_edge``), with the beat registers below them;
* the root gate's enable register (``root_enable_q``) and the registers that hold the wake terms and ``busy_q`` for the extra cycles (``wake_q``, ``wake_hold_q``, ``busy_hold_q``);
* the core reset synchronizer and the request synchronizer of the bridge.

It leaves the entry in two roots, one for the registers and one for the four beat-register gates. Each root is a chain of ``HB4xp67`` and then ``HB1xp67`` delay cells, which take about a fifth of a buffer's power for each picosecond of delay, since the branch runs in every idle cycle. Its length is chosen so that the branch's registers lie as far before the top's mean arrival at FF as after it at SS, and a final trim after the tree stage's repair brings back what the repair moved. The port registers on it (the beat registers) must lie within 5% of the period of the mean at SS, TT and FF, like every port register. Because the two branches share no clock path beyond the entry, every path between them is a register-to-register hop inside the south strip: the receivers take TVALID, TLAST and data from a second register behind the gate, and each unit takes the synchronized core reset through a reset register of its own behind the gate.

Latency targets
~~~~~~~~~~~~~~~

The top's registers that talk to a tile must see the clock when the tile's port registers do, because both ends of every spine path count from their own level's mean arrival. The target for every region root and gated branch of the top is therefore the mean arrival at the tiles' clock pins plus the tile's insertion delay, taken midway between the least and the most clock tree path of the tile's Liberty view at SS. The tree is built at SS, and after it the taps are evened out and buffers are added below each region root and below each clock gate until its registers' mean arrival is within 10 ps of the target. No balancing delay stands ahead of a clock gate.

The root gate is clocked about 540 ps before the mean at SS, but its enable register must be clocked near the mean, because a raw TVALID reaches it with the stream inputs' 400 ps input delay. The enable register and its one gate therefore sit beside the root gate, and the enable path has about 100 ps of the period after the register's clock-to-output, the ICG's setup of 67 ps at SS and the derates.

Inside the tile every gated branch is brought the same way to one target, the latest branch's mean arrival less 10 ps, by buffers between the gate's output and its tree (``flow/scripts/clock_balance.tcl``).

The port budgets of the tile leave 30 ps for the skew between a spine register and the tile's port registers (see "Tile port budgets"), and sign-off bounds every port register to 5% of the period (44.4 ps) from its level's mean. The targets above aim for zero skew across the tile edge, so the 30 ps covers the balancing tolerance of each level (10 ps each) and the spread of the tile's port registers around its mean.

The figures below are the routed tile after its branch balancing (run 2 with its ECO stages), from ``make tile-clocks``, and the routed top of run 2, from ``make top-clocks``, both with the extracted SPEF.

=====================================  ===========  ===========  ===========
Figure                                 SS (ps)      TT (ps)      FF (ps)
=====================================  ===========  ===========  ===========
tile registers, mean arrival           234.7        171.8        136.9
tile registers, earliest to latest     214.7-253.2  157.4-187.4  124.9-150.9
tile port registers, furthest from     18.4         15.5         14.0
the mean
top registers, mean arrival            551.6        422.6        348.1
top port registers, furthest from      18.2         16.0         14.6
the mean
tile clock pins                        342.5-353.3  266.6-276.2
top registers that talk to a tile      549.9-563.6  419.2-431.8
(mean, per tile)
=====================================  ===========  ===========  ===========

Inside the tile the clock pin feeds a root buffer and the clock gates beside it (ASAP7 ICG behind ``cs_clock_gate``). There are gates for the control, the candidate slices, the ghost slices and the fill pipeline, one for each array row, one for each tree stage and one for the compare stage, 21 at G = 12 (25 at G = 16). An array row is clocked only in its write cycle and a tree stage only in its phase of the iteration. The enables are registered from next-cycle state next to the root. Each enable then has a short path to its gate, the fanout sits on the gated clock, and the enables can reach all slices within one cycle without SLVT cells. Between events the gates hold the array and the tree still.

The top gates its registers in the same way, with clock gates below the root gate. The link receivers and the spine stages are gated by their valid bits, and the row controllers and transmitters by their pending-event counts.

The root gate's enable register is set by any raw TVALID, any TVALID register, a bridge request or release not yet taken by the core end, and the synchronized core reset. The register then stays set while any unit behind the gate reports that it is active, that is, that it would still change state without a new beat, access or reset. An event in flight is active from its first beat to its last output beat, tiles included, and so are a bridge handshake in progress, receivers that are not armed and any unit whose reset register is still asserted. The transmitters report nothing of their own: each row counts its events from their first load until its transmitter reports them sent, so the row stays active as long as its transmitter has work, and an output with TVALID high keeps the gate open.

Each unit registers its report beside itself, and the OR of the reports is registered again beside the enable register (``busy_q``), so every path into the enable is a register-to-register hop. The report therefore lags a unit by two cycles. The wake terms are held two cycles more (``wake_q``, ``wake_hold_q``) and ``busy_q`` one cycle more (``busy_hold_q``), so a quiescent core can only become active through a wake term that the enable still holds, and the gate stays open from the first wake term until the whole core has been idle for four cycles. Because the TVALID registers are among the wake terms, the cycle after the last beat of a burst is always clocked, and the receivers can arm after a drop or after a core reset released in mid-traffic. In ``test_mode`` the gate is opened through its test pin. While idle, only the always-on branch and the ``hclk`` domain are clocked.

The south-edge beat registers of each link are the exception to registered enables. They must take the beat in the cycle in which TVALID is high, so TVALID drives the enable of their gate directly. It arrives 400 ps into the cycle and the gate's clock comes ahead of that of the registers, so nothing stands between the port and the enable: the gate sits beside the port registers, and the core reset opens it through the test pin (SE) of the ICG rather than through an OR gate on the enable. The TVALID register itself is not gated.

Each data and TLAST input is ANDed with TVALID (a kit ``AND2x2`` beside its port buffer, ``g_input[i].u_and`` in each receiver) ahead of its beat register. The minimum input delay counts from the mean arrival of the registers behind the root gate, which the beat registers' branch does not share, so the inputs need hold delay. That delay is placed by script between the AND and the beat register, and the flow's own hold repair is kept from putting delay ahead of the AND. While TVALID is low, the delay cells and the beat registers' D pins then stay still, whatever the link data does.

``hclk`` reaches only the AHB-Lite slave and the hclk end of the bridge at the south end of the spine. An access to a core register, counter or grid SRAM crosses the bridge by one request and acknowledge handshake through two-flop synchronizers (``cs_sync``), with wait states on the bus until it returns.

Power
-----

Grid and IR drop
~~~~~~~~~~~~~~~~

The tile grid has M1 and M2 rails and M5 and M6 straps, and the M6 straps are the supply pins of the tile. The top grid has the same layers for its cells, M5 straps across the SRAMs to reach their M4 supply pins, and M7 straps over the whole die that join the M6 straps of the tiles.

The static drop limit of 3% per rail is shared between the levels, since their drops add. The tile holds 1.5% from its M6 pins down, and the top holds 1.5% from its M7 straps to the tile pins and to its cells. At the typical 0.7 V supply that is 10.5 mV at each level. The analysis takes 5 mW for each ``fakeram_256x64`` and 1.5 mW for each ``fakeram7_64x21``, 46 mW for the twelve.

Most of the standard-cell power is drawn by the tiles through their M6 pins. The IR analysis of the top therefore loads the supply pins of each tile with the full-load power from the analysis of that tile (pending the first routed tile), and the M7 straps are sized for that current. The M6 to M7 vias need an explicit cut pitch in the grid script, because the default via arrays break the V6 spacing rule of the DRC deck.

Threshold voltages
~~~~~~~~~~~~~~~~~~

SLVT cells are held to 25% of the cells at each level, for the leakage budget of the product. Synthesis maps with LVT and RVT first and leaves SLVT to timing repair, and a script reports the SLVT share of each level.

Idle power
~~~~~~~~~~

Standard-cell power with the clock running and no events must be at most 15% of that at full load. Full load is the workload run of the top testbench, and its mean tile occupancy is stated with the figure, because the ratio depends on how busy the tiles are. At G = 12 that mean is 168.9 cycles, computed from the iteration counts of the reference model rather than measured in the tiles. Idle is the idle window of the same run. The top is gated as well as the tiles, because the plan put idle power at about 22% of full load with the top flops running all the time (about 3,500 in the plan, 4,571 to 4,642 as built) and a mean tile occupancy of about 130 cycles.

The register-level gates of the top (the receivers by their valid bits, the rows and transmitters by their pending events, and so on) were not enough at the top. Release 1.1 measured 50.6% of full load, because the clock distribution ahead of those gates (trunk, taps, tile buffers, region and gate roots, SRAM clock pins) and about 2,000 hold buffers on the link inputs, which toggled with the link data while TVALID was low, kept running. The root clock gate stops all of that while the top is idle, and the gating of the inputs with TVALID keeps the inputs' hold delay still. The link data may change in any cycle while TVALID is low, as AXI4-Stream allows, and the workload run does so.

The budget at TT is as follows. Full load loses the inputs' hold buffers and about a fifth of the gated distribution, because the root gate also closes in the cycles between events (an event lives about 265 of every 337 cycles).

=======================================================  ============
Line                                                     Planned (mW)
=======================================================  ============
always-on branch and its registers                       0.10
port buffers of the stream inputs                        0.30
``hclk`` domain                                          0.05
leakage                                                  0.10
idle, all                                                0.55
full load                                                4.55
idle as a share of full load                             12%
=======================================================  ============

The port buffers are the largest line, so each drives only its AND. Release run 6's routed top measured 0.276 of 4.413 mW at TT, 6.2%. By the check's classes, idle: other logic, mostly the link inputs' port buffers, 0.101 mW; the clock roots of the always-on branch and of ``hclk`` 0.092 mW; the 87 registers still clocked (the always-on registers and the ``hclk`` domain) 0.036 mW; the always-on branch's delay cells 0.021 mW; the leakage of the stopped registers 0.014 mW; the rest 0.013 mW. Full load came out close to the plan, and idle about half of it, because the ``hclk`` end and the leakage are smaller than planned. These figures are from release run 6 ("Release runs").

Tile port budgets
-----------------

The port budgets of the tile are ours to set, and we derive them from the spine paths of the top. Each tile input is launched by a register of the row controller, and each tile output is captured by one, with at most 12 um of channel between that register and the tile pin. Both ends are clocked from the same row tap.

* The outside share of an input is the clock-to-output of the controller register, the wire and at most one buffer across the channel, and the difference between the two clock arrivals.
* The outside share of an output is the same wire and buffer and the setup time of the controller register.
* The tile keeps the rest of the 888 ps period less the 27 ps setup uncertainty.

The delays count from the mean clock arrival at the registers of the tile (``at_mean_arrival clk``). Derates are 5%, and 30 ps covers the skew between the two registers, which is the sign-off bound on port skew in ASAP7.

* Input maximum. The spine register gives 56 ps clock-to-output, a ``BUFx4`` driving 22 um (12 um of channel and 10 um in the spine) 38 ps, and the wire 2 ps. The 96 ps derate to 101 ps. Adding 30 ps of skew and 30 ps for a repeater or detour gives 161 ps, which we round to 160 ps, and the tile keeps 888 - 160 - 27 = 701 ps.
* Output maximum. The top input buffer gives 38 ps, the wire 2 ps and the capture setup 16 ps. The 56 ps derate to 59 ps. Adding 30 ps of skew and 30 ps for the west and east select ahead of the capture register gives 119 ps, which we round up to 120 ps.
* Input minimum. The fastest flop clock-to-output of 28.6 ps and a buffer of 15.7 ps derate (0.95) to 42 ps. Less 30 ps of skew that leaves 12 ps, which we round down to 10 ps.
* Output minimum. The capture hold of 8.5 ps, less the shortest outside path of 15 ps, plus 30 ps of skew asks the tile to hold its outputs 23.5 ps after the edge, so the budget is -25 ps.

Flat timing across both levels checks the split.

========================================================  =========  ==============  ==============  ==============================
Port group                                                Direction  Max delay (ps)  Min delay (ps)  Note
========================================================  =========  ==============  ==============  ==============================
``evt_open``, ``evt_start``, ``nom_pt``, ``cfg_shift``    in         160             10
``ghost_valid``, ``ghost_index``, ``ghost_data``          in         160             10
``cand_valid``, ``cand_data``                             in         160             10
``res_ready``                                             in         160             10
``res_valid``, ``res_data``                               out        120             -25
``evt_idle``                                              out        120             -25
``rst_n``                                                 in         160             10              timed as a synchronous input
``scan_in``                                               in         160             10
``scan_out``                                              out        120             -25
``scan_en``, ``test_mode``                                in         160             10              held by case analysis per mode
========================================================  =========  ==============  ==============  ==============================

Resets
------

Both resets are asynchronous at the pins and synchronized into each domain that uses them. All registers then reset synchronously, because no ASAP7 scan flop has an asynchronous reset. *Cloudbank-CS interface*, section "Resets", states what each reset clears and its minimum length. The reasons follow.

Minimum length
~~~~~~~~~~~~~~

=====================================  =============================================================================  ==============
Path from the pin                      Stages                                                                         Time
=====================================  =============================================================================  ==============
``rst_n`` to the core-reset status     phase offset to the first ``hclk`` edge, two synchronizer flops                3 hclk, 15 ns
``rst_n`` to the last gated register   phase offset and two flops in ``clk``, the root gate's enable register, the     9 clk, 8.0 ns
                                       row's reset register, the row's tile reset register behind the row's gate,
                                       the reset register in the tile, the clock-gate enable register with the
                                       gate latch, and the first gated edge
``hresetn`` to the AHB-Lite slave      phase offset to the first ``hclk`` edge, two synchronizer flops                3 hclk, 15 ns
=====================================  =============================================================================  ==============

The slowest path runs through the 5 ns ``hclk`` domain. Both resets have a minimum length of 20 ns, which covers it with one ``hclk`` period to spare. The core reset must be seen in the ``hclk`` domain as well as in the core, or the hclk end of the bridge can wait for an acknowledge that the core has forgotten.

Core reset alone
~~~~~~~~~~~~~~~~

* The synchronized core reset opens the root gate through its enable register and forces all clock gates on, through the enable or, at the south-edge beat registers, through the test pin. The enable registers would otherwise reset to idle and close the gates, and the gated flops would see no edge and keep their power-up state through the reset.
* Each unit takes the synchronized reset through a reset register of its own behind the root gate. A unit whose reset register is still asserted counts as active, so the root gate stays open until every unit has seen the release.
* The output TVALID signals fall within four ``clk`` edges of the assertion of ``rst_n``: two synchronizer edges, the transmitter's reset register and the output register. If the root gate is closed when the reset is asserted, the outputs are already idle, since a transmitter holding TVALID high keeps the gate open.
* The hclk end of the bridge is not reset by the core reset. It sees the reset as a status and ends a pending access, and any new one, with the ERROR response until the status clears. This keeps the bus from hanging on a lost acknowledge and from taking transfers while the core is in reset. A write answered with ERROR may already have crossed and may or may not have taken effect.
* Link beats are discarded during the reset and the outputs are idle. Afterwards the receivers arm together in the first cycle in which all four links are idle, so that all four start on the same event.
* The grid SRAMs have no reset and keep their contents, and software need not reload the grids after a core reset.

AHB-Lite reset alone
~~~~~~~~~~~~~~~~~~~~

* ``hresetn`` resets the AHB-Lite slave and the hclk end of the bridge. Event processing goes on untouched.
* ``ahb_hreadyout`` is held low from the assertion of ``hresetn`` until two ``hclk`` edges after its release, which covers the synchronized reset of the slave. No address phase is taken while the slave is still in reset.
* From the assertion at the pin, ahead of the synchronized reset, the slave's states are cleared, it loads no address or write data from the bus, and the bridge raises no request, since a master in reset need not drive a write's data. The request rises at the ``hclk`` edge after the write data are taken, and only with the pin high there; a reset of four ``hclk`` periods or more then allows a request only where the data registers took the bus.
* An access in flight is abandoned. A write whose request had already crossed may still take effect. The core end finishes its handshake against the idle hclk end, so the first access after the reset is served normally.

Scan and test modes
-------------------

All flops are replaced by ``SDFHx*`` scan flops by script after the floorplan, and the chains are stitched by location after global placement, one clock domain to a chain. Synthesis keeps ``DFFHQx4`` out, since it has no scan twin. The ``SDFH`` cells have only a QN output and the chains invert, which the shift simulation allows for. No chain ends on the first stage of a synchronizer.

=====  ================================================  ============================  =============
Level  Chains                                            Flops                         Longest chain
=====  ================================================  ============================  =============
tile   10, of 369 to 373 flops                           3,726 at G = 12               373
top    11 of ``clk`` and one of 75 ``hclk`` flops, plus  4,571 to 4,642 in the top     407
       80 from the tiles
=====  ================================================  ============================  =============

The top brings all 92 chains to its ports, numbered as in *Cloudbank-CS interface*, section "Clocks, resets and test". No chain holds more than 500 flops. The ``hclk`` flops of the top form separate chains.

In ``func`` mode, ``scan_en`` and ``test_mode`` are held at 0. In ``shift`` mode both clock pins run at 100 MHz, ``scan_en`` is 1, and ``test_mode`` forces the clock gates on, the root gate among them (through the SE pin of the ICG), and the synchronized resets off. The root gate's enable, wake and activity registers are scan flops in the top's chains like any other. The chains are stitched by location, so a chain in the south strip can pass between the always-on branch and the gated tree; the flow's hold repair in ``shift`` mode covers those hops.

Verification
------------

The reference model, in Python, implements the function of this document and the acceptance rules of the receivers, one event at a time. It writes the test vectors in ``tests/cases``: random and worst-case tile events, the directed tile cases, a ghost grid and top-level events, each with its expected result words and iteration counts. The worst cases include events that need the full G + 15 iterations.

The tile testbench checks the tile against these vectors. The top testbench carries its own implementation of the function, written from this document, for its random traffic, and its ``vectors`` run checks the top against the results of the model. Each bench has a watchdog, ends each run with ``BENCH PASS`` or ``BENCH FAIL``, and keeps all its runs together under 40 s.

Tile testbench
~~~~~~~~~~~~~~

============  ===========================================================================================================
Run           What it checks
============  ===========================================================================================================
workload      random and worst-case events back to back, and the occupancy bound at the chosen G
              (``FIGURE occupancy_max_cycles``)
directed      ties, zero pT, saturation, out-of-range codes, coarse shifts and the equal-distance case of R5
stalls        ``res_ready`` held low, candidate gaps, ghost words late and out of order, stale ghost words
reset         ``rst_n`` at 20 ns and longer across all phases of an event, from random inputs, then a checked event
protocol      stray ``evt_open`` pulses, words for ghosts at or above G, long holds on ``res_ready``
============  ===========================================================================================================

Top testbench
~~~~~~~~~~~~~

The top testbench has the following runs.

============  ===========================================================================================================
Run           What it checks
============  ===========================================================================================================
workload      events every 337 cycles with worst-case tiles and skewed links, then an idle window. It prints
              ``FIGURE latency_max_cycles``, ``FIGURE event_interval_cycles`` and ``FIGURE events_dropped``, and gives
              the activity for power
vectors       top-level events with results from the reference model
reset_skew    core reset released in each cycle of an event, the 4-cycle link skew window included, each case
              followed by a quiet gap and then events checked against the model
overflow      one output held off until events are dropped, with the configuration switched between two waiting events
grid          grid-select and grid-word writes in each phase of an event, and the first event after reset
framing       window and framing errors on each link, a link that stops after 1 to 15 beats without TLAST on each
              link in turn (caught by the 32-cycle time-out) followed by a good event, a 16th beat 32 and 33 cycles
              after the opening, the drop on all four links, the counters and the re-arming
ahb_reset     ``hresetn`` in mid-access, ``ahb_hreadyout`` held low, an access in the first cycle after release, and
              ``hresetn`` asserted before a write's data-phase edge with other data on HWDATA during the reset, read
              back as the old or the written value, and accesses that wait in the bridge behind a write abandoned by
              ``hresetn`` (the core clock at 6 ns for those, so that the core end takes the held address and data
              many ``hclk`` edges after the address phase)
resets        each reset alone and both together at 20 ns, in mid-traffic, from a random start and in each cycle of a
              transfer across the bridge, and an access in the first cycle after each reset ends
idle          events after quiet gaps of 3 to 2,000 cycles, outputs held off until all else is quiet, register, counter
              and grid accesses after quiet gaps and in each of the 24 cycles after the last activity, core resets from
              a quiet gap (released with idle links, then an event) and with an output's TVALID held high, and
              ``hresetn`` alone while quiet
============  ===========================================================================================================

R5 and the cases that the other runs cover are listed in *Cloudbank-CS design review*.

Sign-off
~~~~~~~~

Each level has a sign-off configuration. CI runs the lock, design and bench checks, the mutants from the first landing whose testbench passes and the coverage from RTL freeze on. The benches must catch 26 of 30 mutants over all modules and 14 of 20 in control logic, and reach 90% of the RTL lines and branches. CI also takes the tile through placement and runs the early check on each level. The full sign-off rebuilds both levels from a clean checkout.

The project scripts below cover what the sign-off command does not measure. All are built; ``make own-checks`` runs them, and ``make signoff`` runs them after the sign-off command. Their targets and the bad inputs on which each was seen to fail are in the run record "Own sign-off checks".

=========================  ========================================================================================
Script                     Checks
=========================  ========================================================================================
flat timing                netlists and parasitics of both levels in one timing session, all modes and corners
scan shift simulation      a pattern through each chain of both levels, in shift mode
four-state reset check     Icarus, no control output unknown after reset, at both levels
utilization                in CI, the placed design against the floorplan and scan targets: utilization (58% at the
                           start of the tile), keep-outs, pin sides, macro orientation, chains and routing layers
SLVT share                 at most 25% of the cells at each level
idle power                 at most 15% of full load, with the mean tile occupancy of the workload
bit-slice report           each scripted register within two rows and 1 um of its slot
channel widths             each channel between tiles, and between a tile and the spine logic, at most 12 um
=========================  ========================================================================================

RTL freeze
~~~~~~~~~~

The RTL of both levels is frozen at the commit "Top RTL: receivers' beat registers gated by TVALID, framing and sums, median control, register block and bridge fields behind clock gates". Its last changes came from reports: the top's placed paths (median rounding, median start and the accept decision) and the idle-power check on the placed top (receivers clocked while idle). A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

Outlines at freeze (the tile from its first routed run, the top from its floorplan):

=========  =====================  ============  =====================  ===============================
Level      Die (um)               Die (um2)     Core (um)              Utilization
=========  =====================  ============  =====================  ===============================
cs_tile    71.55 x 106.38         7,611.5       69.39 x 104.22         60% routed with fill removed
cloudbank  214.38 x 489.78        104,998.0     212.22 x 487.62        eight tiles, twelve SRAMs, spine
=========  =====================  ============  =====================  ===============================

The sign-off limits hold each die area to its freeze outline (7,612 um2 for the tile and 105,000 um2 for the top).
