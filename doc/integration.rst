=============================
Alchiba-FDE integration notes
=============================

The chip places three copies of Alchiba-FDE in a column, each working on one horizontal band of the scaler's
960x540 pyramid stream. The copies abut north to south pin to pin, with no logic between them, so the down-link,
the up-link, the reset chain and the scan chains pass from copy to copy through the seams. These notes give what
the chip must provide around the column. The pins and their timing are in the Alchiba-FDE interface document, and
the floorplan and budgets in the Alchiba-FDE specification.

Several releases can be placed. Release 1.5 (below) is the one to integrate in a chip that is floorplanned afresh, and
release 1.4.1 the one for a chip already floorplanned around it; both went through the release run of all seven
releases (run 30). Release 1.2 runs at 115 MHz (8.70 ns). It is release 1.0 with clock gating, laid out again and
filled, and nothing changes at its pins: the outline, the pins and their layers, the budgets, the power pins and the
grid are those of releases 1.0 and 1.1, and so are the function and the cycle timing at every port. It draws 62.3 mW
on the frame workload at the typical corner, against 78.4 mW for releases 1.0 and 1.1.

Release 1.3 is the 125 MHz grade (8.00 ns) of release 1.2: the same RTL, clock gates, outline, pins, macro places,
power grid and cycle timing, laid out again at 8.00 ns in its own build and filled in the same way. It draws
66.7 mW on the frame workload at the typical corner and at 125 MHz (run 21). Release 1.3 needs the whole chip
around the column at 125 MHz: the scaler's down-link sender, the chip's up-link receiver, the reset and the test
pins must close against the same port budgets, which are absolute times (section Port budgets), in a period
0.70 ns shorter. A chip at 115 MHz places release 1.3 with the constraints at 8.70 ns that it hands off as well
(section Hand-off views), or places release 1.2. The clock insertion delay and mean arrival differ from release to
release (section Clock), so the chip's clock balance must take the figures of the release that it places.

Release 1.4 is release 1.3 laid out again with islands of spare cells, and release 1.4.1 is release 1.4 with one logic
fix made in the metal and via layers alone: the track table's search for its oldest entry now runs only when all 16
entries are valid (Alchiba-FDE specification, sections Release 1.4: spare cells and Release 1.4.1: a metal-only ECO).
Both keep release 1.3's clock of 8.00 ns, outline, pins, budgets, power grid and cycle timing, so what these notes say
of release 1.3 holds for them too. Against release 1.4, release 1.4.1 changes no port, no pin and no arc of the timing
models. The frozen check of its sign-off holds the ports, the pins, their order and the outline to the filled release
1.4 layout, and the ECO changes only nets inside the block. Its base layers are those of release 1.4, so a chip that
carries release 1.4 moves to release 1.4.1 with new metal and via masks alone.

Release 1.5 is release 1.4.1 in a shorter outline (Alchiba-FDE specification, section Release 1.5: the compact
derivative). It has the same function, RTL, clock of 8.00 ns, ports, timing arcs and budgets, and its north and
south pins keep the x offsets, layers and order of release 1.4.1, so copies abut as before. The die is 347.76 um
shorter (1,903.20 x 1,614.06 um), so the column of three copies is 1,043.28 um shorter, and with the die the notch,
the west pins, the clock's mean arrival and the IR-drop feed points move. Release 1.5 is therefore not a drop-in
replacement for release 1.4.1: a chip that is already floorplanned around release 1.4.1 keeps it, and a chip that
is floorplanned afresh, or wants the column shorter, places release 1.5 with its own abstract, views and feed
points.

