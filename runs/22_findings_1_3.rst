22: three figures of release 1.3 traced to their cause
======================================================

Run 22 lays nothing out. It traces three figures of release 1.3 that run 21 left open: the shift-mode hold of
+0.043 ns at the fast corner, the 0.20 ns by which our own extraction reads the lane paths faster than sign-off's,
and the static drop of 0.116% against the 0.112% that the design review (row S9) expected. Every session reads the
final layout of release 1.3 (``build/fde-125``, final DEF 28f80c79...) with the layout tool at four threads.
Sign-off's parasitics and drop were made afresh on this layout, each run in a folder of its own::

    signoff run signoff/fde-125.toml --only parasitics -j 4 --out build/signoff/findings_125
    PASS  parasitics   3 of 3 items passed, 138 s
    signoff run signoff/fde-125.toml --only ir -j 4 --out build/signoff/findings_125_ir
    PASS  ir           2 of 2 items passed, 332 s
    signoff run signoff/fde-lowpower.toml --only ir -j 4 --out build/signoff/findings_lowpower_ir
    PASS  ir           2 of 2 items passed, 309 s

``make findings_signoff`` repeats these three runs, and ``make findings`` (``scripts/findings.mk``) repeats every
session and table below from them into ``build/findings``: ``findings_hold`` (``scripts/findings_hold.tcl``),
``findings_nets`` (``scripts/findings_path.tcl``, ``scripts/findings_spef.py``, ``scripts/findings_nets.py``) and
``findings_ir`` (``scripts/findings_ir.py``). The slacks of runs 20 and 21 came out again: +0.0435 ns of shift hold
at the fast corner, +0.0439 ns with the fill grounded, and +0.5455 ns on the worst lane path.

Shift-mode hold at the fast corner
----------------------------------

