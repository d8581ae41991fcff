Cloudbank-CS interface
======================

Cloudbank-CS has two levels. The top, ``cloudbank_cs``, takes four 64-bit candidate streams, subtracts pileup against a grid of ghosts in eight ``cs_tile`` partitions, and returns the corrected candidates on four 64-bit output streams. A 32-bit AHB-Lite port carries configuration, the ghost grids and the counters. Every signal in this document is active high unless its name ends in ``_n`` or it is ``hresetn``.

Data formats
------------

Candidate word (32 bits). The lower candidate of a 64-bit beat sits in bits 31:0, the upper one in bits 63:32.

=========  ======  ===============================================
Bits       Field   Meaning
=========  ======  ===============================================
13:0       pt      transverse momentum, unsigned, 0.25 GeV per LSB
21:14      eta     local eta, two's complement
29:22      phi     local phi, two's complement
31:30      type    particle type, passed through unchanged
=========  ======  ===============================================

Ghost word (21 bits), as stored in a grid SRAM and as sent to a tile.

=========  ======  ===============================================
Bits       Field   Meaning
=========  ======  ===============================================
7:0        eta     ghost eta, two's complement
15:8       phi     ghost phi, two's complement
20:16      weight  area weight, unsigned, in sixteenths (0 to 31)
=========  ======  ===============================================

Result words keep the input order and format. Only the pt field changes.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===============  =====  =====  ==================================================================
Port             Dir    Width  Description
===============  =====  =====  ==================================================================
clk              in     1      core clock, 888 ps
hclk             in     1      AHB-Lite clock, 5 ns or slower, asynchronous to clk
rst_n            in     1      core reset, asynchronous assertion at the pin, active low
hresetn          in     1      AHB-Lite reset, asynchronous assertion at the pin, active low
scan_en          in     1      scan shift enable, 0 in functional mode
test_mode        in     1      test mode, 0 in functional mode
scan_in          in     92     scan chain inputs
scan_out         out    92     scan chain outputs
===============  =====  =====  ==================================================================

Scan chain k, for k below 80, is chain k mod 10 of tile k / 10. Chains 80 to 91 are the top's own. In the RTL the scan inputs are unread and the scan outputs are driven low; the chains are stitched in the layout.

