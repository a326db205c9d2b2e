12: fill of the release 1.0 layout
==================================

Release 1.0 shipped without fill, and every metal lay under the kit's density minimum. Run 12 adds the fill as
an ECO on the routed release 1.0 database (``eco/fill.mk``) and decides how it is drawn from trials on that
database. Each trial starts from ``build/fde/final`` and changes nothing but fill. The trials were run by hand
with the scripts of ``eco/``. The committed ``eco/`` is trial F, except that trial F's front-end fill lost its
130 GatPoly shapes (183 um2) to a script fault that the committed version mends.

The kit's fill tool
-------------------

We first ran the kit's own fill script (``filler.py`` with its three fill macros) on the release GDS. It fills
inside a seal ring, so a ring around the die stood in for one, and no-fill marks kept TopMetal2 empty and a band
along the die edge clear. In batch mode the script takes its default spacings. It added, as a share of the
notched outline:

================ ================= ================================= ==========
Layer            Added             Result against the kit's minimum   Time
================ ================= ================================= ==========
Activ            1.3%              34.2%, under 35%                   15 min, 22 GB
Metal1 to Metal5 1.5% to 12.5%     23% to 29%, under 35%              3.5 min
TopMetal1        24.7%             34%, over 25%                      11 s
================ ================= ================================= ==========

Its GatPoly fill also lay over cells, where the sign-off decks allow no device layer in a fill. The kit's tool
is therefore kept for TopMetal1 alone. Metal1 to Metal5 and the front-end layers are filled by our own scripts
with the kit's fill rules (width, spacing to fill and to drawn shapes), which the scripts name at the top. The
IHP standard fill cells already carry Activ and GatPoly, so the front-end fill can only go where no cell is
placed, 1.1 um from every cell outline.

Does the sign-off extraction count fill?
----------------------------------------

A probe run of the filled variant (``signoff run signoff/fde-filled.toml`` on trial C) read a database with
915,582 fill boxes (``FILLS 915582`` in its ``layout/final.def``), and its parasitics at all three corners were
equal to those of run 11 byte for byte, apart from the date line::

    slow_1p08V_125C: 0 differing lines
    typ_1p20V_25C: 0 differing lines
    fast_1p32V_m40C: 0 differing lines

The extractor reads only the wires of nets. ``eco/fill_extract.tcl`` therefore adds each fill box to the ground
net's special wiring and extracts with the kit's rules and the via resistances that sign-off uses, and
``eco/fill_corners.py`` scales the capacitance by 1.12 and 0.88 for the slow and fast corners, as sign-off does.
Grounded fill couples more than floating fill, so these figures bound the fill's effect from above. Without fill,
this extraction gives 1.0% more wire capacitance than sign-off's (750.1 against 742.7 pF), which costs 20 ps of
setup and 4 ps of hold (column N below). The item stays open as a ``tool:`` row in ``signoff/pending``.

Clearance around signal wires
-----------------------------

The kit lets metal fill come to 0.42 um of any wire. Trials A to C differ in how far the fill keeps from the
clock tree's wires on their own layer. All are timed with the own extraction above and the sign-off constraints.

=============================== ======== ======== ======== ======== ======== ========
Figure                          R        N        A        B        C        F
=============================== ======== ======== ======== ======== ======== ========
Fill                            none     none     0.42 um  2 um     1 um     1 um
                                                  (0.6)    (0.6)    (0.45)   (0.45)
Extraction                      sign-off own      own      own      own      own
Setup, func, slow (ns)          +0.815   +0.795   +0.584   +0.647   +0.591   +0.588
SRAM read into capture, slow    +0.815   +0.814   --       +0.789   +0.782   +0.781
Hold, fast, func / shift (ns)   +0.082   +0.078   +0.095   +0.102   +0.100   +0.100
                                / 0.082  / 0.078  / 0.081  / 0.096  / 0.090  / 0.091