The path is ``scan_en`` into the scan enable (SCE) of ``u_ul_link.ul_out_data[10]``, an up-link output register
placed at (50.4, 975.2) um, 35 um from the port buffer at the west pin. Its clock comes down the main tree with no
clock gate, and its leaf is ``clkbuf_leaf_240_clk`` (``sg13g2_buf_2``, eight registers). The input delay of 0 is
counted from the register nearest the mean clock arrival, which the constraints take as the reference pin
(``u_landmark_unit.gen_face[11].entry_y[2]`` at the fast corner, behind its face's gate, open in shift). From the
sign-off extraction at the fast corner::

                              0.0000    0.6657 v input external delay
     1    0.0056    0.0124    0.0024    0.6681 v scan_en (in)
                    0.0124    0.0004    0.6685 v port_buffer_scan_en/A (sg13g2_buf_4)
     6    0.1160    0.0662    0.0701    0.7386 v port_buffer_scan_en/X (sg13g2_buf_4)
                    0.0670    0.0061    0.7447 v u_ul_link.ul_out_data[10]$_DFF_P_/SCE (sg13g2_sdfrbpq_2)
     ...
     8    0.0338    0.0520    0.0900    0.7513 ^ clkbuf_leaf_240_clk/X (sg13g2_buf_2)
                    0.0521    0.0023    0.7537 ^ u_ul_link.ul_out_data[10]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                              0.0500    0.8037   clock uncertainty
                              0.0000    0.8037   clock reconvergence pessimism
                             -0.1025    0.7012   library hold time
                                        0.0435   slack (MET)

The register's clock path, each level's output at the fast corner (early / late, ns):

============================== ================ ================= ======================================
Level                          Cell             Arrival           Note
============================== ================ ================= ======================================
``clk`` pin                    port             0.008 / 0.009
``clkbuf_0_clk``               ``inv_4``        0.037 / 0.041     root, 2.9 um from the pin
``clkbuf_1_0_0_clk``           ``inv_4``        0.096 / 0.107
``clkbuf_2_0__f_clk``          ``buf_16``       0.186 / 0.206
``clkbuf_leaf_0_clk``          ``buf_16``       0.355 / 0.392
``clkbuf_4_2__f_clk``          ``buf_8``        0.451 / 0.498
``clkbuf_leaf_29_clk``         ``buf_8``        0.508 / 0.561     last cell shared with the reference
``clkbuf_leaf_92_clk``         ``buf_4``        -- / 0.655
``clkbuf_leaf_240_clk``        ``buf_2``        -- / 0.751        the leaf
register ``CLK``               ``sdfrbpq_2``    0.682 / 0.754     mean of all registers 0.701
============================== ================ ================= ======================================

The leaf is not late. The register's clock lies 17 ps after the mean clock arrival, midway between its early and
late arrival, and the registers on its leaf (``ul_out_data[6, 7, 11, 14, 27]``, ``u_mbist.bist_fail[0, 1]``) and
on the next leaf (``clkbuf_leaf_241_clk``) are clocked within 1 ps of it. What sets it apart is the data side.
Its scan enable hangs on the port buffer's own output net (``port_net_scan_en``), beside the five first buffers of
the scan enable tree, so ``scan_en`` reaches it 79 ps after the reference: the earliest of all 9,453 scan enable
pins, where the median is 1.598 ns and the latest 2.664 ns. The registers on the same leaf are all behind the tree
and keep +0.76 to +0.92 ns of shift hold. Release 1.2 has the same structure: one register, placed right beside the
port buffer (``u_packet_decoder.copy_id_q[1]``, +0.053 ns), stays on ``port_net_scan_en`` after the repair's
buffers split the rest of the net. The layout never repairs this path, because the functional constraints hold
``scan_en`` at 0 and every repair runs on them, and ``flow/port_buffers.tcl`` keeps only the port's outer net
from repair.

=============================================== ================= ================= =================
Part (ns)                                       Fast, sign-off    Fast, with fill   Slow, sign-off
=============================================== ================= ================= =================
Mean clock arrival                              0.7008            0.7705            1.6645
Reference register, early (input delay origin)  0.6657            0.7320            1.5812
``scan_en`` pin, port buffer and wire           0.0790            0.0882            0.2211
Data arrival                                    0.7447            0.8202            1.8023
Register clock, early / late                    0.6819 / 0.7537   0.7520 / 0.8312   1.6044 / 1.7733
Register clock against the mean (midway)        +0.0170           +0.0211           +0.0244
Hold uncertainty                                0.0500            0.0500            0.0500
Library hold time of SCE                        -0.1025           -0.1049           -0.2656
Slack                                           +0.0435           +0.0439           +0.2446
=============================================== ================= ================= =================

At the fast corner on sign-off's extraction the slack is made up of the scan enable's 79 ps and the scan enable's
negative hold time of 102.5 ps, less the 50 ps of hold uncertainty, 35.1 ps by which the early derate puts the
reference register before the mean, 35.9 ps by which the late derate puts the register after its own midway arrival,
and the 17.0 ps by which its leaf follows the mean. The derates take 71 ps, four times what the leaf takes. No
pessimism is removed for the tree that the two clock paths share down to ``clkbuf_leaf_29_clk`` (53 ps between
early and late there), because the reference register reaches the timer only as the input delay's origin. Every
port input's hold is counted that way.

So the figure is held by the scan enable's shortest branch, not by the clock: the register's SCE sits on the port
buffer's net with one buffer of delay, and the 5% derates on both clock paths take most of it. Moving that SCE
behind one of the first buffers, or repairing hold in shift mode, would add the delay of a buffer stage. Neither
was tried, and the slack is positive as it stands. Release 1.2's register was not traced again on its own layout.

One lane path under each extraction
-----------------------------------

The path is the worst of group ``lane`` at the slow corner, ``gen_lane[0].u_tree_lane.gen_entry[1].ay[0]`` into
``gen_lane[0].u_tree_lane.advance_memory_node[2]``: 28 stages of data through the lane's compare and child select,
with a launch clock through the entry's gate. It was timed with the functional constraints at 8.00 ns and five
extractions, and every one gives the same pins in the same order:

- sign-off's, at the slow corner (capacitance times 1.12, 20 ohm a cut on Via1 to Via4);
- the layout's own (``build/fde-125/final/fde.spef``), which the timing sessions take unscaled at every corner, and
  behind the "own, no fill" figures of runs 18 and 21;
- ours without fill: ``eco/fill_extract.tcl`` on ``build/fde-125/final.odb``, which has no fill, so it is the fill
  extraction with sign-off's rules and via resistances, unscaled;
- the same at the slow corner's scale of 1.12 (``eco/fill_corners.py``), like with like against sign-off;
- ours with the fill grounded (``build/fde-125/filled/parasitics/slow.spef``).

==================================== ========== ========== ========== ========== ========== ==========
Extraction                           Cap.       Via1-4     Launch     Data (ps)  Capture    Slack (ns)
                                     scale      (ohm)      clock (ps)            clock (ps)
==================================== ========== ========== ========== ========== ========== ==========
Sign-off                             1.12       20         1,753.5    6,669.5    1,512.2    +0.5455
Layout's own                         1          about 2    1,618.8    6,485.6    1,390.5    +0.7411
Ours, no fill                        1          20         1,660.3    6,504.4    1,446.4    +0.7336
Ours, no fill, slow scale            1.12       20         1,759.7    6,753.2    1,519.1    +0.4611
Ours, fill grounded                  1.12       20         1,948.6    6,953.9    1,690.8    +0.2490
==================================== ========== ========== ========== ========== ========== ==========

(Stage delays summed, derates included; the data column starts with the launch register's clock to output.) The
0.196 ns between the layout's own extraction (+0.7411 ns) and sign-off's (+0.5455 ns) comes apart into three steps:

- via resistance, -7.5 ps: the layout's session reads the platform's RC settings, which give Via1 to Via4 about
  2 ohm a cut against the 20 ohm of the technology LEF that sign-off and the fill extraction set. The nets of this
  path carry 12 to 56% of sign-off's resistance there, but the drivers' own resistance is far larger on short
  nets, and the clock nets, which lose most, lose it on both the launch and the capture side;
- the corner scale, -272.5 ps: the layout's extraction is read unscaled at the slow corner, where sign-off scales
  every capacitance by 1.12;
- the extractor, +84.4 ps: with the same rules file, via resistances and scale, our extraction reads the path
  84 ps slower than sign-off's. The data takes 83.7 ps of it, and the two clocks 6.2 and 6.9 ps, which cancel.

Net by net, selected (capacitance of the wire in fF at the corner's scale, resistance in ohm, stage delay in ps):

======================================== ============================== =================== ==============================
Net (driver)                             Capacitance: sign-off /        Resistance:         Stage delay: sign-off /
                                         layout / ours x1.12 / fill     sign-off / layout   layout / ours x1.12 / fill
                                                                        / ours
======================================== ============================== =================== ==============================
``clknet_2_0__f_clk`` (buf_16), launch   439.7 / 388.5 / 435.1 / 536.9  3,125 / 1,743 /     341.7 / 313.7 / 340.1 / 378.0
                                                                        3,147
``clknet_leaf_1_clk`` (buf_8), launch    111.5 / 98.4 / 110.2 / 132.5   1,247 / 471 / 1,245 319.1 / 282.8 / 317.2 / 350.1
gate's first buffer (buf_4), launch      43.9 / 39.6 / 44.4 / 50.6      386 / 168 / 384     259.1 / 251.9 / 262.1 / 273.8
``_01384_`` (launch register)            21.4 / 19.6 / 22.0 / 26.0      410 / 102 / 408     499.4 / 486.4 / 501.6 / 519.1
``_03575_`` (inv_1)                      1.80 / 2.07 / 2.32 / 2.50      205 / 24 / 204      142.7 / 141.4 / 146.6 / 152.9
``_03576_`` (nor2_1)                     28.5 / 25.5 / 28.6 / 29.9      456 / 112 / 454     472.9 / 443.2 / 475.8 / 490.5
``_03577_`` (nand2b_1)                   6.33 / 6.22 / 6.97 / 7.39      197 / 34 / 196      337.8 / 326.1 / 345.6 / 355.5
``_04419_`` (a22oi_1)                    5.62 / 5.77 / 6.47 / 6.84      176 / 31 / 175      198.7 / 199.1 / 207.9 / 211.8
``_04427_`` (nand3_1)                    15.5 / 13.6 / 15.2 / 15.4      192 / 47 / 191      333.9 / 311.9 / 330.6 / 333.2
``_04725_`` (inv_2)                      33.4 / 31.5 / 35.3 / 36.1      607 / 119 / 605     320.2 / 305.3 / 324.9 / 327.7
lane 0 ``_03652_`` (inv_1)               71.1 / 63.9 / 71.6 / 86.4      698 / 282 / 696     503.8 / 466.8 / 507.2 / 576.4
``clknet_3_2__f_clk`` (buf_16), capture  180.8 / 160.6 / 179.9 / 216.8  1,669 / 729 / 1,665 287.4 / 251.0 / 286.8 / 317.1
``clknet_leaf_408_clk`` (buf_2), capture 8.70 / 8.63 / 9.66 / 12.62     374 / 66 / 372      167.1 / 166.3 / 170.1 / 179.9
======================================== ============================== =================== ==============================

(``build/findings/nets/nets_table.txt`` has all 46 stages.) Like with like, the resistances agree within 2% on
every net, and the large nets agree in capacitance within about 1%. The small nets differ: ours gives ``_03575_`` 29%
more than sign-off and ``_04419_`` 15% more. Over the whole layout the pattern is the same
(``build/findings/nets/compare_own.txt``, our capacitance over sign-off's, by the size of the net in sign-off's
extraction):

============================ ======== ============== ==============
Net capacitance (sign-off)   Nets     Capacitance    Resistance
============================ ======== ============== ==============
below 1 fF                   5,476    1.220          0.995
1 to 2 fF                    8,294    1.130          0.996
2 to 5 fF                    11,041   1.070          0.996
5 to 10 fF                   8,953    1.046          0.996
10 to 20 fF                  9,245    1.036          0.996
20 to 50 fF                  6,001    1.005          0.996
50 to 100 fF                 2,067    0.992          0.997
100 fF and more              1,294    0.988          0.997
============================ ======== ============== ==============

Both extractions count coupling differently too: sign-off's grounds every coupling under 0.1 fF (1.13 million
coupling entries in all) and ours keeps them (2.14 million). Timing without crosstalk counts a
coupling as a grounded capacitance, so the split alone moves no delay. What makes our extractor read the short nets
larger was not found: the rules file is the same, and the difference grows as the net shrinks, which points to how
each extractor counts the pins' own shapes and the short pieces near them.

What this means for the figures with the fill grounded: they rest on our extraction with sign-off's scale and via
resistances, so the 1.12 and the vias are not in question there. Its extractor reads this path 84 ps slower than
sign-off's before any fill is added, and the grounded fill costs 212 ps on top (+0.461 to +0.249 ns). The 0.30 ns
that run 18 gave for the fill against sign-off is therefore 0.21 ns of fill and 0.08 ns of extractor, and the
0.49 ns against the layout's own extraction holds 0.27 ns of corner scale besides. The figures with fill stay a
bound from above. Only this one path was read net by net; the 84 ps were not measured on the pick logic or the
other groups.

Static drop against the estimate
--------------------------------

The 0.112% comes from the design review (row S9): release 1.2's worst drop, 0.099% at 62.3 mW, scaled with the
total power to the bar of 70.5 mW (0.099 x 70.5 / 62.3). The specification (section Power) gives only the limit,
3% a rail with 2% for the block, and the feed points. Scaled the same way to the 66.7 mW that release 1.3 draws,
release 1.2's drop gives 0.106%, so release 1.3 lies 0.010 points above the scaling, and the power was not
underestimated. Both releases were run again with the same feed points (the same 215 VDD and 210 VSS points, the
crossings of the TopMetal1 straps with the assumed chip straps, VDD at y = 100 + 200k um)::

    RUN 1.2 net VDD power_mw 62.276 worst_mv 1.1850 worst_pct 0.0987 mean_mv 0.1217 at 2.2 1806.8 FILLER_477_0
    RUN 1.3 net VDD power_mw 66.725 worst_mv 1.3870 worst_pct 0.1156 mean_mv 0.1300 at 12.5 1844.6 FILLER_486_20
    RUN 1.2 net VSS power_mw 62.276 worst_mv 0.6710 worst_pct 0.0559 mean_mv 0.1093 at 1483.4 1417.9 clkbuf_5_9__f_clk
    RUN 1.3 net VSS power_mw 66.725 worst_mv 0.5500 worst_pct 0.0458 mean_mv 0.1187 at 60.7 1848.4 FILLER_488_122

The mean drop follows the power (+6.8% for +7.1%), but the worst point does not (+17%). In both releases it lies in
the north-west corner, west of the first VDD strap (x = 58.62 um) and north of the last VDD feed row (y = 1,700 um),
where the rails are farthest from any feed: up to 262 um beyond the last row and 59 um beyond the first strap. The
down-link's input registers stand there, by their pins on the north edge.

======================================================= ================= =================
North-west corner, x < 134.22 um, y > 1,700 um (VDD)    Release 1.2       Release 1.3
======================================================= ================= =================
Power in the corner (mW)                                0.875             1.028
of it the down-link unit (mW)                           0.450             0.567
Mean height of the power above the feed row (um)        101               161
of the down-link unit (um)                              84                159
Worst drop (mV)                                         1.185             1.387
Mean drop of the corner's supply pins (mV)              0.479             0.553
Power of the whole block (mW)                           62.28             66.72
Worst drop (% of 1.2 V)                                 0.099             0.116
======================================================= ================= =================

In release 1.3's layout the corner draws 17.5% more, and its load sits 60 um farther from the feed row, so the
worst point rises by 17% while the block's power rises by 7.1%. What holds the figure is that corner's local load
and its distance from the nearest VDD feed, not the block's total, which is why scaling the total could not
foresee it. VSS is fed 100 um closer to the north edge (its last row is at y = 1,800 um), and its worst point fell
from 0.056% to 0.046%. The drop stays 17 times below the block's share of 2%.

Not checked: no drop run was made with the corner's registers moved, so the share of the 0.010 points due to the
distance alone is estimated, not measured; the split of the worst drop between the TopMetal1 strap and the Metal1
rail was not read; power and drop with the fill, and the drop at the bar of 70.5 mW, were not run.
