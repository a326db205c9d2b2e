31: release 1.6, the large-model derivative
============================================

Run 31 is the first layout and sign-off of release 1.6 (``make large`` and ``make large_signoff
SIGNOFF_THREADS=8``) on the RTL of ``eco/large/large_model.patch``, at 8.70 ns in the outline of releases 1.0 to
1.4.1. It took two layout trials and two whole sign-offs. The second sign-off gave SIGNOFF OPEN on the TopMetal2
density minimum alone, the item that every filled release has, and all eight own checks of release 1.6 (14 checks, with the ten of ``own_checks``) passed. This
is not the release run: ``make signoff`` from a clean checkout with all eight releases has not been run for release
1.6.

.. image:: 31_layout_1_6.png

Releases 1.0 to 1.5 were built again after the flow's changes for release 1.6 (the node store's master and height
taken from the netlist in ``flow/macros.tcl``, the SRAM list in ``flow/setup.tcl`` and ``flow/power.tcl``, the
synthesis script reading the extra views only when asked). Every DEF and GDS came out byte for byte: 751bb363...,
ff302ad9..., 7773beeb..., e4f37f02..., 7d05442b..., 28f80c79..., 9221e8dc..., b9e5c4d5..., cd75984a...,
67fd65f2..., 7a126ad8..., 08bbfc61..., 6e076181..., c6fa90ea..., 2df5573a..., ed3046b5... and 73d3ee70....

Function
--------

The locked bench passes all twelve runs unchanged on the 1.6 RTL, and the workload takes exactly 151,657 cycles.
A trace of every node store access in the workload, faces and bitmap runs is the same on the 1.4.1 and 1.6 RTL.
BIST takes 10,245 cycles (1 to enter, 10 x 1,024 operations, 4 for the last error). ``make large_bench`` runs the
locked bench and the bench copy, 24 runs, and all pass. The copy appends five generated cases after the locked part
of five runs: a cascade of 112 trees across tree 47 to 48 (passthrough), wrapping writes from 1,023 to 0 (busy) and
from 2,047 to 1,024 (conflict), header bit 12 on a leaf store write (bitmap) and BIST with a fault in the upper half
of node store macro 1 (corners, whose plusargs name the fault; its locked part runs no BIST). Each case fails on
release 1.4.1's RTL. The sign-off's bench, coverage and mutants ran on the copy::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed  (90%)
        note: survivor 19 (all): sram_1024x64.sv:53: '~we' stuck at 1 in 'cs & ~we', in the logic of u_node_store.u_macro1.read_q

Survivors 7 and 18 are the two of earlier releases. Survivor 19 is in release 1.6's new wrapper. Under it the
capture register also loads after a write, but a write leaves A_DOUT as it is and every read is captured, so the
register loads the word that it already holds, and no port can show it. The bench copy now binds a monitor of the
node store wrappers' capture registers, which fails the mutant in 10 of 12 runs (the murphi runs make no node store
access). The sign-off's bench does not bind monitors, so survivor 19 stays listed, caught only inside the design.

Floorplan and placement
-----------------------

::

    floorplan utilization             0.593
    floorplan central_band_um       851.940
    PASS utilization: 0.593 of 3516639 um2 from the synthesized cells in the fixed outline, derived at 0.53, at most 0.6
    PASS macro rows: every macro on the row grid
    PASS notch clearance: 14 rows (54.3 um) from the core's notch at y = 1224.72 um to bank 1's capture strip at 1278.98 um, at least 14

Row 1 stands at y = 1,319.22 um and row 0 at 1,530.90 um, with a north channel of 90.68 um. Placement kept release
1.4's settings (target density 0.62, no channel blockages). The band's cells fill 0.519 of its rows at global
placement and 0.538 at the end, against 0.475 in release 1.4.1. The global route left 69 tracks over on 65 gcell
edges, against 64 on 64 in release 1.4, all in places with free tracks: 54 of them in the centre channel at the
level of row 1, where the node store buses come down, 10 in the band and 5 near the notch's south-west corner. The
14 rows above the notch have none. The router then finished with no violation.

The node store read
-------------------