Release 1.6 is the large-model derivative of release 1.4.1 (Alchiba-FDE specification, section Release 1.6: the
large-model derivative). Its node store holds 2,048 words, up to 112 trees, for a stronger cascade, and a model of
release 1.5 gives the same records in the same cycles. The larger node store read sets its clock at 115 MHz
(8.70 ns), the grade of releases 1.0 to 1.2. Release 1.6 keeps the outline, the pins in position, layer and order,
the power grid and the IR-drop feed points of releases 1.0 to 1.4.1, so it is footprint compatible with them and a
chip floorplanned around one of them at 115 MHz can place release 1.6 in the same place. It is not footprint
compatible with release 1.5. Two things change for the chip. Model writes to the upper half of the node store set
header bit 12 (Alchiba-FDE interface document, section Down-link beats), and BIST takes 10,245 cycles, about twice
as long as before (section BIST). Release 1.6 is commit c381890, released by run 33.


The column
==========

All three copies are placed in the same orientation (R0) at the same x, one die height apart. The die is 1,903.20 x
1,961.82 um, fixed at RTL freeze, and 1,903.20 x 1,614.06 um in release 1.5, whose column is then 4,842.18 um tall
against 5,885.46 um. The south edge of one copy is then the north edge of the next, and each north pin
meets its partner on the same layer at the same x offset. The pin table (Alchiba-FDE pin table) gives every pin
with its side, offset along that side and layer, as the final layout places it.

=========== ============ ==============================================================================
Copy        ``copy_id``  Neighbours
=========== ============ ==============================================================================
top         0            north pins to the scaler's down-link sender and the chip's up-link receiver
middle      1            abutted above and below
bottom      2            south pins tied off as below
=========== ============ ==============================================================================

The ``copy_id`` pins are tie pins on the west edge. Any three distinct values from 0 to 2 work, because a copy
claims the packets that carry its own ID and tags its records with it. The value 3 must not be used, because
destination 3 is the broadcast and source 3 does not exist. We number the copies from the top, as in the
table.

The scaler sends each copy the tiles of its band as tile writes with the copy's ID as destination, followed by a
start command with the frame number, the tile origin and the pyramid level. The model is usually sent once as a
broadcast. A copy takes writes and start commands only while it is idle, between its tile-done record and its
next start, so the scaler should wait for a copy's tile-done record before it sends that copy's next tile. A
packet sent to a busy copy is dropped and reported in an error record.

Top copy
--------

The scaler's down-link sender and the chip's up-link receiver follow the credit protocol of the interface
document, section Links. The receiver needs at least 8 entries, returns exactly 8 initial credits and then one
credit per freed entry, at most one per cycle. It should accept a word every cycle in steady state, because a
missing credit at the top holds the passed words of all three copies.

Both must be reset with the top copy, from the same ``rst_n``, and must behave at reset like a copy:

1. They capture ``rst_n`` in a register and stay in reset for 7 more cycles after the captured value returns to 1.
   With the same capture and counter their reset ends at the same edge R as the top copy's.
2. The sender's credit counter is 0 at edge R and counts credits sampled from edge R+1 on. It must not keep any
   credit from before the reset.
3. The receiver drives no credit while in reset and returns its 8 initial credits in the cycles after edges R+3
   to R+10, four cycles after its reset ends. This differs from a copy's own up-link receiver, which waits for
   the copy below and returns its credits after edges R+14 to R+21. The chip's receiver has the top copy as its
   sender, and the two share one reset.

A receiver that comes out of a short reset without this wait returns its credits while the top copy is still in
reset. The copy ignores them, its up-link counter stays at 0, its local and passed words pile up, and the whole
column hangs (case S1 of the Alchiba-FDE design review). A sender that keeps credits from before the reset can
overrun the top copy's buffer.

Bottom copy
-----------

================== ========= ============================================================
Pin                Tie       Reason
================== ========= ============================================================
``dl_out_credit``  high      the counter saturates at 8, so the forwarded stream drains
``ul_in_valid``    low       no copy below
``ul_in_data``     low       no copy below
================== ========= ============================================================

The bottom copy's ``dl_out_*``, ``ul_in_credit`` and ``rst_n_out`` stay unconnected. Its ``scan_out`` is the
column's scan output.

Up-link records
---------------

