32: release 1.6, the port registers' margin
============================================

Run 31 left release 1.6's port registers 99 ps from the mean clock arrival at the slow corner with the fill, 1 ps
inside the limit, at ``u_ul_link.in_data_q[15]``. Run 32 finds the cause, fixes it in release 1.6's own flow at the
tree stage and in the routed trim, and signs off the whole of release 1.6 again (``make large`` and ``make
large_signoff SIGNOFF_THREADS=7``, files of commit 0497ed3). The port registers now lie within 52, 54 and 59 ps of the
mean at the slow, typical and fast corners with the fill. The sign-off gave SIGNOFF OPEN on the TopMetal2 density
minimum alone, and all eight own checks of release 1.6 passed.

.. image:: 32_layout_1_6.png

Cause
-----

Release 1.6's placement put the 32 up-link input registers (``u_ul_link.in_data_q``) in the strip under the leaf
store, beside their pins on the south edge at x = 68 to 98 um: x 24 to 190 um, y 4 to 234 um (median 38 um).
Release 1.4.1, with the same pins, has them in the west channel at y 329 to 431 um, beside tile bank 2. The other
link registers moved less: ``dl_out_data`` has its median at y = 537 um against 469 um, ``ul_out_data`` 850 against
832 um, and the down-link input registers 1,856 against 1,769 um, all in the west channel. The tree's root stands
at (96.5, 1069.7) um on the west edge, against (1.9, 1152.9) um in release 1.4.1, and its trunk reaches the
south-west corner through ``clkbuf_4_0__f_clk`` at (551, 510) um and ``clkbuf_5_0__f_clk`` at (77, 170) um in
both runs.

The strip is the one place where the tree builder went a level deeper. Its three leaves (``clkbuf_leaf_205`` to
``207``) hang under ``clkbuf_7_0__f_clk``, an ``sg13g2_buf_2`` at (183, 19) um that drives them over 250 um of the
strip, while the neighbouring leaves hang directly under ``clkbuf_leaf_22_clk`` or ``clkbuf_5_0__f_clk``. That
stage took 288 ps on the sign-off extraction with the fill. The clock path to ``u_ul_link.in_data_q[15]`` in run
31, at the slow corner with the fill::

    clkbuf_5_0__f_clk    sg13g2_buf_16  (  77.3,  170.1)  fanout 7  arrival 1.388
    clkbuf_leaf_22_clk   sg13g2_buf_8   (  71.5,  166.3)  fanout 7  arrival 1.582
    clkbuf_7_0__f_clk    sg13g2_buf_2   ( 183.4,   18.9)  fanout 3  arrival 1.870
    clkbuf_leaf_207_clk  sg13g2_buf_8   ( 253.4,   15.1)  fanout 8  arrival 2.083
    register                            ( 138.2,   15.1)            arrival 2.092

So the tree build set the late arrival, and the later stages did not mend it. The group was the latest of the port
registers at the tree stage already, +39 to +45 ps from the mean on the placement's estimate, and +31 to +39 ps
after routing on our extraction with the slow corner's 1.12. The routed trim (``flow/port_tree.tcl``) can size
the leaf's driver but can't take a level off, so it resized the three leaf drivers and the group stayed late. The
pin trim (``flow/port_clocks.tcl``) then moved four of the registers from leaf 206 to leaf 207, and on the next
extraction they were 22 ps later, not earlier. The fill adds about 30 ps more in the south-west of the die against
the mean (below). The trial of run 31 with a 300 um reach only gave the pin trim more such moves.

Fix
---

Trial C adds a step to the tree stage of release 1.6 (``flow/port_branch.tcl``, settings in ``flow/large.tcl``).
Each port leaf that arrives after the mean on the placement's estimate gets its driver, and up to three plain
buffers above it, tried at every size, lowest level first, until the leaf lies between 30 ps before the mean and
the mean. A size is taken only while the skew over all sinks stays within 0.45 ns and no other port register
moves further out. It resized 21 buffers, ``clkbuf_7_0__f_clk`` among them from ``sg13g2_buf_2`` to
``sg13g2_buf_16`` and ``clkbuf_leaf_22_clk`` from ``sg13g2_buf_8`` to ``sg13g2_buf_16``. Its report at the tree
stage (``reports/tree/port_branch.txt``)::

    before: 233 port registers on 49 leaves, mean arrival 1.319 ns, offsets -50 to +47 ps, skew 0.211 ns
    after: 21 buffers resized, mean arrival 1.319 ns, offsets -49 to +12 ps, skew 0.244 ns

Trial C reached 60, 60 and 60 ps with the fill. The rest came from the routed trim. Leaves 200, 201 and 491 were
40 to 60 ps early after routing, and the trim put a delay stage of 100 ps or more on each because that was nearer
its window of 20 ps around the mean than doing nothing. They came out 30 to 50 ps late instead, where the fill moves
them further. Trial D keeps trial C and lets the trim take a delay stage only where it leaves every register of the leaf
at or before the window's late edge (``port_tree_overshoot 0``). Those leaves got a smaller driver instead.
``make large`` with the settings of trial D gave the same final DEF, filled DEF and filled GDS as trial D, and that
is the layout of this run.

The path to the same register in run 32::

    clkbuf_5_0__f_clk    sg13g2_buf_16  (  77.3,  170.1)  fanout 7  arrival 1.381
    clkbuf_leaf_22_clk   sg13g2_buf_16  (  71.5,  166.3)  fanout 7  arrival 1.544
    clkbuf_7_0__f_clk    sg13g2_buf_16  ( 178.1,    7.6)  fanout 3  arrival 1.702
    port_tree_315657     sg13g2_buf_1   ( 169.0,    7.6)  fanout 1  arrival 1.805
    clkbuf_leaf_206_clk  sg13g2_buf_2   ( 169.0,   15.1)  fanout 8  arrival 2.001
    register                            ( 138.2,   15.1)            arrival 2.003

