26: release 1.4.1
=================

Run 26 is ``make signoff`` from a fresh clone of commit 8d6dfcc, with an empty build folder and an empty HOME, the
release run of 1.4.1. It rebuilt and signed off every release that the checkout holds. The layouts were built one
after the other at the layout tool's pinned eight threads (21 minutes): release 1.0 and its fill (release 1.1),
release 1.2, release 1.3, release 1.4 with its fill, and the ECO of release 1.4.1 on the unfilled release 1.4
database with its own fill. The sign-off runs then ran in two lanes side by side, each sign-off command on seven of
the machine's fifteen cores: releases 1.0, 1.1 and 1.2 (158 minutes), and releases 1.3, 1.4 and 1.4.1 (169
minutes), each followed by its own checks. The whole run took 191 minutes and used at most 37.8 GB of the
machine's 48.3 GB (``build/signoff_lanes/memory.log``). It recorded all six configurations in
``runs/signoff.csv``.

::

    == memory in use at most 37847 MB of 48330 MB (log build/signoff_lanes/memory.log)
    == signoff_1.0_1.1_1.2: exit 0, 158 minutes (log build/signoff_lanes/signoff_1.0_1.1_1.2.log)
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks' self-tests: all of 20 passed
    own checks: all of 10 passed
    signoff: the sign-off run and every own check passed
    SIGNOFF OPEN fde-filled (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.1: all of 4 passed
    SIGNOFF OPEN fde-lowpower (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.2: all of 4 passed
    == signoff_1.3_1.4_1.4.1: exit 0, 169 minutes (log build/signoff_lanes/signoff_1.3_1.4_1.4.1.log)
    SIGNOFF OPEN fde-125 (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.3: all of 5 passed
    SIGNOFF OPEN fde-spare (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.4: all of 6 passed
    SIGNOFF OPEN fde-metal-eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.4.1: all of 7 passed
    signoff: every lane passed

Every layout came out byte for byte as before: release 1.0's final DEF 751bb363..., release 1.1's filled DEF
ff302ad9..., release 1.2's 7773beeb..., e4f37f02... and 7d05442b..., release 1.3's 28f80c79..., 9221e8dc... and
b9e5c4d5... (run 21). Releases 1.4 and 1.4.1 equal the layouts of runs 23 and 25: release 1.4's final DEF
cd75984a..., filled DEF 67fd65f2... and filled GDS 7a126ad8..., release 1.4.1's final DEF 08bbfc61..., filled DEF
6e076181... and filled GDS c6fa90ea...

Releases 1.4 and 1.4.1's sign-off figures equal those of runs 24 and 25, and every own check passed, the spare
reach check and the gate activity bar of release 1.4.1 among them.

Release 1.4.1's sign-off run, in the order its checks ended::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  bench        15 of 15 items passed, 33 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  placement    3 of 3 items passed, 42 s
    PASS  antenna      1 of 1 items passed, 84 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  crossings    4 of 4 items passed, 130 s
    PASS  macros       11 of 11 items passed, 168 s
    PASS  parasitics   3 of 3 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  electrical   19 of 19 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 171 s
    PASS  corners      12 of 12 items passed, 173 s
    PASS  slack        30 of 30 items passed, 175 s
    PASS  exceptions   3 of 3 items passed, 281 s
    PASS  clocks       10 of 10 items passed, 282 s
    PASS  constrained  19 of 19 items passed, 282 s
    PASS  sdc          20 of 20 items passed, 284 s
    PASS  frozen       10 of 10 items passed, 346 s
    PASS  gatesim      24 of 24 items passed, 368 s
    PASS  power        3 of 3 items passed, 410 s
    PASS  mutants      2 of 2 items passed, 676 s
    PASS  routing      6 of 6 items passed, 685 s
    PASS  ir           2 of 2 items passed, 739 s
    PASS  rtl          7 of 7 items passed, 858 s
    PASS  lvs          11 of 11 items passed, 997 s
    OPEN  drc          3 of 4 items passed, 2386 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (951.60, 980.91) in fde [open: ...]
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_evals_per_lane_cycle=0.6246 bench_cycles=1.5166e+05 synth_cells=42203 die_area_um2=3.7337e+06 core_area_um2=3.7118e+06 cell_area_um2=9.6708e+05 wire_length_um=4.5023e+06 power_mw=67.996 period_ns=8 setup_slack_ns=0.37186 hold_slack_ns=0.018351 timed_endpoints=48467 exceptions=1 excepted_endpoints=0

Release 1.3 against release 1.4
-------------------------------

Generated by ``make release_table_1.4`` (``scripts/compare_releases.py``) from this run's reports: the sign-off
figures without fill, the own checks' figures with the fill grounded, and the final netlists' cells by kind.

==================================================  =========  =========
Figure                                              1.3        1.4
==================================================  =========  =========
Clock period (ns)                                   8.00       8.00
Setup, func, slow, sign-off extraction (ns)         +0.466     +0.372
Setup, func, typ, sign-off extraction (ns)          +3.205     +3.227
Setup, func, fast, sign-off extraction (ns)         +3.601     +3.608
Setup, shift, slow, sign-off extraction (ns)        +21.263    +21.887
Hold, func, slow, sign-off extraction (ns)          +0.301     +0.295
Hold, func, fast, sign-off extraction (ns)          +0.080     +0.080
Hold, shift, slow, sign-off extraction (ns)         +0.245     +0.226
Hold, shift, fast, sign-off extraction (ns)         +0.043     +0.018
Setup, func, slow, with fill (ns)                   +0.249     +0.156
Setup, func, typ, with fill (ns)                    +3.059     +3.116
Setup, func, fast, with fill (ns)                   +3.549     +3.546
Setup, shift, slow, with fill (ns)                  +20.419    +21.235
Hold, func, slow, with fill (ns)                    +0.319     +0.314
Hold, func, fast, with fill (ns)                    +0.095     +0.087
Hold, shift, slow, with fill (ns)                   +0.265     +0.256
Hold, shift, fast, with fill (ns)                   +0.044     +0.022
Cells after synthesis                               42,203     42,203
Placed cells (with fill cells)                      51,745     52,904
Logic cells                                         38,444     38,444
Cell area (um2)                                     951,214    967,084
Utilization (%)                                     55.3       55.7
Power, typical corner, workload (mW)                66.72      68.00
  clock (mW)                                        9.78       10.49
  sequential (mW)                                   20.94      21.30
  combinational (mW)                                8.75       8.95
  SRAMs (mW)                                        27.26      27.26
  leakage (mW)                                      0.015      0.015
Workload (ns)                                       1,255,168  1,255,168
Workload energy (uJ)                                83.75      85.35
Bench cycles                                        151,657    151,657
Static drop, worst rail (%)                         0.116      0.106
Clock latency, slow, sign-off (ns)                  1.664      1.760
Clock skew, sign-off (ns)                           0.286      0.252
Port skew, sign-off (ns)                            0.168      0.128
Insertion delay, slow, with fill (ns)               2.062      2.173
Skew over all sinks, with fill (ns)                 0.272      0.260
Port registers from the mean, slow, with fill (ps)  80         57
Port registers from the mean, typ, with fill (ps)   71         44
Port registers from the mean, fast, with fill (ps)  62         44
Wire length (m)                                     4.395      4.502
Vias                                                463,724    463,992
Final netlist: buffers                              7,524      7,874
Final netlist: inverters                            8,144      8,112
Final netlist: delay cells                          189        269
Final netlist: clock gates                          839        839
Final netlist: flip-flops                           8,614      8,676
Final netlist: antenna diodes                       2          1
==================================================  =========  =========

Release 1.4 against release 1.4.1
---------------------------------

Generated by ``make release_table_1.4.1`` (``scripts/compare_releases.py --spare``). The worst slack of every path
group, in both modes at the slow and fast corners with the fill grounded, is the same in both releases (``make
path_groups`` on the filled layouts of runs 23 and 25; the groups of release 1.4.1 are listed in run 25).

==================================================  =========  =========
Figure                                              1.4        1.4.1
==================================================  =========  =========
Clock period (ns)                                   8.00       8.00
Setup, func, slow, sign-off extraction (ns)         +0.372     +0.372
Setup, func, typ, sign-off extraction (ns)          +3.227     +3.227
Setup, func, fast, sign-off extraction (ns)         +3.608     +3.608
Setup, shift, slow, sign-off extraction (ns)        +21.887    +21.887
Hold, func, slow, sign-off extraction (ns)          +0.295     +0.295
Hold, func, fast, sign-off extraction (ns)          +0.080     +0.080
Hold, shift, slow, sign-off extraction (ns)         +0.226     +0.226
Hold, shift, fast, sign-off extraction (ns)         +0.018     +0.018
Setup, func, slow, with fill (ns)                   +0.156     +0.156
Setup, func, typ, with fill (ns)                    +3.116     +3.116
Setup, func, fast, with fill (ns)                   +3.546     +3.546
Setup, shift, slow, with fill (ns)                  +21.235    +21.235
Hold, func, slow, with fill (ns)                    +0.314     +0.314
Hold, func, fast, with fill (ns)                    +0.087     +0.087
Hold, shift, slow, with fill (ns)                   +0.256     +0.256
Hold, shift, fast, with fill (ns)                   +0.022     +0.022
Cells after synthesis                               42,203     42,203
Placed cells (with fill cells)                      52,904     52,904
Logic cells                                         38,444     38,353
Cell area (um2)                                     967,084    967,084
Utilization (%)                                     55.7       55.7
Power, typical corner, workload (mW)                68.00      68.00
  clock (mW)                                        10.49      10.49
  sequential (mW)                                   21.30      21.30
  combinational (mW)                                8.95       8.95
  SRAMs (mW)                                        27.26      27.26
  leakage (mW)                                      0.015      0.015
Workload (ns)                                       1,255,168  1,255,168
Workload energy (uJ)                                85.35      85.35
Bench cycles                                        151,657    151,657
Static drop, worst rail (%)                         0.106      0.106
Clock latency, slow, sign-off (ns)                  1.760      1.760
Clock skew, sign-off (ns)                           0.252      0.252
Port skew, sign-off (ns)                            0.128      0.128
Insertion delay, slow, with fill (ns)               2.173      2.173
Skew over all sinks, with fill (ns)                 0.260      0.260
Port registers from the mean, slow, with fill (ps)  57         57
Port registers from the mean, typ, with fill (ps)   44         44
Port registers from the mean, fast, with fill (ps)  44         44
Wire length (m)                                     4.502      4.502
Vias                                                463,992    464,001
Spare islands                                       62         62
Spare cell area (um2)                               12,712     12,712
Spare reach, largest over the kinds (um)            217.3      217.3
Frozen check: cells added                           0          0
Frozen check: cells removed                         0          0
Frozen check: cells resized                         0          0
Frozen check: cells moved                           0          0
Frozen check: nets rerouted                         1          5
Final netlist: buffers                              7,874      7,874
Final netlist: inverters                            8,112      8,112
Final netlist: delay cells                          269        269
Final netlist: clock gates                          839        839
Final netlist: flip-flops                           8,676      8,676
Final netlist: antenna diodes                       1          1
==================================================  =========  =========

Not run or not checked
----------------------

The ``--release`` form of the sign-off command was not run: with the TopMetal2 density minimum open it cannot
pass. Floating fill, power and drop with the fill, and the column of three copies were not measured. The track
table's reset and BIST case (``make metal_eco_bench``) runs in CI, not in the sign-off's own bench. The layout
picture of release 1.4.1 is ``runs/26_layout.png``, drawn by ``make build/fde-metal-eco/filled/fill.png
FDE_BUILD=build/fde-metal-eco`` on run 25's identical layout.