Both trials read the node store read at every stage, worst slack of macro 0 and macro 1 at the slow corner
(``reports/*/node_store_read.txt``, ideal clock at global and detailed placement):

=========  =========  =========
Stage      Macro 0    Macro 1
=========  =========  =========
global     +0.444     +0.444
placed     +0.444     +0.444
repaired   +0.397     +0.488
groute     +0.425     +0.472
routed     +0.421     +0.496
final      +0.430     +0.496
=========  =========  =========

At the global route the macro's clock arrives at 1.740 ns and its capture register's at 1.690 ns, 50 ps earlier,
behind its own gate, and A_DOUT takes 7.688 ns with the derate. The sign-off extraction gives +0.418 ns and our own
with the fill grounded +0.393 ns, against +1.006 ns for release 1.2's 512-word read. The plan's estimate of about
+0.11 ns was too low: the read is not the whole of release 1.2's path, whose capture register sat behind two
inverters. No useful skew was needed.

Trials
------

Trial A (settings of ``flow/large.tcl`` at commit 482dc46) met setup with +0.418 ns, but sign-off found hold at
+0.036 ns at the fast corner in both modes, from ``u_packet_decoder.load_data[10]`` to tile bank 2's A_DIN[10].
Our extraction read that path at +0.117 ns. The sign-off extraction puts 125 fF on the clock buffer above bank 2
and brings its clock 50 ps later. Trial B repairs hold on the routed database to 0.10 ns (``eco_hold_margin``),
the margin of the placed stages, and sign-off reads +0.116 ns in both modes. Each trial's reports were kept in a
folder of its own under the build folder.

The first sign-off of trial B failed on the kit's deck::

    fail rule/M2Fil.h: 1 of '... Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1503.20, 800.00)

It is the window at the notch of release 1.5, and Metal2 is now filled densely, as in release 1.5 (``FILL_DENSE``).
Metal3 passed with the tiles. Its own checks also found that the pass-through and gate activity runs on the netlist
lacked the 1024x64 model; they now take the bench's list with it (``NETLIST_BENCH``).

The second sign-off
-------------------

::

    OPEN  drc          3 of 4 items passed
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: TopMetal2 is left to the chip ...]
    PASS  goals        5 of 5 items passed
    SIGNOFF OPEN fde-large (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.6: all of 8 passed

Final DEF 29102df7..., filled DEF a0e9cf87..., filled GDS b7f6364c.... The own checks are ``fill_only``,
``own_checks`` (hand-off views, scan shift, four states, pass-through, clock tree, slack, views, abutment,
utilization, bench monitors), ``density``, ``seam_drc``, ``spare_reach``, ``large_gate_activity``,
``compare_pins_large`` and ``feed_points_large``. The north, south and west pins equal release 1.4.1's on every
edge, and every feed point of the shared description lies on a strap of its net. The 61 spare islands reach every
kind within 217.3 um. The gate activity check finds the oldest-entry gate's enable known in every workload cycle.

Scan enable and skew
--------------------

``make scan_enable_trace`` walks the scan enable from ``scan_en`` to every SCE pin and names the stage that added
each cell. Run 29 said that hold repair in shift padded release 1.5's scan enable branches. That is wrong: release
1.5's tree holds no hold buffer, and its 4 to 43 stages were already there after global placement (3 to 40), from
the placer's buffering. Its hold buffers sit on the scan data inputs. Release 1.6 has 4 to 20 stages (median 11),
with three hold buffers on one branch, to ``u_packet_decoder.copy_id_q[0]``. From the ``scan_en`` pin to the SCE
pins in shift mode, with our own extraction:

=======  ==================  ==================
Release  Slow (ns)           Fast (ns)
=======  ==================  ==================
1.4.1    0.216 to 6.749      0.087 to 2.820
1.5      0.325 to 10.702     0.141 to 4.422
1.6      0.593 to 7.064      0.252 to 2.920
=======  ==================  ==================

Release 1.5's skew over all sinks rose from 0.260 to 0.365 ns mostly at the early end. The compact outline put
1,602 sinks in the west link channel against 947, and the tree builder put the root in the middle of the die, so
those registers hang on a short branch and arrive 79 ps earlier on average, while the band moved by 22 ps. Release
1.6's root is on the west edge again and that tail is gone. Its skew of 0.351 ns comes from one leaf,
``u_tile_store.u_bank1.rdata[30..34]`` behind a gate one level shallower than its neighbours (1.768 ns); without it
the skew would be 0.290 ns.

Releases 1.2 and 1.4.1 against 1.6
----------------------------------

Generated by ``make release_table_1.6 RELEASE_TABLE_ROOT=<clone of run 30>``: releases 1.2 and 1.4.1 from the
sign-off reports and own checks of run 30, whose layouts this checkout builds byte for byte, with their node store
read from our own slack check run again on those filled layouts (every other figure of that check equal to run
30's), and release 1.6 from this run.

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
Global route overflow (tracks)                      9                    65                   66
SRAM macro area (um2)                               1,101,210            1,101,210            1,328,890
Node store read, func, slow, with fill (ns)         +1.006               +0.661               +0.393
Node store read, func, typ, with fill (ns)          +3.988               +3.504               +3.643
Clock period (ns)                                   8.70                 8.00                 8.70
Setup, func, slow, sign-off extraction (ns)         +1.052               +0.372               +0.418
Setup, func, typ, sign-off extraction (ns)          +3.926               +3.227               +3.654
Setup, func, fast, sign-off extraction (ns)         +4.329               +3.608               +4.293
Setup, shift, slow, sign-off extraction (ns)        +18.145              +21.887              +20.442
Hold, func, slow, sign-off extraction (ns)          +0.323               +0.295               +0.389
Hold, func, fast, sign-off extraction (ns)          +0.083               +0.080               +0.116
Hold, shift, slow, sign-off extraction (ns)         +0.204               +0.226               +0.389
Hold, shift, fast, sign-off extraction (ns)         +0.053               +0.018               +0.116
Setup, func, slow, with fill (ns)                   +0.881               +0.156               +0.393
Setup, func, typ, with fill (ns)                    +3.849               +3.116               +3.643
Setup, func, fast, with fill (ns)                   +4.268               +3.546               +4.181
Setup, shift, slow, with fill (ns)                  +17.179              +21.235              +19.585
Hold, func, slow, with fill (ns)                    +0.318               +0.314               +0.391
Hold, func, fast, with fill (ns)                    +0.084               +0.087               +0.115
Hold, shift, slow, with fill (ns)                   +0.214               +0.256               +0.391
Hold, shift, fast, with fill (ns)                   +0.052               +0.022               +0.115
Cells after synthesis                               42,148               42,203               42,132
Placed cells (with fill cells)                      52,092               52,904               53,538
Logic cells                                         38,473               38,353               38,268
Cell area (um2)                                     956,739              967,084              974,638
Utilization (%)                                     55.4                 55.7                 62.1
Power, typical corner, workload (mW)                62.28                68.00                64.58
  clock (mW)                                        9.73                 10.49                10.11
  sequential (mW)                                   19.32                21.30                19.94
  combinational (mW)                                8.16                 8.95                 8.18
  SRAMs (mW)                                        25.07                27.26                26.34
  leakage (mW)                                      0.015                0.015                0.016
Workload (ns)                                       1,364,995            1,255,168            1,364,995
Workload energy (uJ)                                85.01                85.35                88.15
Bench cycles                                        151,657              151,657              151,657
Static drop, worst rail (%)                         0.099                0.106                0.101
Clock latency, slow, sign-off (ns)                  1.763                1.760                1.731
Clock skew, sign-off (ns)                           0.288                0.252                0.325
Port skew, sign-off (ns)                            0.161                0.128                0.192
Insertion delay, slow, with fill (ns)               2.136                2.173                2.119
Skew over all sinks, with fill (ns)                 0.299                0.260                0.351
Port registers from the mean, slow, with fill (ps)  96                   57                   99
Port registers from the mean, typ, with fill (ps)   64                   44                   83
Port registers from the mean, fast, with fill (ps)  77                   44                   66
Wire length (m)                                     4.557                4.502                4.598
Vias                                                464,528              464,001              469,856
Spare islands                                       none                 62                   61
Spare cell area (um2)                               none                 12,712               12,507
Spare reach, largest over the kinds (um)            none                 217.3                217.3
Frozen check: cells added                           0                    0                    0
Frozen check: cells removed                         0                    0                    0
Frozen check: cells resized                         0                    0                    0
Frozen check: cells moved                           0                    0                    0
Frozen check: nets rerouted                         1                    5                    1
Final netlist: buffers                              8,798                7,874                8,860
Final netlist: inverters                            7,247                8,112                7,770
Final netlist: delay cells                          209                  269                  246
Final netlist: clock gates                          839                  839                  839
Final netlist: flip-flops                           8,614                8,676                8,681
Final netlist: antenna diodes                       2                    1                    1
==================================================  ===================  ===================  ===================

BIST takes 5,125 cycles in releases 1.2 and 1.4.1 and 10,245 in release 1.6. Against release 1.2 at the same clock
and outline, release 1.6 gives up 0.63 ns of setup at the slow corner to the larger read and draws 2.3 mW more, of
which the SRAMs are the larger part. Against release 1.4.1, it runs at 8.70 ns in place of 8.00 and draws 3.4 mW
less at the lower clock. The port registers lie within 99 ps of the mean at the slow corner with the fill, 1 ps
inside the limit, at ``u_ul_link.in_data_q[15]``, which the port clock step left 49 ps late on its own extraction.
A trial with a larger reach (300 um) and twice the tries for that step left the up-link registers later, so the
setting was kept.

Not done
--------

The release run of release 1.6 with all eight releases from a clean checkout. The sign-off extraction's fill
(``signoff/pending``) was not tried again on release 1.6. The column of three copies was not timed, and floating
fill was not extracted. The port register margin of 1 ps at the slow corner was not improved. CI still takes
release 1.5 through global placement. Release 1.6's floorplan, feed point and island checks were run by hand on its
global placement, and its cases and both benches by ``make large_cases_check`` and ``make large_bench``, but none of
them is in CI yet. Its equivalence and early constraints were checked only by the sign-off run.
