24: first sign-off of release 1.4
=================================

Run 24 is ``make spare_signoff SIGNOFF_THREADS=8`` on the layout of run 23 (the flow of commit 7027b75), with
``signoff/fde-spare.toml`` as commit bed0624 holds it, the sign-off command on the filled layout and then the own checks of
release 1.4 into ``build/checks_1.4``. The sign-off run took 37 minutes, most of it in the kit's DRC deck, while the
ECO of release 1.4.1 was built beside it.

::

    OPEN  drc          3 of 4 items passed, 2233 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (951.60, 980.91) in fde [open: ...]
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN fde-spare (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    figures: synth_cells=42203 cell_area_um2=9.6708e+05 wire_length_um=4.5018e+06 power_mw=67.996 period_ns=8
             setup_slack_ns=0.37186 hold_slack_ns=0.018351 bench_cycles=1.5166e+05

The command's verdict is the one of releases 1.1 to 1.3: every check passes but the TopMetal2 density minimum,
which is the chip's. The frozen check against the unfilled layout gave no added, removed, resized or moved cell.

Two own checks failed::

    scan_shift: MISS scan flops: 8614 flops in working chains, 8676 scan flops in the netlist
    utilization: MISS scan chains: 8 chains of 1076 to 1077 flops, 62 flops outside them, 0 inverted hops

Both counted the 62 spare flops, which stay out of the chains by design, as scan flops that a chain should reach.
``scripts/scan_shift.py`` and ``scripts/check_floorplan.py`` now leave flops named ``spare_*`` out and report
them apart (commit 9d3ed1f). On this layout they then pass::

    PASS scan flops: 8614 flops in working chains, 8614 scan flops in the netlist
    PASS scan flops: 8614 scan flops, 0 plain flops, 62 spare flops outside the chains

Every other own check passed: fill_only, density, seam_drc, sdc_grade, spare_reach, four_state,
four_state_netlist, passthrough, clock_tree_check, slack_check, views_check, abutment and bench_monitors.

Release 1.3 against release 1.4
-------------------------------

==================================================  ==========  ==========
Figure                                              1.3 (r21)   1.4 (r24)
==================================================  ==========  ==========
Setup, func, slow, sign-off extraction (ns)         +0.466      +0.372
Setup, func, slow, with fill (ns)                   +0.249      +0.156
Hold, func, fast, sign-off extraction (ns)          +0.080      +0.080
Hold, shift, fast, sign-off extraction (ns)         +0.043      +0.018
Hold, shift, fast, with fill (ns)                   +0.044      +0.022
Power, typical corner, workload (mW)                66.73       68.00
Static drop, worst rail (%)                         0.116       0.106
Cell area (um2)                                     951,214     967,084
Wire length (m)                                     4.395       4.502
Liberty models, worst error (ps)                    7           8
Abutment seam, setup slow / hold (ns)               +4.585      +4.567, +1.447
==================================================  ==========  ==========

The full table of every mode, corner, path group and power class is that of the release run (run 26, ``make
release_table_1.4``).

Shift-mode hold at the fast corner fell to +0.018 ns. Its path is the one that run 22 traced in release 1.3::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_ul_link.ul_out_data[11]$_DFF_P_
         5  118.2328    0.0680    0.0709    0.8651 v port_buffer_scan_en/X (sg13g2_buf_4)
                        0.0691    0.0070    0.8721 v u_ul_link.ul_out_data[11]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
         1    5.3521    0.0207    0.0502    0.8313 ^ port_tree_2016496/X (sg13g2_buf_1)
         8   36.9602    0.0346    0.0744    0.9057 ^ clkbuf_leaf_319_clk/X (sg13g2_buf_4)
                                            0.0184   slack (MET)

A link output register's scan enable hangs on the port buffer's own net, so ``scan_en`` reaches it earliest of
all, and the port tree step has put a delay stage on that register's leaf to bring it to the mean arrival. The
flow repairs hold with the functional constraints, which hold ``scan_en`` at 0, so nothing mended it. It passes,
with 18 ps left, and is listed as a weakness. A fix would put these scan enables behind the scan enable's first
buffer; it was not tried, because it needs a new layout and sign-off.

Release 1.4 costs 1.3 mW (the spare flops' clock pins and the longer tree), 15,870 um2 of cells and 2.4% more
wire. The sign-off's static drop fell, although the power rose; the drop's worst point was not traced.