Every up-link word carries its source copy in bits 31 to 30 and its index in the record in bits 29 to 27. Words
of different copies may interleave, but each copy's words stay in order and its records do not interleave. The
chip therefore keeps one eight-word buffer per source copy, puts each word at its index and takes the record
when index 7 arrives. The kind in bits 26 to 24 of word 0 tells face (1), tile-done (2) and error (3) records
apart. A reset of the column loses partial records, so the receiver clears its buffers with its own reset.


Test
====

Scan
----

Because ``scan_in`` and ``scan_out`` abut, the eight chains of the three copies join into eight chains of the
column. The chip drives ``scan_in`` of the top copy and observes ``scan_out`` of the bottom copy. Each copy's
``clk`` and ``scan_en`` are on its west edge and must be driven for all three. The shift mode runs at 40 ns, and
``scan_en`` holds the internal reset inactive during shift.

Every chain of a copy starts at its ``scan_in`` pin and ends on a register that the block resets (a credit count or
buffer pointer of a link, next to the ``scan_out`` pins), so a copy's ``scan_out`` is known once reset has run and
before any shift. It is 0 on most chains, but ``credits_owed`` resets to 8, so a chain that ends on its bit 3 reads 1.
In release 1.0 (runs 10 and 11) the chains hold 1,076 to 1,077 flops, so a chain of the column is 3,231 flops long at
most. In releases 1.4 and 1.4.1 every chain starts and ends on a register that no clock gate clocks. The spare flops
stay outside the chains, which hold 1,076 or 1,077 flops as before.

The test program times ``scan_en`` against the shift clock, so the chip needs the scan enable's arrival at the scan
flops. From the ``scan_en`` pin of a copy to its scan enable pins, in shift mode and with our own extraction of the
final layout (``make scan_enable_trace``, run 31), the delays are:

=======  ==================  ==================
Release  Slow corner (ns)    Fast corner (ns)
=======  ==================  ==================
1.4.1    0.216 to 6.749      0.087 to 2.820
1.5      0.325 to 10.702     0.141 to 4.422
1.6      0.593 to 7.064      0.252 to 2.920
=======  ==================  ==================

``scan_en`` must therefore settle at least this long before the first shift edge after it changes, on top of the
chip's own delay to the pin. The shift mode's 40 ns period leaves room for it in every release.

BIST
----

Each copy has its own ``bist_en``, ``bist_done`` and ``bist_fail`` on its west edge, so the copies can be tested
together or one at a time. The chip raises ``bist_en`` and holds it. A busy copy finishes its tile first. The chip
waits for ``bist_done``, which rises 5,125 cycles after BIST takes effect (10,245 cycles, 89.1 us at 8.70 ns, in
release 1.6), reads the eight ``bist_fail`` bits and
lowers ``bist_en``. The copy takes packets again three cycles after it has sampled ``bist_en`` low. The links keep
passing traffic during BIST, but packets for a copy in BIST are dropped and reported. BIST destroys the contents of
every SRAM and invalidates the track table, so the model and the next tile must be sent again before the next start.


Physical rules
==============

Clock
-----

``clk`` enters at the middle of the west edge of each copy. The insertion delay from that pin to the block's
registers and SRAM clock pins is at most 2.7 ns at the slow corner, with a skew of at most 0.6 ns. The routed block
has these figures, timed with the board's driving cell on ``clk``: release 1.0 with the sign-off run's extraction
(runs 10, 11 and 13), releases 1.1, 1.2, 1.3, 1.5 and 1.6 with our own extraction, in which the fill is grounded (runs
13, 16, 21, 29 and 32):

