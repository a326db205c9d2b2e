13: clean rebuild and release 1.1
=================================

Run 13 is ``make signoff`` from a fresh clone of commit 1c72ef7, with an empty build folder and an empty HOME, on
eight cores. It rebuilt release 1.0 (synthesis, the layout to GDS with its ECO stage), ran the whole sign-off
command on it with ``signoff/fde.toml``, every own check's self-test, the own checks on the sign-off extraction and
the density deck. It then built the fill of release 1.1 (``make filled``), extracted it, and ran the whole
sign-off command on the filled layout with ``signoff/fde-filled.toml``, followed by the own checks of release 1.1
on our own extraction with the fill, the strict density deck and the seam check. It is the release run of release
1.1, and it recorded both configurations in ``runs/signoff.csv``.

Release 1.0 came out as in runs 10 and 11: the same final DEF (sha256 751bb363...) and SIGNOFF PASS. The filled
layout is the same file as the one built in the working tree before the run: DEF sha256 ff302ad9..., and GDS
sha256 9c9300e2... in both builds, because the filled GDS is written without time stamps::

    SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks' self-tests: all of 15 passed
    own checks: all of 10 passed

    PASS  frozen       16 of 16 items passed, 374 s
    PASS  routing      6 of 6 items passed, 596 s
    PASS  ir           2 of 2 items passed, 622 s
    PASS  lvs          11 of 11 items passed, 824 s
    OPEN  drc          3 of 4 items passed, 1914 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (951.60, 980.91) in fde [open: ...]
    SIGNOFF OPEN fde-filled (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.1: fill_only 0 misses, own_checks all of 10 passed, density 0 misses, seam_drc 0 misses
    signoff: the sign-off run and every own check passed

The filled variant is OPEN on one item, the TopMetal2 density minimum, which ``signoff/pending`` holds because the
specification leaves TopMetal2 to the chip. Every other check passed, the kit's density rules on the other layers
included. [frozen] kept ports, netlist, logic, placement, clock tree, base layers, pins, pin order, outline, every
via layer and TopMetal2: no cell was added, removed, resized or moved. Its figure ``nets_rerouted`` reads 1, while
``fill_only`` found all 1,372,590 lines of the DEF outside the FILLS section equal to release 1.0's, so no signal or
clock net changed.

Release 1.0 against release 1.1
-------------------------------

The sign-off command's extraction leaves the fill out (run 12), so its figures for release 1.1 equal release 1.0's.
The own checks time release 1.1 with the fill grounded, which bounds its effect from above.

================================== ================== ================== ======================================
Figure                             1.0, sign-off      1.1, sign-off      1.1, own checks with the fill
================================== ================== ================== ======================================
Setup, func, slow                  +0.818 ns          +0.818 ns          +0.588 ns (a clock gate's enable)
SRAM read into capture, slow       +0.818 ns          +0.818 ns          +0.781 ns
Setup, shift, slow                 +21.06 ns          +21.06 ns          +20.36 ns
Hold, fast, func / shift           +0.082 / 0.082 ns  +0.082 / 0.082 ns  +0.100 / 0.091 ns
Hold, slow                         +0.323 ns          +0.323 ns          +0.293 ns
Input hold, fast                   +0.111 ns (own)    --                 +0.100 ns
Port registers, slow / typ / fast  88 / 66 / 61 ps    88 / 66 / 61 ps    85 / 86 / 79 ps (rule 100 ps)
Insertion delay, slow / typ / fast 1.827 / 1.173 /    1.827 / 1.173 /    1.956 / 1.280 / 0.885 ns
                                   0.817 ns           0.817 ns
Skew, slow                         0.238 ns           0.238 ns           0.231 ns
Slew, capacitance, fanout          no violation       no violation       no violation
Power                              78.4 mW            78.4 mW            at most 80.8 mW (run 12 estimate)
Static drop, VDD / VSS             0.152 / 0.110%     0.152 / 0.110%     at most 0.157 / 0.113% (estimate)
Liberty models against the block   within 5.3 ps      --                 within 5.3 ps
Seam, two copies, hold fast        +0.448 ns          --                 +0.444 ns
Seam, two copies, setup slow       +4.98 ns           --                 +4.88 ns
Density, lowest layer against its  Metal5 10.4%,      --                 Activ 35.4% (35%); TopMetal2 0% is
minimum                            35%                                   the chip's
================================== ================== ================== ======================================

The first-row difference is the clock gate ``u_window_seq.u_head_gate``: its enable is launched by a register
whose clock runs through branches that the fill slows, while the gate's own clock pin sits higher in the tree.
The two thin places of release 1.0 held. The port registers keep 14 ps to their rule at the typical corner (86 ps),
against 12 ps at the slow corner before, and the worst hold, ``scan_en`` into a down-link register in shift mode,
gained 9 ps.

Wall time
---------

========================================================== ==========
Step                                                       Seconds
========================================================== ==========
Release 1.0: layout to GDS                                 78
Release 1.0: sign-off command                              1,797
Release 1.0: self-tests, own checks, density deck          about 650
Release 1.1: fill, database, GDS and extraction            about 200
Release 1.1: sign-off command                              about 1,920
Release 1.1: own checks, strict density deck, seam check   924
Whole ``make signoff``                                     5,569 (93 minutes)
========================================================== ==========

What was not run
----------------

No extraction here models floating fill, so release 1.1 is bounded by the two extractions above. The power and
static drop of the sign-off run do not see the fill, and the figures with fill are the estimate of run 12. The
``--release`` form of the sign-off command was not run on release 1.1. The layout picture is ``runs/13_layout.png``
(Metal2, its fill and the TopMetal1 straps over the whole die) and ``runs/13_fill_detail.png`` (Metal2 and its
fill over 200 um at the north edge of the SRAM at x = 1,106 um, y = 276 to 467 um).