The strip's level buffer now arrives 168 ps earlier, and the routed trim fills the group back up to the mean with a
delay stage.

Before and after
----------------

The strip's three leaves at each stage, from the mean over all registers. The tree stage is the flow's own report
on the placement's estimate. Routed and ECO are our extraction with the slow corner's 1.12. The last rows are the
clock tree check on the filled layout.

============================================  ================  ================  ================
Reading                                       Run 31            Trial C           Run 32 (trial D)
============================================  ================  ================  ================
Strip leaves, tree stage                      +39 to +45 ps     -25 to -32 ps     -25 to -32 ps
Strip leaves, routed                          +31 to +39 ps     -108 to -115 ps   -108 to -115 ps
Strip leaves, after the ECO stage             +30 to +60 ps     -18 to +1 ps      -18 to +1 ps
All port registers, after the ECO stage       -20 to +60 ps     -18 to +52 ps     -18 to +40 ps
Port registers, slow, with fill               99 ps             60 ps             52 ps
Port registers, typical, with fill            83 ps             60 ps             54 ps
Port registers, fast, with fill               66 ps             60 ps             59 ps
Worst port register, slow, with fill          in_data_q[15]     stored[2]         in_data_q[12]
Skew over all sinks, slow, with fill          0.351 ns          0.361 ns          0.361 ns
============================================  ================  ================  ================

Release 1.4.1 has 57, 44 and 44 ps, and release 1.3 80, 71 and 62 ps. The clock tree check of run 32::

    PASS port registers slow: 233 port registers, mean arrival 1.887 ns, worst +52 ps at u_ul_link.in_data_q[12]$_DFF_P_/CLK, limit 100 ps
    PASS port registers typ: 233 port registers, mean arrival 1.185 ns, worst +54 ps at u_ul_link.in_data_q[12]$_DFF_P_/CLK, limit 100 ps
    PASS port registers fast: 233 port registers, mean arrival 0.791 ns, worst +59 ps at u_ul_link.in_data_q[23]$_DFF_P_/CLK, limit 100 ps

What limits it now is the fill. Against our extraction without fill, the fill moves port registers by up to 40 ps
from the mean, with a gradient from north to south. In squares of 400 um it takes the north rows 11 to 29 ps earlier
and the south rows up to 33 ps later. The flow judges port registers with the capacitance times 1.12 x 1.15, half
the fill's effect in release 1.3. A uniform scale doesn't foretell release 1.6's fill: at every scale from 1.12 to
1.62, the difference from the filled reading has a standard deviation of 21 to 23 ps (trial C). So the in-flow window of 20 ps around the mean comes out
within about 60 ps with the fill.

Sign-off
--------

::

    OPEN  drc          3 of 4 items passed, 2067 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (951.60, 980.91) in fde [open: ...]
    SIGNOFF OPEN fde-large (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.6: all of 8 passed

Final DEF 12b5a78d..., filled DEF 921c9f38..., filled GDS 8dc68816.... Against run 31:

==================================================  ================  ================
Figure                                              Run 31            Run 32
==================================================  ================  ================
Setup, func, slow, sign-off extraction              +0.418 ns         +0.422 ns
Node store read, func, slow, with fill              +0.393 ns         +0.396 ns
Hold, func and shift, fast, sign-off extraction     +0.116 ns         +0.112 ns
Hold, func and shift, fast, with fill               +0.115 ns         +0.111 ns
Power, typical corner, workload                     64.58 mW          64.66 mW
  clock                                             10.11 mW          10.19 mW
Static drop, worst rail                             0.101%            0.101%
Clock latency, slow, sign-off                       1.731 ns          1.718 ns
Clock skew, sign-off                                0.325 ns          0.333 ns
Port skew, sign-off                                 0.192 ns          0.196 ns
Insertion delay, slow, with fill                    2.119 ns          2.118 ns
Liberty models against the block                    within 24.6 ps    within 25.4 ps
Spare islands, reach                                61, 217.3 um      61, 217.3 um
Cell area                                           974,638 um2       974,549 um2
==================================================  ================  ================

The north, south and west pins equal release 1.4.1's on every edge (``compare_pins_large``), every feed point of
the shared description lies on a strap of its net (``feed_points_large``), and the oldest-entry gate's enable is
known in every workload cycle on the final netlist (``large_gate_activity``). The hand-off views came from
``handoff_filled`` inside the own checks.

Releases 1.0 to 1.5 were built again after the changes to ``flow/flow.mk`` (the tree stage's steps named per
release) and ``flow/port_tree.tcl`` (the new rule, off unless a release sets it). Every DEF and GDS came out byte for
byte: 751bb363..., ff302ad9..., 7773beeb..., e4f37f02..., 7d05442b..., 28f80c79..., 9221e8dc..., b9e5c4d5...,
cd75984a..., 67fd65f2..., 7a126ad8..., 08bbfc61..., 6e076181..., c6fa90ea..., 2df5573a..., ed3046b5... and
73d3ee70....

Not done
--------

The early leaf under bank 1 (``u_tile_store.u_bank1.rdata[30..34]``, behind a gate one level shallower than its
neighbours) still sets the skew over all sinks, 0.361 ns against 0.301 ns without it. At the tree stage it is only
11 ps ahead of the next leaf on the placement's estimate, and it falls 60 ps ahead only after routing and the fill,
so the tree stage has nothing to act on. The routed trim handles port leaves alone, and no step was added for it.
The readings of the per-stage table other than the tree stage's come from one-off timing sessions on the stage
databases, not from a committed script. A third attempt on the fill's gradient was not made, since the margin is
now 41 ps.
