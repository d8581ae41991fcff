Top setup after detailed route
==============================

Every top build so far read 50 to 60 ps less setup at SS at the start of its ECO stage than at global route (release run 4: +2.3 ps at global route, -56.0 ps at ECO round 1; the rehearsal of release run 2: -0.2 and -54.2 ps). The ECO stage then spent up to four rounds on it. We traced release run 4's databases to find where the loss sits, one database and one corner (SS) per OpenROAD session at 4 threads, with the stage SDC and the trunk nets renamed in memory as ECO round 0 does. The routed database was extracted in the session with the platform's rules.

=============================================================  ==========  ==========
View of release run 4                                          Setup WNS   TNS
=============================================================  ==========  ==========
``5_1_grt.odb``, global-route estimate                         +2.28 ps    0
``5_route.odb``, extracted                                     -8.94 ps    -8.94 ps
ECO round 1's own view, before its SRAM clock buffers          -8.94 ps
the same, after the 11 SRAM clock buffers of ``eco.tcl``       -55.96 ps   -170.15 ps
=============================================================  ==========  ==========

The last row equals round 1's log ("ECO before: setup -56.0 ps", TNS -170.2 ps). The figure that the records called the routed top's slack was therefore taken after the stage's first edit. The rehearsal's -54.2 ps is the same kind of figure (its round 1 log reads "ECO: 10 SRAM clock buffers" before "ECO before: setup -54.2 ps"), and the release-run record's note that it came from the flow's final report is wrong. The rehearsal's database was not extracted again.

Cause 1, about 47 of the 56 ps: the SRAM clock pins hung at the ends of region leaves. ``u_obuf3``'s clock pin sat on an 88.9 fF leaf with 218 ps of slew, so its clock came late, and the tree stage's and global route's repairs counted on that. The ECO stage's buffer at the pin brought the clock 83.2 ps earlier, and with the SRAM's flat 50 ps setup the address paths into ``u_obuf2`` and ``u_obuf3`` lost the same.

    clkbuf_1_1__f_clk_region_row3/Y   88.93 fF   25.31   1397.01
    u_obuf3/u_macro/clk               218.25     86.88   1483.89    -> slack +27.28
    with u_obuf3_u_macro_clk_buf:     u_obuf3/u_macro/clk  1400.66  -> slack -55.96

Cause 2, about 11 ps: a routing loss on the AHB-Lite read paths from ``u_bridge/access_addr[0]`` into ``u_regs/access_rdata[*]``. For ``access_rdata[2]`` (+3.2 to -8.9 ps) the data wires gain 9.6 ps, an AO21x1 4.4 ps with its input slew, and the common clock path's pessimism credit falls by 5.1 ps. The net into ``u_regs/wire11240/A`` on ``access_rdata[13]`` goes from 17.6 to 38.7 ps. Over all 16,385 endpoints routing gains a median of +8.4 ps, and +25 ps for the 85 endpoints within 20 ps at global route. The trunk routes faster than estimated, which moves every launch and capture 55 to 63 ps earlier and mostly cancels. The trunk's name clash with its cells made the SPEF reader drop about 1,000 coupling nodes (STA-1652) but did not change the worst slack.

Fix. Each SRAM clock pin gets its own driver in the tree stage, ahead of its repair, so that every later repair sees the SRAMs' real clock arrival. On a copy of release run 4's global-routed top, 12 BUFx12f drivers took setup from +2.28 to -50.20 ps (TNS -195.6 ps), and global route's setup repair brought it back to +1.22 ps with 24 buffers, 7 resized cells and 3 pin swaps, after legalisation, incremental routing and a fresh estimate. The ECO stage now takes its first figure before it changes anything. Not checked: the per-layer wire lengths and RC of the losing AHB-Lite nets against the estimate, and the fix through detailed route.
