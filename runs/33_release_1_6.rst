33: release 1.6
===============

Run 33 is ``make signoff`` from a fresh clone of commit c381890, with an empty build folder and an empty HOME, the
release run of release 1.6. It rebuilt and signed off all eight releases. The layouts were built one after the other
at the layout tool's pinned eight threads (31 minutes), and the sign-off runs then ran in two lanes, each sign-off
command on seven of the machine's fifteen cores: releases 1.0, 1.1, 1.2 and 1.5 (199 minutes) and releases 1.3,
1.4, 1.4.1 and 1.6 (216 minutes), each followed by its own checks, the hand-off views included. The whole run took
249 minutes (16:33 to 20:41) and used at most 37.9 GB of the machine's 48.3 GB. Its ``--record`` runs wrote
``runs/signoff.csv`` again for all eight configurations, and every value came out as it stands in the committed
file.

::

    == layouts built one after the other in 31 minutes (log build/signoff_lanes/builds.log)
    == memory in use at most 37915 MB of 48327 MB (log build/signoff_lanes/memory.log)
    == signoff_1.0_1.1_1.2_1.5: exit 0, 199 minutes (log build/signoff_lanes/signoff_1.0_1.1_1.2_1.5.log)
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks' self-tests: all of 25 passed
    own checks: all of 10 passed
    SIGNOFF OPEN fde-filled (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.1: all of 4 passed
    SIGNOFF OPEN fde-lowpower (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.2: all of 4 passed
    SIGNOFF OPEN fde-compact (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.5: all of 9 passed
    == signoff_1.3_1.4_1.4.1_1.6: exit 0, 216 minutes (log build/signoff_lanes/signoff_1.3_1.4_1.4.1_1.6.log)
    SIGNOFF OPEN fde-125 (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.3: all of 5 passed
    SIGNOFF OPEN fde-spare (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.4: all of 6 passed
    SIGNOFF OPEN fde-metal-eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.4.1: all of 7 passed
    SIGNOFF OPEN fde-large (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.6: all of 8 passed
    signoff: every lane passed

The one open item of releases 1.1 to 1.6 is the kit's TopMetal2 density minimum, which is left to the chip
(``signoff/pending``).

Layouts
-------

Every earlier layout came out byte for byte as before (SHA-256, first eight digits): 751bb363..., ff302ad9...,
7773beeb..., e4f37f02..., 7d05442b..., 28f80c79..., 9221e8dc..., b9e5c4d5..., cd75984a..., 67fd65f2...,
7a126ad8..., 08bbfc61..., 6e076181..., c6fa90ea..., 2df5573a..., ed3046b5... and 73d3ee70.... Release 1.6 equals
the layout of run 32: final DEF 12b5a78d..., filled DEF 921c9f38..., filled GDS 8dc68816..., so
``runs/32_layout_1_6.png`` is this run's layout too.

Release 1.6 against run 32
--------------------------

Every figure of release 1.6's sign-off report equals run 32's but the simulator's run time, and so does every
figure of its own checks below. Release 1.6 is commit c381890; the layout files are those of commit 0497ed3, and the
commits after it change documents, run records and the sign-off record.

==================================================  ================
Figure                                              Runs 32 and 33
==================================================  ================
Setup, func, slow, sign-off extraction              +0.422 ns
Node store read, func, slow, with fill              +0.396 ns
Hold, func and shift, fast, sign-off extraction     +0.112 ns
Hold, func and shift, fast, with fill               +0.111 ns
Power, typical corner, workload                     64.66 mW
Static drop, worst rail                             0.101%
Port registers from the mean, with fill             52, 54 and 59 ps
Skew over all sinks, slow, with fill                0.361 ns
Liberty models against the block                    within 25.4 ps
Spare islands, reach                                61, 217.3 um
==================================================  ================

Fill extraction tried again
---------------------------

The sign-off extraction of release 1.6's filled layout (``build/signoff/fde-large/parasitics``) equals that of
its unfilled final DEF (``signoff run --only parasitics`` on a copy of ``signoff/fde-large.toml`` naming
``build/fde-large/final/fde.def``, hash 12b5a78d...) byte for byte at every corner, apart from the date line, with
command version 1.6d. The ``tool:`` row in ``signoff/pending`` stays.

Releases 1.2 and 1.4.1 against 1.6
----------------------------------

Generated by ``make release_table_1.6`` in the clone after ``make signoff``, with all three columns from this run.
The columns of releases 1.2 and 1.4.1 equal those of run 31's table.

==================================================  ===================  ===================  ===================
Figure                                              1.2                  1.4.1                1.6
==================================================  ===================  ===================  ===================
Die (um)                                            1,903.20 x 1,961.82  1,903.20 x 1,961.82  1,903.20 x 1,961.82
Die area (um2)                                      3,733,740            3,733,740            3,733,740
Core rows                                           517                  517                  517
Utilization at the start                            52.8%                52.8%                59.3%
Cell density, central band, final                   0.467                0.475                0.538
Cell density, all rows, final                       0.427                0.431                0.485
Global route, tracks used                           28.1%                27.7%                28.9%
  Metal2                                            30.1%                29.2%                31.9%
  Metal3                                            29.8%                28.8%                32.0%
  Metal4                                            35.3%                34.9%                36.3%
  Metal5                                            22.1%                22.1%                21.4%
Global route overflow (tracks)                      9                    65                   56
SRAM macro area (um2)                               1,101,210            1,101,210            1,328,890
Node store read, func, slow, with fill (ns)         +1.006               +0.661               +0.396
Node store read, func, typ, with fill (ns)          +3.988               +3.504               +3.645
Clock period (ns)                                   8.70                 8.00                 8.70
Setup, func, slow, sign-off extraction (ns)         +1.052               +0.372               +0.422
Setup, func, typ, sign-off extraction (ns)          +3.926               +3.227               +3.657
Setup, func, fast, sign-off extraction (ns)         +4.329               +3.608               +4.256
Setup, shift, slow, sign-off extraction (ns)        +18.145              +21.887              +20.373
Hold, func, slow, sign-off extraction (ns)          +0.323               +0.295               +0.394
Hold, func, fast, sign-off extraction (ns)          +0.083               +0.080               +0.112
Hold, shift, slow, sign-off extraction (ns)         +0.204               +0.226               +0.394
Hold, shift, fast, sign-off extraction (ns)         +0.053               +0.018               +0.112
Setup, func, slow, with fill (ns)                   +0.881               +0.156               +0.396
Setup, func, typ, with fill (ns)                    +3.849               +3.116               +3.645
Setup, func, fast, with fill (ns)                   +4.268               +3.546               +4.179
Setup, shift, slow, with fill (ns)                  +17.179              +21.235              +19.589
Hold, func, slow, with fill (ns)                    +0.318               +0.314               +0.387
Hold, func, fast, with fill (ns)                    +0.084               +0.087               +0.111
Hold, shift, slow, with fill (ns)                   +0.214               +0.256               +0.387
Hold, shift, fast, with fill (ns)                   +0.052               +0.022               +0.111
Cells after synthesis                               42,148               42,203               42,132
Placed cells (with fill cells)                      52,092               52,904               53,503
Logic cells                                         38,473               38,353               38,268
Cell area (um2)                                     956,739              967,084              974,549
Utilization (%)                                     55.4                 55.7                 62.1
Power, typical corner, workload (mW)                62.28                68.00                64.66
  clock (mW)                                        9.73                 10.49                10.19
  sequential (mW)                                   19.32                21.30                19.94
  combinational (mW)                                8.16                 8.95                 8.18
  SRAMs (mW)                                        25.07                27.26                26.34
  leakage (mW)                                      0.015                0.015                0.016
Workload (ns)                                       1,364,995            1,255,168            1,364,995
Workload energy (uJ)                                85.01                85.35                88.26
Bench cycles                                        151,657              151,657              151,657
Static drop, worst rail (%)                         0.099                0.106                0.101
Clock latency, slow, sign-off (ns)                  1.763                1.760                1.718
Clock skew, sign-off (ns)                           0.288                0.252                0.333
Port skew, sign-off (ns)                            0.161                0.128                0.195
Insertion delay, slow, with fill (ns)               2.136                2.173                2.118
Skew over all sinks, with fill (ns)                 0.299                0.260                0.361
Port registers from the mean, slow, with fill (ps)  96                   57                   52
Port registers from the mean, typ, with fill (ps)   64                   44                   54
Port registers from the mean, fast, with fill (ps)  77                   44                   59
Wire length (m)                                     4.557                4.502                4.597
Vias                                                464,528              464,001              469,361
Spare islands                                       none                 62                   61
Spare cell area (um2)                               none                 12,712               12,507
Spare reach, largest over the kinds (um)            none                 217.3                217.3
Frozen check: cells added                           0                    0                    0
Frozen check: cells removed                         0                    0                    0
Frozen check: cells resized                         0                    0                    0
Frozen check: cells moved                           0                    0                    0
Frozen check: nets rerouted                         1                    5                    1
Final netlist: buffers                              8,798                7,874                8,836
Final netlist: inverters                            7,247                8,112                7,770
Final netlist: delay cells                          209                  269                  236
Final netlist: clock gates                          839                  839                  839
Final netlist: flip-flops                           8,614                8,676                8,681
Final netlist: antenna diodes                       2                    1                    0
==================================================  ===================  ===================  ===================

Against run 31's table, release 1.6 now has 56 tracks of global route overflow against 66, no antenna diode against
one, and its port registers within 52, 54 and 59 ps in place of 99, 83 and 66 ps (run 32).

Not done
--------

The column of three copies was not timed (the abutment joins two), and floating fill was not extracted.
