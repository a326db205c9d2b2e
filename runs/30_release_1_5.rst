30: release 1.5
===============

Run 30 is ``make signoff`` from a fresh clone of commit a781337, with an empty build folder and an empty HOME, the
release run of release 1.5. It rebuilt and signed off every release that the checkout holds. The layouts were built
one after the other at the layout tool's pinned eight threads (23 minutes): release 1.0 and its fill (release 1.1),
release 1.2, release 1.3, release 1.4 with its fill, the ECO of release 1.4.1 with its fill, and release 1.5 with
its dense fill. The sign-off runs then ran in two lanes side by side, each sign-off command on seven of the
machine's fifteen cores: releases 1.0, 1.1, 1.2 and 1.5 (194 minutes), and releases 1.3, 1.4 and 1.4.1 (160
minutes), each followed by its own checks. The whole run took 218 minutes (03:56 to 07:34) and used at most 36.8 GB
of the machine's 48.3 GB (``build/signoff_lanes/memory.log``). Its ``--record`` runs wrote ``runs/signoff.csv``
again for all seven configurations, and every value came out as it stands in the committed file.

::

    == layouts built one after the other in 23 minutes (log build/signoff_lanes/builds.log)
    == memory in use at most 36751 MB of 48327 MB (log build/signoff_lanes/memory.log)
    == signoff_1.0_1.1_1.2_1.5: exit 0, 194 minutes (log build/signoff_lanes/signoff_1.0_1.1_1.2_1.5.log)
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks' self-tests: all of 22 passed
    own checks: all of 10 passed
    signoff: the sign-off run and every own check passed
    SIGNOFF OPEN fde-filled (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.1: all of 4 passed
    SIGNOFF OPEN fde-lowpower (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.2: all of 4 passed
    SIGNOFF OPEN fde-compact (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.5: all of 9 passed
    == signoff_1.3_1.4_1.4.1: exit 0, 160 minutes (log build/signoff_lanes/signoff_1.3_1.4_1.4.1.log)
    SIGNOFF OPEN fde-125 (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.3: all of 5 passed
    SIGNOFF OPEN fde-spare (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.4: all of 6 passed
    SIGNOFF OPEN fde-metal-eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.4.1: all of 7 passed
    signoff: every lane passed

The one open item of releases 1.1 to 1.5 is the kit's TopMetal2 density minimum, which is left to the chip
(``signoff/pending``).

Layouts
-------

Every earlier layout came out byte for byte as before (SHA-256, first eight digits): release 1.0's final DEF
751bb363..., release 1.1's filled DEF ff302ad9..., release 1.2's final DEF 7773beeb..., filled DEF e4f37f02... and
filled GDS 7d05442b..., release 1.3's 28f80c79..., 9221e8dc... and b9e5c4d5..., release 1.4's cd75984a...,
67fd65f2... and 7a126ad8..., release 1.4.1's 08bbfc61..., 6e076181... and c6fa90ea...

Release 1.5 equals the layout of runs 28 and 29: final DEF 2df5573a..., filled DEF ed3046b5..., filled GDS
73d3ee70... ``make layout_png`` in the clone drew ``runs/layout.png`` byte for byte as committed, so that picture is
this run's layout too.

Release 1.5's sign-off
----------------------

Release 1.5's sign-off run (``signoff/fde-compact.toml``), in the order its checks ended::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  bench        15 of 15 items passed, 31 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  placement    3 of 3 items passed, 41 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 72 s
    PASS  crossings    4 of 4 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  parasitics   3 of 3 items passed, 123 s
    PASS  corners      12 of 12 items passed, 126 s
    PASS  electrical   19 of 19 items passed, 126 s
    PASS  slack        30 of 30 items passed, 129 s
    PASS  macros       11 of 11 items passed, 144 s
    PASS  exceptions   3 of 3 items passed, 206 s
    PASS  constrained  19 of 19 items passed, 207 s
    PASS  clocks       10 of 10 items passed, 207 s
    PASS  sdc          20 of 20 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 227 s
    PASS  frozen       16 of 16 items passed, 300 s
    PASS  gatesim      24 of 24 items passed, 403 s
    PASS  power        3 of 3 items passed, 458 s
    PASS  routing      6 of 6 items passed, 666 s
    PASS  ir           2 of 2 items passed, 696 s
    PASS  rtl          7 of 7 items passed, 710 s
    PASS  lvs          11 of 11 items passed, 765 s
    PASS  mutants      2 of 2 items passed, 855 s
    OPEN  drc          3 of 4 items passed, 1646 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (951.60, 807.03) in fde [open: TopMetal2 is left to the chip ...]
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_evals_per_lane_cycle=0.6246 bench_cycles=1.5166e+05 synth_cells=42203 die_area_um2=3.0719e+06
       core_area_um2=3.0513e+06 cell_area_um2=9.6657e+05 wire_length_um=4.2329e+06 power_mw=67.749 period_ns=8
       setup_slack_ns=0.39739 hold_slack_ns=0.068082 timed_endpoints=48467 exceptions=1 excepted_endpoints=0

Own checks of release 1.5, excerpts (``build/checks_1.5``)::

    PASS outline: 1903.20 x 1614.06 um; the rule of 65% gives 425 rows, a die 1903.20 x 1614.06 um
    PASS utilization: 0.650 of 2856118 um2 from the synthesized cells, the rule's 0.65 within 0.005
    PASS band density: 0.739 of the central band's rows (y = 477.3 to 1105.1 um), at most 0.78
    PASS north pins: 111 pins against 111, x offsets, layers, shapes and order kept
    PASS south pins: 111 pins against 111, x offsets, layers, shapes and order kept
    PASS clock: clk at y = 807.24 um, the west edge's middle at 807.03 um
    PASS VDD: 190 points in the description, 190 from the layout's straps
    PASS VSS: 185 points in the description, 185 from the layout's straps
    FIGURE clock_insertion_slow_ns 2.194
    FIGURE clock_skew_slow_ns 0.365
    FIGURE abutment_seam_setup_func_slow_ns 4.599
    FIGURE abutment_seam_hold_func_fast_ns 0.428
    FIGURE view_error_slow_ps 31.1
    FIGURE spare_islands 54
    FIGURE spare_reach_or2_um 216.7
    FIGURE gate_activity_enable_share 0.080
    FIGURE density_metal2_pct 40.90
    FIGURE density_metal3_pct 41.42
    seam_drc: 0 misses

Release 1.4.1 against release 1.5
---------------------------------

Generated by ``make release_table_1.5_signoff`` (``scripts/compare_releases.py --spare --layout``) in the clone
after the run, with both columns from this run's sign-off reports, own checks and layouts. Run 29's table took
release 1.4.1's column from run 26; this one equals it line for line.

==================================================  ===================  ===================
Figure                                              1.4.1                1.5
==================================================  ===================  ===================
Die (um)                                            1,903.20 x 1,961.82  1,903.20 x 1,614.06
Die area (um2)                                      3,733,740            3,071,880
Core rows                                           517                  425
Utilization at the start                            52.8%                65.0%
Cell density, central band, final                   0.475                0.739
Cell density, all rows, final                       0.431                0.611
Global route, tracks used                           27.7%                34.3%
  Metal2                                            29.2%                36.7%
  Metal3                                            28.8%                38.7%
  Metal4                                            34.9%                43.6%
  Metal5                                            22.1%                26.1%
Global route overflow (tracks)                      65                   23
Clock period (ns)                                   8.00                 8.00
Setup, func, slow, sign-off extraction (ns)         +0.372               +0.397
Setup, func, typ, sign-off extraction (ns)          +3.227               +3.198
Setup, func, fast, sign-off extraction (ns)         +3.608               +3.589
Setup, shift, slow, sign-off extraction (ns)        +21.887              +17.888
Hold, func, slow, sign-off extraction (ns)          +0.295               +0.323
Hold, func, fast, sign-off extraction (ns)          +0.080               +0.068
Hold, shift, slow, sign-off extraction (ns)         +0.226               +0.323
Hold, shift, fast, sign-off extraction (ns)         +0.018               +0.068
Setup, func, slow, with fill (ns)                   +0.156               +0.170
Setup, func, typ, with fill (ns)                    +3.116               +3.053
Setup, func, fast, with fill (ns)                   +3.546               +3.510
Setup, shift, slow, with fill (ns)                  +21.235              +16.735
Hold, func, slow, with fill (ns)                    +0.314               +0.315
Hold, func, fast, with fill (ns)                    +0.087               +0.083
Hold, shift, slow, with fill (ns)                   +0.256               +0.315
Hold, shift, fast, with fill (ns)                   +0.022               +0.083
Cells after synthesis                               42,203               42,203
Placed cells (with fill cells)                      52,904               52,911
Logic cells                                         38,353               38,353
Cell area (um2)                                     967,084              966,571
Utilization (%)                                     55.7                 67.8
Power, typical corner, workload (mW)                68.00                67.75
  clock (mW)                                        10.49                10.35
  sequential (mW)                                   21.30                21.67
  combinational (mW)                                8.95                 8.48
  SRAMs (mW)                                        27.26                27.26
  leakage (mW)                                      0.015                0.015
Workload (ns)                                       1,255,168            1,255,168
Workload energy (uJ)                                85.35                85.04
Bench cycles                                        151,657              151,657
Static drop, worst rail (%)                         0.106                0.124
Clock latency, slow, sign-off (ns)                  1.760                1.784
Clock skew, sign-off (ns)                           0.252                0.333
Port skew, sign-off (ns)                            0.128                0.169
Insertion delay, slow, with fill (ns)               2.173                2.194
Skew over all sinks, with fill (ns)                 0.260                0.365
Port registers from the mean, slow, with fill (ps)  57                   60
Port registers from the mean, typ, with fill (ps)   44                   36
Port registers from the mean, fast, with fill (ps)  44                   37
Wire length (m)                                     4.502                4.233
Vias                                                464,001              472,034
Spare islands                                       62                   54
Spare cell area (um2)                               12,712               11,071
Spare reach, largest over the kinds (um)            217.3                216.7
Frozen check: cells added                           0                    0
Frozen check: cells removed                         0                    0
Frozen check: cells resized                         0                    0
Frozen check: cells moved                           0                    0
Frozen check: nets rerouted                         5                    1
Final netlist: buffers                              7,874                8,319
Final netlist: inverters                            8,112                7,680
Final netlist: delay cells                          269                  329
Final netlist: clock gates                          839                  839
Final netlist: flip-flops                           8,676                8,668
Final netlist: antenna diodes                       1                    1
==================================================  ===================  ===================

Fill extraction tried again
---------------------------

The sign-off extraction of release 1.1's filled layout (``build/signoff/fde-filled/parasitics``) equals that of
release 1.0's unfilled layout (``build/signoff/fde/parasitics``) byte for byte at every corner, apart from the date
line, with the same command version (1.6d). The ``tool:`` row in ``signoff/pending`` stays.

Not done
--------

The column of three copies was not timed (the abutment joins two). Floating fill was not extracted, and power and
drop with the fill were not measured. The dense fill was checked only on release 1.5's layout.