========= ======= ================= =========================== =====================
Corner    Release Insertion delay   Mean arrival at registers   Skew over all sinks
========= ======= ================= =========================== =====================
slow      1.0     1.827 ns          1.617 ns                    0.238 ns
typical   1.0     1.173 ns          1.007 ns                    0.185 ns
fast      1.0     0.817 ns          0.666 ns                    0.165 ns
slow      1.1     1.956 ns          1.740 ns                    0.231 ns
typical   1.1     1.280 ns          1.081 ns                    0.212 ns
fast      1.1     0.885 ns          0.707 ns                    0.189 ns
slow      1.2     2.136 ns          1.905 ns                    0.299 ns
typical   1.2     1.358 ns          1.188 ns                    0.217 ns
fast      1.2     0.935 ns          0.784 ns                    0.186 ns
slow      1.3     2.062 ns          1.849 ns                    0.272 ns
typical   1.3     1.316 ns          1.159 ns                    0.187 ns
fast      1.3     0.890 ns          0.771 ns                    0.142 ns
slow      1.5     2.194 ns          1.924 ns                    0.365 ns
typical   1.5     1.392 ns          1.191 ns                    0.271 ns
fast      1.5     0.960 ns          0.776 ns                    0.235 ns
slow      1.6     2.118 ns          1.887 ns                    0.361 ns
typical   1.6     1.324 ns          1.185 ns                    0.208 ns
fast      1.6     0.916 ns          0.791 ns                    0.164 ns
========= ======= ================= =========================== =====================

Release 1.4's tree also clocks the 62 spare flops, from ungated leaves. With the fill grounded its insertion delay is
2.173 ns and its skew 0.260 ns at the slow corner, and its port registers lie within 57 ps of the mean arrival at
the slow corner and within 44 ps at the typical and fast corners. Release 1.4.1 keeps release 1.4's clock tree,
which its frozen check holds.

The fill adds up to 129 ps to the insertion delay. Grounded fill bounds it from above, so the chip should budget
the figures of the filled release that it places. In release 1.2 three quarters of the registers sit behind clock
gates, whose branches the tree balances against the free-running ones. Its port registers lie within 96 ps of the
mean arrival at the slow corner, 64 ps at the typical and 77 ps at the fast corner (run 16). In release 1.3 the
tree's own structure brings them within 80 ps at the slow corner, 71 ps at the typical and 62 ps at the fast one
(run 21; run 18 tells how): delay stages on the early leaves of the link registers, and the one late register, a
scan chain's head behind a clock gate, on a twin gate. In release 1.6 the up-link input registers sit at their
south pins, one tree level deeper than their neighbours, and the tree stage sizes the buffers above them. Its port
registers lie within 52 ps of the mean at the slow corner, 54 ps at the typical and 59 ps at the fast corner (run
32).

The chip must match its clock arrival at the scaler's link registers and at the chip's up-link receiver to the
mean arrival, because the port budgets count from it (next section). The three copies have the same layout, so
their insertion delays are equal when their ``clk`` pins are driven at the same time. Any skew between the copies'
``clk`` pins comes out of the 0.1 ns hold margin that each copy keeps on its outputs, so the chip must keep it
small and check the column in its own flat timing.

Port budgets
------------

The budgets of every pin are in the Alchiba-FDE interface document, section Ports. They are external delays counted
from the mean clock arrival at the registers, with a ``sg13g2_buf_4`` driving every input and 20 fF on every output, a
setup uncertainty of 0.26 ns, a hold uncertainty of 0.05 ns and 5% on-chip variation. Every pin but ``clk`` meets a
``sg13g2_buf_4`` of the block right behind it, so the load that the chip sees on an input is that buffer's input and
the short net to it. The hand-off constraints (below) state the budgets for the chip's own timing. In the ``func``
mode the chip must hold ``scan_en`` at 0 by case analysis, because the Liberty models keep the scan arcs.

The budgets are the same absolute times in both speed grades: 3.5 ns of external delay for the down-link, reset,
tie and test pins, 3.1 ns for the up-link, and the same minimums. At 8.00 ns they leave the chip's side of each
link 0.70 ns less than at 8.70 ns, so release 1.3 is only placed where the scaler's link ends and the chip's
up-link receiver close at 125 MHz with these budgets (Alchiba-FDE specification, section Release 1.3: 125 MHz speed
grade).

Power
-----

The block's supply pins are TopMetal1 straps that run north to south over the whole die at one pitch, so the
straps of abutted copies join at the seams. Over the notch they stop at its north and south edges. The block's
grid uses TopMetal1 over the whole die and Metal5 over the SRAMs only.