Input hold, fast (ns)           +0.111   +0.110   --       +0.102   +0.100   +0.100
Insertion delay, slow (ns)      1.827    1.835    2.006    1.928    1.952    1.956
Skew, slow (ns)                 0.238    0.238    0.242    0.229    0.229    0.231
Port registers, slow / typ /    88 / 66  85 / 66  87 / 88  85 / 83  84 / 86  85 / 86
fast (ps)                       / 61     / 62     / 81     / 76     / 79     / 79
Metal2 density (own sum)        17.5%    17.5%    35.5%    33.4%    35.5%    38.0%
=============================== ======== ======== ======== ======== ======== ========

The first row gives the clearance around clock wires and, in brackets, the spacing of the smaller fill tiles.
R is run 11. A dash marks a figure that the first version of the timing script did not report.

Fill slows the clock tree more than anything else: with fill at the kit's minimum distance (A) the insertion
delay grew by 180 ps and the port registers at the typical corner spread from 66 to 88 ps of the 100 ps rule.
The worst setup path also moved to a clock gate (``u_window_seq.u_head_gate``), whose clock pin sits high in the
tree while the launching register's clock runs through the slowed branches. Keeping fill 2 um from clock wires
(B) took back 80 ps of the insertion delay but left Metal2 at 33.4%, under the kit's 35%. At 1 um (C) the tree
keeps 55 ps of the 80, and Metal2 passes. The rest of the growth comes from fill on the layers above and below
the clock wires, which a same-layer clearance does not remove.

The link channel and the SRAM read buses get no clearance. The SRAM read path lost 33 ps of its 815 ps, the
input hold at the fast corner 11 ps of its 111 ps, and the output paths kept their margin, so nothing there is
near a bar. The worst hold path (``scan_en`` to a down-link register in shift mode) gained 9 ps, because the fill
slows its data more than its clock.

The probe run of trial C failed three checks. The [frozen] table had listed the filled layers, which may not
change, so it is now given the via layers and TopMetal2 instead. The record check had no row for the variant yet.
The kit's deck found fill too close to other fill and two density windows::

    FAIL  drc          3 of 10 items passed, 2001 s
        fail rule/AFil.b: 5 of 'Min. Activ:filler space = 0.42' at (461.87, 470.88) in fde, ...
        fail rule/M2Fil.b: 94 of 'Min. Metal2:filler space = 0.42' at (1206.79, 176.34) in fde, ...
        fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1503.20, 800.00) in fde, (1503.20, 1200.00) in fde
        fail rule/M3Fil.b: 84 of 'Min. Metal3:filler space = 0.42' at (279.75, 848.79) in fde, ...
        fail rule/M4Fil.b: 11 of 'Min. Metal4:filler space = 0.42' at (1039.78, 1099.95) in fde, ...
        fail rule/M5Fil.b: 14 of 'Min. Metal5:filler space = 0.42' at (1568.57, 685.10) in fde, ...
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (951.60, 980.91) in fde

The close pairs came from tile arrays placed from different origins, which the fill step does not keep apart
on its own. The seam check found the same on Metal2 and Metal4 near the north and south edges. Trial F removes
every pair of fill shapes closer than 0.45 um once the tiles are placed (96 pairs on Metal3, 197 on Metal2).

The M2Fil.h windows lie over the notch. The deck divides their metal by the whole 800 um window, the notch
included, and found 23.3% and 24.6% where the block's own part of the window holds 32.7% and 33.4%. Trial F adds
a 2 x 1 um tile and sets the large squares 0.6 um apart instead of 1.2 on Metal1 to Metal4, which raises Metal2
from 35.5% to 38.0% over the block and brings both windows above 25% of the whole window. Metal5 keeps 1.2 um
between its squares, because it lies open over the SRAMs and must stay under the 75% local maximum.

TM2.c is the one item that stays open: TopMetal2 is the chip's layer, and the block leaves it empty.

What was not run
----------------

Floating fill was not extracted: no extractor here models it. The power and static drop of the sign-off runs
use sign-off's extraction, so they do not see the fill. The fill adds at most 11.8% to the wire capacitance
(14.6% on the clock nets), so it adds at most 2.4 mW to the 16.6 mW of switching power, and the static drop
rises by at most the same 3%.