Candidate inputs (k = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ==========================================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================================
s_axis{k}_tvalid       in     1      beat valid; there is no TREADY, so every beat must be taken
s_axis{k}_tdata        in     64     two candidate words
s_axis{k}_tlast        in     1      last beat of an event (beat 16)
=====================  =====  =====  ==========================================================

Result outputs (k = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ==========================================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================================
m_axis{k}_tvalid       out    1      beat valid
m_axis{k}_tdata        out    64     two result words
m_axis{k}_tlast        out    1      last beat of an event (beat 16)
m_axis{k}_tready       in     1      sink ready
=====================  =====  =====  ==========================================================

AHB-Lite slave
~~~~~~~~~~~~~~

===============  =====  =====  ==================================================================
Port             Dir    Width  Description
===============  =====  =====  ==================================================================
ahb_hsel         in     1      slave select
ahb_haddr        in     12     byte address within the 4 KiB region
ahb_htrans       in     2      transfer type; NONSEQ and SEQ start a transfer
ahb_hwrite       in     1      write
ahb_hsize        in     3      transfer size; only 32-bit transfers (2) are accepted
ahb_hwdata       in     32     write data
ahb_hready       in     1      previous transfer complete on the bus
ahb_hrdata       out    32     read data
ahb_hreadyout    out    1      this slave's transfer complete
ahb_hresp        out    1      ERROR response
===============  =====  =====  ==================================================================

Stream framing
--------------

Link k carries regions 2k and 2k+1 of each event as 16 beats, region 2k first, with TLAST on beat 16. Beat b (0 to 15) holds candidates 2(b mod 8) and 2(b mod 8)+1 of region 2k + b / 8. The sources send the 16 beats back to back and start an event on the four links within 4 cycles of each other. A new event starts every 337 cycles at the nominal rate.

The receivers judge each event as a whole across the four links:

* The event opens in the first cycle in which any armed link shows its first beat. Every other link must show its first beat within 4 cycles of that one, or the event has a window error.
* A link whose TLAST comes on a beat other than the 16th, or does not come on the 16th, has a framing error. A beat on a link that has already finished the open event is a framing error too.
* A link that has not given its 16th beat within 32 cycles of the event's opening has a framing error, so that a link that stops short without TLAST is caught before the next event.
* An event is accepted when it opens if every input buffer has a free slot. Otherwise it is an overflow and is dropped on all four links.
* An event with a window or framing error is dropped on all four links, and the receivers disarm. They arm again together in the first cycle in which all four links are idle (TVALID low on all four).
* Each dropped event adds one to ``DROPPED``. Window and framing errors also add one to ``FRAME_ERRORS``.
* Beats seen while the receivers are disarmed are discarded and counted nowhere.

After a core reset the receivers start disarmed and arm in the first cycle in which all four links are idle, so that all four start on the same event.

Each output sends the 16 result words of one event of its row as one burst of 16 beats, west tile (region 2k) first, with TLAST on beat 16, once all 16 words are in its output buffer. Outputs send events in the order in which they were accepted. Every output carries every accepted event. The burst follows TREADY: TVALID stays high within a burst while the sink holds TREADY low. After the sink has held TREADY low, TVALID can fall for up to five cycles within the burst while the transmitter reads the buffer again.

Event processing
----------------

The configuration that an event uses (``GRID_SEL``, ``SCALE``, ``SHIFT``) is the value held in the core in the cycle in which the event opens. It is stored with the event, so an event that waits in an input buffer behind a stalled output keeps its own configuration.

The ghost words that an event uses are the grid SRAM words at the time of that event's ghost reads. These start when the event opens if both tiles of its row are idle, and otherwise when both tiles have finished every earlier event. AHB-Lite accesses to a grid SRAM wait while its row's ghost reads are in progress.

The nominal ghost pT of an event is the lower median (the fourth smallest) of its eight region pT sums, times ``SCALE`` / 65536, rounded half up and saturated to 14 bits.

Each tile then computes, for ghosts g below ``NUM_GHOSTS`` and candidates c below 16:

* the weighted ghost pT, nominal x weight / 16, rounded half up and saturated to 14 bits;
* the distance code ``min(63, (deta^2 + dphi^2 + round) >> SHIFT)``, where deta and dphi are the signed differences of the candidate's and the ghost's eta and phi, and round is 2^(SHIFT-1) for a shift above 0 and 0 otherwise;
* repeated iterations: the smallest code among pairs whose ghost and candidate are both live, ties to the lower ghost index and then to the lower candidate index. The loop stops when no ghost or no candidate is live, or when that smallest code is 63. Otherwise the smaller of the two pT values is subtracted from both, and a member whose pT reaches zero is retired. Equal pT retires both.

Every ghost and candidate is live at the start of an event, including one of pT zero. The result is the candidates' pT after the last iteration.

Latency, from an event's first input beat on any link to its last output beat on any link, counting both the cycle of the first input beat and that of the last output beat, is at most 360 cycles with TREADY held high.

AHB-Lite register map
---------------------

Every register lives in the ``clk`` domain and is reached through one request and acknowledge handshake across the clock boundary, so each transfer is extended by wait states until the core answers. Only 32-bit transfers are accepted. Any other size, and any address not listed, gets the two-cycle ERROR response and changes nothing. Writes to a read-only register are ignored and answered OKAY.

===========  ==============  ======  ===========  =====================================================
Offset       Name            Access  Reset value  Contents
===========  ==============  ======  ===========  =====================================================
0x000        ID              RO      0x43534231   identification
0x004        CTRL            RW      0x00000000   bit 0 GRID_SEL, the grid that new events use
0x008        SCALE           RW      0x00000000   bits 15:0, nominal scale, value / 65536
0x00C        SHIFT           RW      0x00000000   bits 3:0, distance shift S
0x010        STATUS          RO      0x00000000   bit 0 ARMED, the receivers are armed
0x014        ACCEPTED        RO      0x00000000   events accepted and completed without error
0x018        DROPPED         RO      0x00000000   events dropped
0x01C        FRAME_ERRORS    RO      0x00000000   events dropped for a window or framing error
0x020        SENT0           RO      0x00000000   events sent on output 0
0x024        SENT1           RO      0x00000000   events sent on output 1
0x028        SENT2           RO      0x00000000   events sent on output 2
0x02C        SENT3           RO      0x00000000   events sent on output 3
0x400-0x7FC  GRID            RW      not reset    ghost grid words
===========  ==============  ======  ===========  =====================================================

Unused register bits read as zero and ignore writes. The counters are 32 bits wide and wrap. Each counter counts an event within 8 ``clk`` cycles of its cause: ``ACCEPTED`` and an overflow's ``DROPPED`` of its last input beat, an error's ``DROPPED`` and ``FRAME_ERRORS`` of the error, ``SENTk`` of its last beat on output k. A grid word sits at byte offset 0x400 + 4 x (64 r + 32 t + 16 grid + g), for row r, tile side t (0 west, 1 east), grid 0 or 1 and ghost g. Bits 20:0 hold the ghost word and bits 31:21 read as zero. Words for ghosts at or above ``NUM_GHOSTS`` are stored but never used.

Where requests meet
-------------------

========================================================  ==================================================================================================
Case                                                      Outcome
========================================================  ==================================================================================================
Write to CTRL, SCALE or SHIFT, and an event's first beat  A write that completes on the bus before the event opens is used by it. A write whose address phase comes after the event opens is not. In between, either value may be used.
Grid word write and an event's ghost reads                A write that completes before the event opens is used by it. In a row that is idle when the event opens, a write whose address phase comes later is not. A row is idle when every earlier accepted event has begun its output burst on that row. In a row that still has earlier events, the event uses the word as it is when its ghost reads start, so the order is free. Writes to the grid that is not selected never affect the event; software loads that grid and then changes ``GRID_SEL``. A grid that was selected may be reloaded once every event that opened while it was selected has begun its output bursts, for example once each ``SENTk`` has reached ``ACCEPTED``.
Grid word read and ghost reads                            The bus read waits for the ghost reads and returns the stored word.
Input buffer: link write and tile read                    The link write takes the cycle. The row controller reads in free cycles.
Output buffer: transmitter read and tile result write     The transmitter read takes the cycle. The tile holds its result word until a free cycle.
Counter read while counting                               The read returns the count in the core cycle in which the read is served. An increment in that cycle is not included.
Any access while the core is in reset                     The two-cycle ERROR response. A pending access ends with ERROR when the core reset is seen in the ``hclk`` domain. A write answered with ERROR may or may not have taken effect.
Any access while hresetn is asserted or being released    ``ahb_hreadyout`` is low from the assertion of ``hresetn`` until two ``hclk`` edges after its release, so no address phase is taken while the slave is in reset.
========================================================  ==================================================================================================

Resets
------

Both resets are asserted asynchronously at the pins and pass through two-flop synchronizers in every domain that uses them, so each reaches its synchronizer's output within two edges of the clock concerned. The core reset then passes one register on its way to each unit, so the output TVALID signals fall within four ``clk`` edges of the assertion of ``rst_n``. While the core is idle its clock is stopped, and an output is then already idle.

==========  ==============  ============================================================================================
Reset       Minimum length  What it clears
==========  ==============  ============================================================================================
rst_n       20 ns           every ``clk``-domain register: configuration, counters, receivers, buffers' pointers, tiles, transmitters and the core end of the bridge. The hclk end sees the reset as a status and ends accesses with ERROR until it clears
hresetn     20 ns           the AHB-Lite slave and the hclk end of the bridge. Event processing goes on
==========  ==============  ============================================================================================

The 20 ns minimum covers the two-stage synchronizer in the slower ``hclk`` domain (three hclk edges with the phase offset). With ``hclk`` slower than 5 ns, each reset lasts at least four ``hclk`` periods. In ``clk`` it covers nine edges: the phase offset, the synchronizer, the root clock gate's enable register, the reset registers of the row and of the tile, and the clock-gate enable register with the gate's latch, so that every gated register sees the reset while it is asserted.

During a core reset the output TVALID signals are low, beats on the input links are discarded, and the grid SRAM contents are kept. After ``rst_n`` rises, an access whose address phase comes at the fourth ``hclk`` edge or later is served normally, and an event whose first beat comes at the fourth ``clk`` edge or later is received. An earlier access may get ERROR, and an earlier event may be discarded whole and counted nowhere.

A reset of ``hresetn`` alone abandons any access in flight. A write in flight may or may not take effect; if it does, it writes the data of its data phase. The core end of the bridge finishes its handshake against the idle hclk end, so the first access after the reset is served normally.

Tile ports
----------

Every tile port is synchronous to ``clk`` and sits on the tile's spine-facing edge.

===============  =====  =====  ==============================================================================
Port             Dir    Width  Description
===============  =====  =====  ==============================================================================
clk              in     1      core clock
rst_n            in     1      synchronous reset, active low, from the top's synchronizer
scan_en          in     1      scan shift enable
test_mode        in     1      test mode; forces the clock gates on
scan_in          in     10     scan chain inputs
scan_out         out    10     scan chain outputs
evt_open         in     1      pulse: a new event's ghost words follow; clears the loaded ghost flags
evt_start        in     1      pulse: starts the event; nom_pt and cfg_shift are valid in this cycle
evt_idle         out    1      the tile accepts evt_open and evt_start
nom_pt           in     14     nominal ghost pT of the event
cfg_shift        in     4      distance shift S of the event
ghost_valid      in     1      ghost word valid
ghost_index      in     4      ghost index
ghost_data       in     21     ghost word
cand_valid       in     1      candidate word valid
cand_data        in     64     two candidate words
res_valid        out    1      result word valid
res_data         out    64     two result words
res_ready        in     1      result word taken
===============  =====  =====  ==============================================================================

The tile's scan outputs are driven low in the RTL as well.

The tile registers ``rst_n`` before fanning it out, so it stays in reset until the second ``clk`` edge after ``rst_n`` rises. ``evt_idle`` and ``res_valid`` are low once three ``clk`` edges have sampled ``rst_n`` low. ``evt_idle`` is low during that time, and ``evt_open``, ``evt_start`` and ghost words are taken from the first cycle in which ``evt_idle`` is high, which is the second cycle after ``rst_n`` rises. A reset clears the ghost flags.

A tile event runs as follows:

1. While ``evt_idle`` is high, ``evt_open`` clears the ghost flags. Ghost words may then arrive in any cycle after it, in any order, until the loop starts, each setting its ghost's flag. A word for a ghost at or above ``NUM_GHOSTS`` is ignored. Each ghost takes at most one word per event. Ghost words are taken from the cycle after an accepted ``evt_open`` or ``evt_start`` until the loop starts, and ignored at all other times: after a reset, and from the start of the loop until the next accepted ``evt_open`` or ``evt_start``. An ``evt_start`` with no ``evt_open`` before it keeps the flags that the reset or the last event left; the top always sends ``evt_open`` first.
2. ``evt_start`` (only while ``evt_idle`` is high) takes ``nom_pt`` and ``cfg_shift`` and lowers ``evt_idle``. ``evt_open`` and ``evt_start`` may come in the same cycle; both then act. Eight candidate words follow on ``cand_valid`` from the next cycle on, one a cycle at most, word w holding candidates 2w and 2w+1.
3. The tile fills distance row g once all candidates are in and ghost g's flag is set, in ghost order, then runs the loop.
4. The tile offers its eight result words in order on ``res_valid`` and ``res_data`` and moves on when ``res_ready`` is high. ``evt_idle`` rises in the cycle after the eighth word is taken.

The tile's occupancy is the number of ``clk`` edges from the edge that samples ``evt_start`` to the edge that takes the eighth result word, counting the second and not the first, with candidate words on consecutive cycles, every ghost flag set before ``evt_start`` and ``res_ready`` high. For N iterations it is exactly 20 + G + 6N cycles when the loop ends with one side empty, and 24 + G + 6N cycles when it ends on code 63, where G is ``NUM_GHOSTS``. The worst case, N = G + 15, gives 110 + 7G cycles (222 at G = 16), within the specified 274 - 10 (16 - G).