The chip feeds the block from TopMetal2. We assume chip TopMetal2 straps running east to west, with a strap of
each rail every 200 um, VDD at y = 100 + 200k um and VSS at y = 200 + 200k um in each copy's die coordinates
(k = 0 to 8), connected to every TopMetal1 strap of the same net that they cross. These crossings are the feed
points of the block's static IR-drop run.

Release 1.5 keeps the rule on its own outline: the straps at y = 100 + 200k um and 200 + 200k um with k = 0 to 7,
below its die top at 1,614.06 um, on every TopMetal1 strap of the net that passes there. Its notch spans y = 567.03 to
1,047.03 um, so the straps east of x = 1,503.20 um take no VDD point at 700 and 900 um and no VSS point at 600, 800
and 1,000 um. That gives 190 VDD and 185 VSS points, which ``signoff/fde-compact.design.toml`` lists (written by
``make feed_points`` from the layout's straps, and held to them by the own check ``feed_points_check``). A chip whose
straps cross elsewhere needs a new IR run of the block with its own points.

Static drop is at most 3% per rail over the two levels. The block takes 2% from the feed points to its cells and
macros, and the chip has 1% from its supply to the feed points. With the assumed feed points the sign-off run of
release 1.0 (run 11) measured a static drop of 0.152% on VDD and 0.110% on VSS at 78.4 mW on the frame workload at
the typical corner. The sign-off run of release 1.1 gives the same figures, because its extraction leaves the fill
out. Release 1.2 draws 62.3 mW on the same workload and corner (run 16), and its static drop is
0.099% on VDD and 0.056% on VSS. Release 1.3 draws 66.7 mW at 125 MHz (run 21), and its static drop is 0.116% on
VDD and 0.046% on VSS. Release 1.5 draws 67.7 mW at 125 MHz (run 29), and its worst static drop, at the feed points
of its own outline, is 0.124%. The fill adds at most 11.8% to the wire capacitance, so it adds at most 2.4 mW of switching power and raises
the drop by at most 3% of itself (run 12). A chip grid with fewer crossings than assumed needs a new IR run of the
block with the chip's own feed points.

Outline, keep-outs and layers
-----------------------------

The die is a rectangle with a notch, 400 um deep and 480 um tall, cut from the middle of its east edge. The
notch spans x = 1,503.20 to 1,903.20 um and y = 740.91 to 1,220.91 um, and y = 567.03 to 1,047.03 um in release
1.5. The notch is outside the block: it has no rows,
wires, straps or fill, and the scaler's line buffer can be placed there. No pin faces the notch or the east edge. The
abstract LEF describes the notched outline.

Along the north and south edges the block keeps its metal 1 um away from the edge, pins and supply straps aside,
so the metal of two abutted copies stays at legal spacing across the seam.

================ ==============================================================
Layers           Use
================ ==============================================================
Metal1           standard-cell rails and cell pins
Metal2 to Metal5 signals of the block
Metal5           block power grid over the SRAMs (east to west)
TopMetal1        block power grid and supply pins (north to south)
TopMetal2        chip only, and the only layer the chip may use over the block
================ ==============================================================

Metal fill and density
----------------------

Releases 1.1 to 1.4.1 carry their own fill, so the chip places the block as a hard macro and fills only around it. The
fill was added to the routed layouts of releases 1.0, 1.2, 1.3, 1.4 and 1.4.1 by the same ECO (``eco/fill.mk``), which
changes nothing else. It covers the whole die but the notch:

================ ============================================================ ===============================
Layer            Fill                                                         Distance kept from the die edge
================ ============================================================ ===============================
Activ, GatPoly   tiles of 1 to 3.4 um, only where no cell or SRAM is placed,  1.1 um
                 1.1 um from every cell outline
Metal1 to Metal5 tiles of 1 to 3 um, 0.42 um from other metal, 1 um from      1 um
                 clock wires, outside the SRAMs on Metal1 to Metal4
TopMetal1        the kit's own fill tool, 5 x 10 um tiles, 3 um from other    3 um
                 TopMetal1
TopMetal2        none                                                         --
================ ============================================================ ===============================

Each edge distance is at least the kit's spacing from that layer's fill to any shape on the layer, so the fill is
legal against whatever an abutted copy or the chip draws at the edge. The seam check (``make seam_drc``) runs the
kit's deck on the seam of two filled copies. The kit's density deck gives these figures, for release 1.0 (run 11)
over the bounding box and for releases 1.1, 1.2 and 1.3 (runs 13, 16 and 21) over the placement boundary that
their GDS carries, which leaves out the notch:

================ ========== ========== ========== ========== ======================
Layer            1.0        1.1        1.2        1.3        Kit rule
================ ========== ========== ========== ========== ======================
Activ            31.3%      35.4%      35.3%      35.3%      35% to 55%
GatPoly          21.8%      23.0%      23.2%      23.3%      at least 15%
Metal1           26.4%      46.4%      46.7%      46.7%      35% to 60%
Metal2           16.6%      38.0%      38.7%      38.8%      35% to 60%
Metal3           19.8%      40.2%      40.3%      40.9%      35% to 60%
Metal4           21.4%      42.4%      42.5%      42.6%      35% to 60%
Metal5           10.4%      45.5%      45.2%      45.6%      35% to 60%
TopMetal1        9.0%       34.2%      34.2%      34.2%      25% to 70%
TopMetal2        0.0%       0.0%       0.0%       0.0%       25% to 70%
================ ========== ========== ========== ========== ======================

The 800 um windows of the kit's local rules are met too. TopMetal2 is the
chip's: its fill and straps over the block must bring it to the kit's 25%. Across the seam between two copies
the block's fill keeps at least 2 um from the other copy's fill, and the chip needs nothing more there. Around the
notch the chip's fill must keep the kit's spacing to the block's edge shapes.

The fill is in the DEF and the database as well as in the GDS, so the extraction of the hand-off parasitics counts
it (next section). Release 1.0 stays buildable: ``make final`` still gives its database and DEF byte for byte,
and ``signoff/fde.toml`` still signs it off.

Hand-off views
==============

``make handoff`` builds the views of release 1.4.1 from its filled layout and our own extraction of it into
``build/fde-metal-eco/handoff``, with the functional constraints of both periods: ``fde_func.sdc`` at 8.00 ns and
``fde_func_115.sdc`` at 8.70 ns, the same budgets in both. ``make handoff_1.4`` and ``make handoff_1.3`` build the
views of releases 1.4 and 1.3 in the same way into ``build/fde-spare/handoff`` and ``build/fde-125/handoff``.
``make handoff_1.2`` builds the views of release 1.2 in the same way into ``build/fde-lowpower/handoff``, with its
constraints at 8.70 ns. ``make handoff_1.1`` builds those of release 1.1 in the same way into
``build/fde/handoff``, and ``make handoff_1.0`` those of release 1.0 from its final layout and the sign-off run's
extraction. The sign-off command's extraction leaves metal fill out (runs 12 and 15), so the parasitics of the
filled releases come from our own extraction, which takes every fill shape as part of the ground net. Grounded fill couples more
than floating fill, so the figures bound the fill's effect from above. None of the views is committed, so each is
built from a checkout.

================== ===================================================================================
File               Contents
================== ===================================================================================
fde.gds            the filled layout, with the kit's SRAM and cell layouts
fde.lef            abstract: the notched outline as a polygon, every pin with its layer and shape,
                   obstructions on Metal1 to TopMetal1 over the die but the notch, TopMetal2 free
fde_slow.lib,      Liberty models at the three corners, each written in a session with only its corner
fde_typ.lib,       loaded, from constraints without a driving cell, with the setup, hold and
fde_fast.lib       clock-to-output of every pin of the routed block
fde.v              the netlist for timing and simulation, without the cells that have no signal pin
                   (the fill cells)
fde_physical.v     every cell, fill cells included, for LVS
fde_slow.spef, ... the extraction at each corner, with the fill in releases 1.1 and later
fde_func.sdc,      the block's constraints for each mode, as the chip needs them to time the block flat;
fde_shift.sdc      from release 1.3 on ``fde_func.sdc`` is at 8.00 ns
fde_func_115.sdc   releases 1.3 to 1.4.1 only: the functional constraints at 8.70 ns, for a chip at 115 MHz
MANIFEST           the release, the hashes of the DEF, the GDS and every view, the fill by layer, the
                   extraction and the clock figures above
================== ===================================================================================

``make handoff_1.5`` writes the same views of release 1.5 into ``build/fde-compact/handoff``, with its abstract of
the compact outline and the functional constraints at 8.00 and 8.70 ns.

The views check (``make views_check``) holds each Liberty model within 50 ps of the routed block at every pin and
corner, and the abstract to the GDS. The abutment run (``make abutment``) times two copies of the hand-off netlist
joined north to south with no added logic, both modes, at the slow and fast corners, each copy with the hand-off's
parasitics. Results:

========================================== ==================== ==================== ==================== ====================
Check                                      Release 1.0 (run 11) Release 1.1 (run 13) Release 1.2 (run 16) Release 1.3 (run 21)
========================================== ==================== ==================== ==================== ====================
Liberty models against the block           within 5.3 ps        within 5.3 ps        within 32 ps         within 7 ps
Abstract against the GDS                   outline, 238 pins    outline, 238 pins    outline, 238 pins    outline, 238 pins
                                           and layers agree     and layers agree     and layers agree     and layers agree
Two copies, setup across the seam          +4.98 ns (func,      +4.88 ns (func,      +5.21 ns (func,      +4.59 ns (func,
                                           slow)                slow)                slow)                slow, 8.00 ns)
Two copies, hold across the seam           +0.448 ns (fast)     +0.444 ns (fast)     +0.429 ns (fast)     +0.417 ns (fast)
Two copies, worst inside a copy            setup +0.815 ns,     setup +0.588 ns,     setup +0.881 ns,     setup +0.249 ns,
                                           hold +0.082 ns       hold +0.091 ns       hold +0.084 ns       hold +0.095 ns
                                           (fast)               (fast)               (fast)               (fast)
========================================== ==================== ==================== ==================== ====================

In release 1.2 the largest difference between a model and the block is the clock-to-output of ``scan_out[6]``
with the board's driving cell on ``clk``: 3.582 ns in the model against 3.550 ns in the block at the slow corner,
within the 50 ps of the specification. Without the driving cell the two agree within 6 ps. It is the block that
moved, not the model's method: in release 1.2 the root buffer of the clock tree (``clkbuf_0_clk``) was placed at
x = 787 um, so about 785 um of Metal5 wire, with an antenna diode, lies between the ``clk`` pin and the first
cell. With the board's driving cell on ``clk``, that wire adds 0.231 ns to the arc inside the block, and the model,
which carries the wire only as the clock pin's capacitance, adds 0.257 ns. In releases 1.0 and 1.1 the driving
cell added 0.060 ns in both. In release 1.3 the tree's root cell sits 2.9 um from the pin, and the largest
difference is 7 ps (``dl_out_data[24]`` clock-to-output with the driving cell, slow corner).

The abutment run joins each seam net's two halves with no chip wire between them and drives both copies' ``clk``,
``scan_en`` and ``bist_en`` from one point with no skew.

What was not checked
--------------------

- Floating fill. Release 1.1 is timed with its fill grounded, which bounds the fill's coupling from above, and with
  no fill in the sign-off run, which bounds it from below. The column's timing with the chip's own clock skew
  between the copies and the chip's fill around the block was not run.
- The column of three copies as a whole. The abutment run joins two, and the third seam is the same.
- The chip's power grid. The static drop rests on the assumed TopMetal2 crossings above, and dynamic drop was not
  run.
- Antenna rules across the block's edge. The abstract carries no antenna values, so a chip net that enters the
  block is checked only in the chip's own GDS with the kit's antenna deck.
- The two mutants that change only SRAM enables are caught by the monitors inside the design but not by the
  sign-off bench (Alchiba-FDE verification, section Surviving mutants).

