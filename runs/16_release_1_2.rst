16: clean rebuild and release 1.2
=================================

Run 16 is ``make signoff`` from a fresh clone of commit 176478a, with an empty build folder and an empty HOME, at
eight threads for every layout step and sign-off run. It rebuilt and signed off every release that the checkout
holds, one after the other: release 1.0 (its layout, the whole sign-off with ``signoff/fde.toml``, the own checks'
self-tests, the own checks on the sign-off extraction and the density deck), release 1.1 (the fill ECO on release
1.0, ``signoff/fde-filled.toml`` and the own checks of release 1.1), and release 1.2 (its own synthesis and layout in
``build/fde-lowpower``, the same fill ECO, ``signoff/fde-lowpower.toml`` and the same own checks on our own
extraction with the fill). It took 131 minutes, so the three sign-off runs ran in turn. It recorded all
three configurations in ``runs/signoff.csv``.

::

    SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks' self-tests: all of 16 passed
    own checks: all of 10 passed
    SIGNOFF OPEN fde-filled (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.1: all of 4 passed
    PASS  power        3 of 3 items passed, 405 s
    PASS  mutants      2 of 2 items passed, 442 s
    PASS  routing      6 of 6 items passed, 448 s
    OPEN  drc          3 of 4 items passed, 1659 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (951.60, 980.91) in fde [open: ...]
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... synth_cells=42148 ... power_mw=62.276 period_ns=8.7 setup_slack_ns=1.0525 hold_slack_ns=0.053292 ...
    SIGNOFF OPEN fde-lowpower (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.2: all of 4 passed
    signoff: the sign-off run and every own check passed

Releases 1.0 and 1.1 came out as in run 13: the same final DEF (sha256 751bb363...), the same filled DEF (ff302ad9...)
and GDS (9c9300e2...), SIGNOFF PASS and SIGNOFF OPEN on the TopMetal2 density minimum alone. Release 1.2 gave the final DEF
7773beeb..., the filled DEF e4f37f02... and the filled GDS 7d05442b..., and its goals held: 62.3 mW against at most
70.5 mW, and exactly 151,657 workload cycles. The mutants check drew the same two survivors as release 1.0 (mutants
7 and 18, Alchiba-FDE verification, section Surviving mutants), and no mutant of an added enable survived in its
sample.

Release 1.0 against release 1.2
-------------------------------

The sign-off figures are without fill for both. Power and drop are the sign-off command's, at the typical corner
with the workload's activity, split the command's own way (its clock network counts the clock gates, its
registers do not).

========================== ============== ==============
Figure                     Release 1.0    Release 1.2
========================== ============== ==============
Setup, func, slow          +0.818 ns      +1.052 ns
Hold, func, slow           +0.323 ns      +0.323 ns
Setup, func, typ           +3.762 ns      +3.926 ns
Hold, func, typ            +0.188 ns      +0.194 ns
Setup, func, fast          +4.183 ns      +4.329 ns
Hold, func, fast           +0.082 ns      +0.083 ns
Setup, shift, slow         +21.058 ns     +18.145 ns
Hold, shift, slow          +0.323 ns      +0.204 ns
Setup, shift, typ          +24.486 ns     +22.897 ns
Hold, shift, typ           +0.188 ns      +0.116 ns
Setup, shift, fast         +26.415 ns     +25.494 ns
Hold, shift, fast          +0.082 ns      +0.053 ns
Power                      78.4 mW        62.3 mW
  clock network            8.9 mW         9.7 mW
  registers                30.2 mW        19.3 mW
  logic                    11.4 mW        8.2 mW
  SRAMs                    28.0 mW        25.1 mW
Cells after synthesis      47,977         42,148
Registers                  8,614          8,614
Placed cells               57,992         52,092
Cell area                  990,280 um2    956,739 um2
Utilization, routed        56.3%          55.4%
Wire length                4,623,317 um   4,557,065 um
Vias                       500,163        464,528
Clock arrival, mean, slow  1.618 ns       1.763 ns
Clock skew, slow           0.226 ns       0.288 ns
Port skew                  0.123 ns       0.161 ns
Clock slew                 120 ps         128 ps
Static IR drop, worst rail 0.152%         0.099%
Static IR drop             1.82 mV        1.18 mV
Timed endpoints            46,276         48,467
Workload cycles            151,657        151,657
Mutants caught             93.3%          93.3%
Line coverage              98.8%          98.8%
Branch coverage            96.8%          96.8%
========================== ============== ==============

Power by class:

=============================================== ================ ================
Class                                           1.0 (regs., mW)  1.2 (regs., mW)
=============================================== ================ ================
Registers behind a clock gate                   3,389, 2.3       6,732, 8.1
Registers with a load enable, free clock        3,519, 17.3      317, 1.6
Registers with neither                          1,706, 10.6      1,565, 9.6
SRAM macros                                     28.0             25.1
Clock buffers                                   8.7              7.9
Clock gates                                     0.2              1.8
Other logic                                     11.4             8.2
Total                                           8,614, 78.4      8,614, 62.3
=============================================== ================ ================

Power by unit, mW (``make power_classes`` on both sign-off runs). "Registers" is the power of the unit's registers,
"Total" adds its SRAMs, gates, clock buffers behind its gates and logic:

========================== ========= ========= ========= ========= ============ ============
Unit                       Registers Registers Total     Total     Gated regs.  Gated regs.
                           1.0       1.2       1.0       1.2       1.0          1.2
========================== ========= ========= ========= ========= ============ ============
u_tile_store               1.79      1.56      24.66     22.31     0 of 280     256
clock tree                 0.00      0.00      8.36      7.11      --           --
top level                  0.00      0.00      7.75      4.84      --           --
u_node_store               0.68      0.22      4.95      4.56      0 of 142     128
u_dl_link                  4.47      3.10      4.61      3.47      0 of 692     546
gen_lane[2].u_tree_lane    3.44      2.62      4.50      3.88      214 of 803   496
gen_lane[0].u_tree_lane    3.43      2.51      4.47      3.74      214 of 803   496
gen_lane[1].u_tree_lane    3.38      2.54      4.40      3.79      214 of 803   496
u_landmark_unit            2.54      1.39      2.68      1.64      788 of 1,281 1,049
u_ul_link                  2.00      1.28      2.08      1.47      0 of 354     278
u_record_out               1.99      0.05      1.99      0.20      0 of 435     426
u_window_seq               1.78      0.79      1.88      1.05      128 of 522   412
u_leaf_store               0.31      0.09      1.58      0.79      0 of 70      64
u_node_file                1.05      1.05      1.16      1.16      all 1,592    1,592
u_pixel_xbar               1.14      1.11      1.14      1.11      0 of 212     8
u_packet_decoder           0.93      0.30      0.93      0.36      0 of 147     135
u_track_table              0.74      0.31      0.78      0.39      239 of 391   331
u_bank_arbiter             0.23      0.22      0.24      0.24      0 of 33      0
u_mbist                    0.23      0.14      0.23      0.14      0 of 47      19
u_reset_ctrl               0.04      0.04      0.04      0.04      0 of 7       0
Total                      30.17     19.32     78.44     62.28     3,389        6,732
========================== ========= ========= ========= ========= ============ ============

With the fill, from the own checks of releases 1.1 and 1.2 (our own extraction, fill grounded):

================================== ======================= =======================
Figure, own checks with the fill   Release 1.1             Release 1.2
================================== ======================= =======================
Setup, func, slow                  +0.588 ns               +0.881 ns
SRAM read into capture, slow       +0.781 ns               +1.006 ns
Setup, shift, slow                 +20.36 ns               +17.18 ns
Hold, fast, func / shift           +0.100 / +0.091 ns      +0.084 / +0.052 ns
Insertion delay and skew, slow     1.956 / 0.231 ns        2.136 / 0.299 ns
Port registers, slow / typ / fast  85 / 86 / 79 ps         96 / 64 / 77 ps
Liberty models against the block   within 5.3 ps           within 32 ps
Seam, two copies, hold fast        +0.444 ns               +0.429 ns
Density, Activ / Metal2            35.4 / 38.0%            35.3 / 38.7%
================================== ======================= =======================

What the [frozen] figure counts
-------------------------------

``signoff/fde-lowpower.toml`` holds the filled layout to the unfilled one, as release 1.1 does, and its figure
``nets_rerouted`` reads 1 while every kept item and every via layer is unchanged. A probe run of the frozen check
alone with Metal1 to TopMetal1 added to the compared layers (``--only frozen -v``, on the filled release 1.2 layout)
shows what that one is::

    fail layer/Metal1: 1 changes: fill (fill new at 1 1)
    fail layer/Metal2: 1 changes: fill (fill new at 1 71.125)
    ...
    fail layer/TopMetal1: 1 changes: fill (fill new at 32.2 13.05)
    pass layer/Via1: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1

The check takes all fill shapes together as one new net named ``fill``, on each filled layer, and counts it as the
one rerouted net. No signal, clock or supply net changed, which the own check ``fill_only`` also shows line by line.
Release 1.1's figure of 1 is the same fill.

What changed after the run
--------------------------

Commit 0fecd48 makes the final GDS depend on the final database in ``eco/fill.mk``. Before it, a make run that
rebuilt the final database drew the fill around the previous GDS's wires, which a first sign-off of release 1.2 in
the working tree showed as 38 shorts between Metal1 fill and new wires. A clean build, as in this run, always makes
the GDS afresh and was not affected. After that commit and a shorter heading of ``flow/port_clocks.tcl``, ``make
final``, ``make filled`` and ``make lowpower`` in the working tree gave the same DEF and GDS bytes as this run for
all three releases.

The layout picture of release 1.2 is ``runs/16_layout.png`` (Metal2, its fill and the TopMetal1 straps over the whole
die), drawn by ``make build/fde-lowpower/filled/fill.png FDE_BUILD=build/fde-lowpower``.

Not run
-------

The ``--release`` form of the sign-off command was not run, because the TopMetal2 row keeps releases 1.1 and 1.2
open. Floating fill was not extracted, and the power and static drop with the fill are not measured (the sign-off
extraction leaves fill out). The column of three copies was not timed as a whole.

