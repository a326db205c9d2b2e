============================
Alchiba-FDE release history
============================

Every release of the block is built from this repository in its own build folder, and ``make signoff`` builds and
signs off all of them from a clean checkout. Each release's layout gives the same DEF and GDS bytes from later
checkouts, so that a chip can take any of them again. The table gives the commit of each release and the run that
released it. The run records are in ``runs/``.

=======  =======  =======================  ==========================  =====================================================
Release  Commit   Build folder             Release run                 Content
=======  =======  =======================  ==========================  =====================================================
1.0      95706ff  ``build/fde``            runs 10 and 11              the frozen RTL at 115 MHz (8.70 ns), 53% at the start
1.1      1c72ef7  ``build/fde``            run 13                      release 1.0 with metal and front-end fill, as an ECO
1.2      176478a  ``build/fde-lowpower``   run 16                      clock gating, 62.3 mW against 78.4 mW
1.3      5936c32  ``build/fde-125``        run 21                      the 125 MHz grade (8.00 ns) of release 1.2
1.4      8d6dfcc  ``build/fde-spare``      run 26                      release 1.3 with 62 islands of spare cells
1.4.1    8d6dfcc  ``build/fde-metal-eco``  run 26                      one logic fix on release 1.4 in metal and vias alone
1.5      a781337  ``build/fde-compact``    run 30                      release 1.4.1 in an outline 347.76 um shorter
1.6      c381890  ``build/fde-large``      run 33                      node store of 2,048 words at 8.70 ns
=======  =======  =======================  ==========================  =====================================================

Releases 1.0 and 1.1
--------------------

Release 1.0 is the frozen RTL laid out at 115 MHz in the outline that the 53% rule gave at RTL freeze (1,903.20 x
1,961.82 um). The sign-off command gave it SIGNOFF PASS (run 11). Release 1.1 adds metal and front-end fill to the
routed release 1.0 database by an ECO (``eco/fill.mk``) that changes nothing else, so that the chip places the
block as a hard macro and fills only around it (run 13). From release 1.1 on, every filled release is SIGNOFF OPEN
on one item: the kit's TopMetal2 density minimum, which the chip must meet over the block, since TopMetal2 is the
chip's. The sign-off extraction leaves the fill out, so the filled releases are also timed by our own extraction,
which grounds every fill shape and bounds the fill's effect from above.

Release 1.2
-----------

Release 1.2 is release 1.0 with clock gating at the same clock, outline, pins, macro places, power grid and cycle
timing. Synthesis turns the RTL's load enables into 733 more clock gates, and two patches in ``eco/lowpower`` give
an enable to two idle register groups. Power on the frame workload fell from 78.4 to 62.3 mW at the typical corner
(runs 14 to 16).

Release 1.3
-----------

Release 1.3 is the 125 MHz grade (8.00 ns) of release 1.2, laid out afresh with the same RTL, outline, pins and
budgets. It draws 66.7 mW at 125 MHz. The hand-off carries the functional constraints at 8.00 and 8.70 ns (runs 17
to 21).

Releases 1.4 and 1.4.1
----------------------

Release 1.4 is release 1.3 laid out again with 62 islands of spare cells, placed and fixed at the floorplan
(``flow/spares.tcl``). Each island holds two NAND2, two NOR2, two inverters, AND2, OR2, A21OI, O21AI, MUX2, XOR2, a
buffer and a scan flop, tied off by its own two tie cells. Every logic cell lies within 217 um (x plus y) of a spare
of each kind, and the islands are 1.9% of the cells. Its scan chains start and end on ungated registers (runs 23
and 24).

Release 1.4.1 makes one logic change on the routed release 1.4 database with metal and vias alone
(``flow/metal_eco.tcl``, patch ``eco/metal_eco/track_table.patch``): the track table's oldest-entry search runs only
when all 16 entries are valid, so the gate's enable is known in every cycle. The stage finds its nets by query,
takes the nearest island's AND gate and routes four nets again, and the frozen check gives no cell added, removed,
resized or moved (run 25). ``make metal_eco_bench`` runs a reset and a BIST request in the middle of a search on
both RTLs. Run 26 built and signed off releases 1.0 to 1.4.1 from a clean checkout of 8d6dfcc in 191 minutes:
SIGNOFF PASS for release 1.0, SIGNOFF OPEN on the TopMetal2 density minimum alone for releases 1.1 to 1.4.1, and
every own check and self-test passed. Its shift hold at the fast corner was +0.018 ns, the figure that release 1.5
set out to raise. The sign-off's logic cell count of release 1.4.1 is 91 below release 1.4's because it counts the
reference netlist, a fresh synthesis of the patched RTL, not the layout (run 27).

Release 1.5
-----------

Release 1.5 is release 1.4.1 in an outline of the same width whose height comes from the derivative's 65% rule
(Alchiba-FDE specification, section Release 1.5: the compact derivative): 425 rows, a die of 1,903.20 x 1,614.06 um
and 3,071,879 um2, 17.7% less than release 1.4.1. The north and south pins keep their x offsets, layers and order,
so a column of three copies gets 1,043.28 um shorter. It is not a drop-in replacement for release 1.4.1, because
the abstract's height, the west pins and the feed points move (integration notes). Run 28 chose its placement, and
run 29 signed it off: SIGNOFF OPEN on the TopMetal2 minimum alone, every own check passed, setup +0.397 ns and hold
in both modes +0.068 ns at the fast corner. It took the fill's window and width rules to get there, which made
Metal2 and Metal3 of release 1.5 filled densely. Run 30 built and signed off all seven releases from a clean
checkout of a781337 in 218 minutes, in two lanes: SIGNOFF PASS for release 1.0, SIGNOFF OPEN on the TopMetal2
density minimum alone for releases 1.1 to 1.5, and every own check and self-test passed. Every layout came out byte
for byte as before, release 1.5's as in runs 28 and 29 (final DEF 2df5573a..., filled DEF ed3046b5..., filled GDS
73d3ee70...), and the table of release 1.4.1 against 1.5, now with both columns from that one run, equals run 29's.
The layout files of release 1.5 are those of commit 8ad2209; the commits after it up to a781337 change documents,
run records, the pending list and the table's script, not the layout.

Release 1.6
-----------

Release 1.6 is the large-model derivative of release 1.4.1 (Alchiba-FDE specification, section Release 1.6: the
large-model derivative). Its node store is two 1024x64 macros, 2,048 words and up to 112 trees, and every model
that release 1.5 accepts gives the same records in the same cycles. The larger read sets its clock at 8.70 ns, and
it keeps the outline, pins, power grid and feed points of releases 1.0 to 1.4.1, so a chip floorplanned around
one of them at 115 MHz can take it. Run 31 laid it out and signed it off, and run 32 fixed its port registers' clock branch at the
tree stage (within 52, 54 and 59 ps of the mean with the fill, against 99, 83 and 66 ps) and signed it off again:
SIGNOFF OPEN on the TopMetal2 minimum alone, every own check passed, setup +0.422 ns, hold +0.112 ns in both modes at
the fast corner and 64.7 mW on the workload. Run 33, ``make signoff`` from a clean checkout of c381890 with all
eight releases in 249 minutes, released it: the same verdicts for every release, every own check passed, every
earlier layout byte for byte and release 1.6's equal to run 32's (final DEF 12b5a78d..., filled DEF 921c9f38...,
filled GDS 8dc68816...). The layout files of release 1.6 are those of commit 0497ed3.
