23: spare islands in the 125 MHz block
======================================

Run 23 lays out release 1.4 in ``build/fde-spare``: release 1.3's RTL, floorplan, pins, power grid and constraints
at 8.00 ns, with islands of spare cells placed and fixed at the floorplan (``flow/spares.tcl``, settings in
``flow/spare.tcl``). It took three layouts of about four minutes each at eight threads. The sign-off of the last
one is run 24.

Islands
-------

Each island is one row of 16 instances, 54.24 um long: two NAND2, two NOR2, two INV (inv_2), AND2, OR2, A21OI,
O21AI, MUX2, XOR2, BUF (buf_4), one scan flop and its two ties. The floorplan puts an island at the free row place
nearest to every other point of a 200 um grid, if one lies within 100 um. A grid point then lies within 200 um of
every point along x plus y, but the north, south and link channels are narrow, so their rows fell between the
grid's islands. Islands are therefore added where a row point is still further than a reach from every island.
The figures of the floorplan step:

======================  =======  ===========  ========  =========================
Reach (um)              Islands  On the grid  Added     Farthest row point (um)
======================  =======  ===========  ========  =========================
200                     67       43           24        198.3
210                     62       43           19        208.8
220                     60       43           17        216.6
======================  =======  ===========  ========  =========================

We kept 220 um, the plan's "about 200 um" with the fewest islands. A grid fitted to run along the north and south
channels was tried too. At the pitch that fits between them below 200 um (187.9 um) it took 71 islands, and
above it (208.8 um) 89, so it was dropped.

The first layouts sampled every fifth row and kept 10 um from the core's edges. The spare reach check (``make
spare_reach``) then found nine logic cells at the east edge south of the notch 258 to 267 um from the nearest
NOR2, OR2, O21AI and XOR2, over the bar of 247 um, and two more islands came from sampling every other row to
its ends. The final floorplan has 62 islands, 43 on the grid and 19 added::

    spares: 62 islands, 43 on the grid and 19 added for reach, 992 cells, 12712 um2, farthest row point 217.0 um

The clock tree
--------------

The spare flops hang on the ``clk`` net from the floorplan, so the tree builder makes each a sink of an ungated
leaf. In the first layout it built a different tree from release 1.3's: it reported the tree as deep and kept to
one buffer family (messages CTS-0995 and CTS-0934), with 2,081 cells, 1,772 leaves and 11 levels, and 1.88 to
2.09 ns of latency. The skew over all registers was then already at the port tree step's bound of 0.45 ns, so
that step made no change, and the port registers were 139 ps from the mean at the slow corner with the fill
grounded, over the 100 ps rule. With the spare flops taken off before the tree, the builder chose its usual
cells but 14 levels (2.12 to 2.32 ns), so the spare flops were not the cause alone. Naming release 1.3's cells
(``tree_cells`` in ``flow/spare.tcl``, the tree step's ``-buf_list``) gave 8 levels on that layout and 10 levels
on the final one:

===================================================  =============  =============  =============
Figure (slow corner, fill grounded, own extraction)  Release 1.3    1.4, first     1.4, final
===================================================  =============  =============  =============
Tree cells, levels (tree step)                       1,459, 10      2,081, 11      1,489, 10
Tree latency (tree step, ns)                         1.57 to 1.76   1.88 to 2.09   1.77 to 1.97
Insertion delay (ns)                                 2.062          2.265          2.173
Skew over all sinks (ns)                             0.272          0.345          0.260
Port registers from the mean, slow/typ/fast (ps)     80/71/62       139/88/63      57/44/44
===================================================  =============  =============  =============

Release 1.3's tree figures are from run 21, the others from ``make clock_tree_check`` on the filled layouts.

Scan ends
---------

In release 1.3 the port registers' margin rested on one chain head behind a small clock gate. Chains now start on
the ungated register nearest to their ``scan_in`` pin and end on an ungated register with a reset near their
``scan_out`` pin (``scan_ungated_ends``). The down-link has only seven such registers, so the up-link's
``credits_owed`` and ``stored`` registers joined the candidates. The heads are now ``in_data_q[56]`` of the
down-link, four BIST registers of the SRAM wrappers, two lane registers and ``ns_tag0[7]`` of the landmark unit,
and the tails the credit and slot registers of both links. The worst port register at the
slow corner is ``u_mbist.bist_fail[4]``, an ungated register, at +57 ps.

Checks that meet the spares
---------------------------

A probe run of the sign-off logic group on the placed netlist of the first layout (``--only
structure,equiv,rtl``) passed. Equivalence and the RTL check both counted 8,614 registers, those of the
synthesized netlist, and left the 60 spare flops out, because nothing reads them. The structure check found no
constant output and no unread input. An ``[[allow]]`` entry for the spare cells then failed as matching nothing::

    FAIL  structure    6 of 7 items passed, 16 s
            fail listed: 2 [[allow]] names that match no finding: constant_output spare_*, unread_input spare_*

so ``signoff/fde-spare.toml`` lists none and says why. Our own equivalence run (``make equiv``) proved the placed
netlist equal to the RTL with the spare flops in place.

Final layout
------------

The flow's own timing of the final layout without fill: setup +0.472 ns, hold +0.106 ns, area 2,068,290 um2
(56% of the core) with fill cells left out. The worst setup path runs from a lane's entry register to
``gen_lane[2].u_tree_lane.slot_busy[5]``, as in release 1.3. ``make spare_reach`` on the final DEF:

===========================  ==========
Figure                       Value
===========================  ==========
Islands, instances           62, 992
Spare cell area (um2)        12,711.69
Share of the cells           1.88%
Share of the cell area       1.31%
Utilization added (points)   0.361
Reach, by kind (um)          208.7 (INV) to 217.3 (AND2, BUF), bar 247.12
===========================  ==========

Every island is whole, in its floorplan place and tied off, and every spare flop is on the ``clk`` tree with no
gate before it, in the final and the filled DEF.

Not checked here: the reach bar holds the island's middle to 220 um and allows half an island for where a kind
sits, so a kind at an island's end may stand up to 247 um from a cell. The effect of the islands on routing
congestion was not measured apart from the global router's count, which ended with no edge short of tracks.

``runs/23_layout.png`` is the final layout of release 1.4 (cells and wires, without fill).
