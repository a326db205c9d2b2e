=========================
Alchiba-FDE specification
=========================

Alchiba-FDE finds and tracks faces in the detection stream of a security-camera SoC. The chip places three copies
of the block in a column, and each copy works on the tiles of its own horizontal band of the 960x540 pyramid
stream that the on-chip scaler produces. A copy receives a model and 128x128 tiles of 8-bit luma on a 64-bit
down-link. It runs a cascade of depth-4 pixel-difference trees over every 20x20 window of a tile, groups the
surviving windows into at most 16 faces, refines five landmarks on each face, matches the faces against a
16-entry track table and sends 32-bit records up the column. Traffic for the other copies passes through on both
links in three cycles.

The block runs on one clock, ``clk``, at 115 MHz (8.70 ns) at the slow corner (1.08 V, 125 C). It holds about
30,000 standard cells (estimate) and eight SRAM macros of the IHP SG13G2 kit. One macro must close on its own and
abut its twin north to south with no logic between them. The pins, records and cycle-level rules are given in the
Alchiba-FDE interface document, and the chip's side in the Alchiba-FDE integration notes.


Design
======

Data flow
---------

The diagram shows one copy. Names are the unit names of the RTL.

.. code-block:: text

   dl_in (north) --> dl_link -------- forwarded beats --------> dl_out (south)
                        |
                  packet_decoder --- tile writes ---> tile_store (4 banks)
                        |      \----- model writes --> node_store, leaf_store
                        | start
                    window_seq <--- survivor bitmap ---> node_store
                        |
                    node_file --> tree_lane x LANES <--> bank_arbiter, pixel_xbar <--> tile_store
                                        |
                                  final bitmap
                                        |
                                  landmark_unit --> track_table --> record_out
                                                                        |
   ul_in (south) ------------------------------------------------> ul_link --> ul_out (north)
                                                      (passed words first)

A tile job runs in four phases:

1. The scaler loads the model once, usually as broadcast model writes, and then sends a tile as one tile write of
   2,048 body beats. At one beat a cycle the tile takes about 2,050 cycles.
2. A start command carries the frame number, the tile origin and the pyramid level. The copy is busy from then
   on. The window sequencer runs the detector stage by stage over all 11,881 window positions of the tile.
3. When the last stage has ended, the landmark unit groups the survivors into faces, refines the landmarks of
   each face and hands the faces to the track table, which matches them with the faces of earlier frames.
4. The record unit queues one face record per face and then the tile-done record. Queuing the tile-done record
   makes the copy idle again, and only an idle copy takes tile writes, model writes and start commands.

Units
-----

=================== ============================== ============================================== ===============
Unit                Instance                       Job                                            Memories
=================== ============================== ============================================== ===============
``dl_link``         ``u_dl_link``                  North input register, 8-entry receive buffer,  none
                                                   credit return, south output register
``packet_decoder``  ``u_packet_decoder``           Claims, forwards or drops packets, writes      none
                                                   tiles and models, takes start commands, keeps
                                                   the drop count
``tile_store``      ``u_tile_store``               Four tile banks with read capture registers    4 x 512x64
``bank_arbiter``    ``u_bank_arbiter``             One word per bank per cycle, one grant for     none
                                                   all requests to a word, replay of the losers
``pixel_xbar``      ``u_pixel_xbar``               Byte select from the bank capture registers    none
                                                   to each requester
``window_seq``      ``u_window_seq``               Stage-major walk of the survivor bitmap, waves bitmap in the
                                                   of windows, pass-bit write-back                node store
``node_store``      ``u_node_store``               Model trees, stage table, mean shape,          2 x 512x64
                                                   survivor bitmap
``node_file``       ``u_node_file``                Two flop copies of one tree (15 split nodes,   flops
                                                   16 leaf scores), one read port per lane
``tree_lane``       ``gen_lane[i].u_tree_lane``    One node evaluation a cycle, stage sums        none
``leaf_store``      ``u_leaf_store``               Detector leaf scores and landmark increments   1 x 512x64
``landmark_unit``   ``u_landmark_unit``            Grouping and landmark refinement               uses tile,
                                                                                                  node and leaf
                                                                                                  stores
``track_table``     ``u_track_table``              Up to 16 faces across frames                   1 x 64x64
``record_out``      ``u_record_out``               Record queue of 32-bit words                   flops
``ul_link``         ``u_ul_link``                  South input register, 8-entry receive buffer,  none
                                                   merge of passed and local words, north output
                                                   register
``mbist``           ``u_mbist``                    March C- of all eight SRAMs                    none
``reset_ctrl``      ``u_reset_ctrl``               Reset capture, stretch and forwarding          none
=================== ============================== ============================================== ===============

The SRAMs are RM_IHPSG13_1P_512x64_c2_bm_bist (seven) and RM_IHPSG13_1P_64x64_c2_bm_bist (one), used only through
the wrappers ``sram_512x64`` and ``sram_64x64``. Clock gates are used only through ``clock_gate``. The wrappers
tie A_DLY high and run A_BIST_CLK from ``clk``. Bit masks are tied high wherever a port writes whole words, and
the node store uses its functional mask because the survivor bitmap is written a bit at a time. Every wrapper
captures its read data in a register at the macro, so an address presented in cycle c gives ``rdata`` in cycle
c+2.

The block contains no synchronizer, because every pin is synchronous to ``clk``.

Pixel access
------------

Each node evaluation reads two pixels, a and b, from the tile store. A lane sends the two word addresses to the
bank arbiter, which grants each bank one word per cycle in the same cycle as the request. Every request to the
granted word shares the grant, so neighbouring windows that read the same word are served together. The
crossbar then selects each requester's byte from the four capture registers.

Requests that lose are replayed. The arbiter orders all requests by age, across all lanes and all banks, and each
bank grants the oldest request that targets it. A lane keeps a pixel that it has won until the partner pixel of
the same evaluation arrives. A global order is needed because a rotating pointer per bank can livelock two lanes
that each need one word in bank 0 and one in bank 1. The landmark unit has the lowest priority, and in practice
it never meets a lane because it runs only after detection.


Detection schedule and throughput
=================================

The evaluation loop
-------------------

A window needs four dependent node evaluations per tree, and each one waits for its pixels. The planned loop is
as follows.

===== ====================================================================
Cycle Step
===== ====================================================================
c     node read from the node file, pixel addresses, request and grant
c+1   SRAM access
c+2   read data in the capture register at the bank
c+3   crossbar to the lane
c+4   NPD products
c+5   compare and child select, so the next node of the window is known
c+6   next request of the same window
===== ====================================================================

So one window alone uses a lane about once every six cycles, which gives 0.17 evaluations per lane per cycle. To
reach the target of 0.4, a lane needs 0.4 x 6 = 2.4 windows ready on average, so at least three windows on the
current tree at all times. Each lane therefore keeps eight windows in flight, which also covers replay and the
change from one tree to the next.

Bank load
---------

At four lanes and 0.4 evaluations per lane per cycle, the lanes make 4 x 0.4 x 2 = 3.2 word requests per cycle
against four banks, so the banks are about 80% busy before sharing. Sharing is high near the root of a tree,
where neighbouring windows read neighbouring pixels, and low near the leaves.

A lane that stalls on every lost pixel reaches only about 0.37 (the stepped estimate of finding R6 in the
Alchiba-FDE design review). A lane therefore goes on starting evaluations for its other windows while at most
two of its evaluations wait for replay. With two evaluations waiting it starts no new one until one of them
completes.

With five lanes the same rate needs 5 x 0.4 x 2 = 4.0 words per cycle, which is all that four banks give before
sharing, so ``LANES`` above 4 is expected to miss the target. ``LANES`` is set after the first synthesis to the
value that comes nearest 30,000 cells, among the values (3 to 6) at which the throughput model and the bench both
give at least 0.4.

Stage-major schedule
--------------------

A depth-first schedule fails the three-window condition, because late in the cascade a few deep survivors run
alone and the lanes idle. The sequencer is therefore stage-major over the whole tile.

For stage s the sequencer walks the survivor bitmap (186 words of the node store, 64 windows a word) in index order.
It sends waves of 8 x ``LANES`` windows to the lanes, with neighbouring positions spread over the lanes, and runs
every tree of the stage on each wave. Stage 0 takes every window. Later stages take only the windows whose bit is
set. No window leaves a stage early, so the lanes stay full. When a wave ends the last tree of the stage, each of
its windows writes its pass bit through the bit mask, which selects only the wave's windows in that word. A bitmap
word can feed several waves and a wave can span two words, and the masked writes keep one wave from restoring bits
that another has cleared.

The double-buffered node file lets the windows of one wave move on to the next tree while the other buffer still
serves windows on the current tree. It also lets the next wave start the first tree of the stage while the last
wave drains. Loading a tree takes 15 node-store words and 4 leaf-store words.

As an example at four lanes, one stage-0 tree costs 11,881 x 4 = 47,524 evaluations, about 29,700 cycles at 1.6
evaluations per cycle. A wave of 32 windows passes one tree in 32 x 4 / 1.6 = 80 cycles, which is well above the
19 reads of the next tree's load.

Bitmap order between stages
---------------------------

Stage s+1 reads a bitmap word only after every stage-s window of that word has written its pass bit. Because the
stage-s walk takes windows in index order, it is enough to keep the lowest word that still has a stage-s window
in flight, and the walk of stage s+1 stalls before it.

Without this rule a window can come back to life. Take four lanes and a word whose bits 0 to 54 are set after stage
s-1. In stage s, wave A takes the first 32 windows of the word, and wave B takes the other 23 with 9 more from the
next word. If stage s+1 read the word after wave A had written but before wave B had, it would still see B's windows
as survivors, run them, and write a 1 for any of them that passes stage s+1, even where wave B had rejected it.

Refinement and the throughput figure
------------------------------------

Refinement starts after the last stage of the tile and runs inside the measured time. The five landmark trees of
one round are independent, so the landmark unit can keep five evaluations in flight.

The throughput figure is the number of detector node evaluations divided by ``LANES`` and by the cycles of the
run. A tile's cycles are counted from the cycle in which its start header is sent on ``dl_in`` to the cycle in
which word 7 of its tile-done record leaves on ``ul_out``, and a run of several tiles sums both over its tiles.
The evaluations are the tile-done records' counts. The workload run of the bench prints ``FIGURE
evals_per_lane_cycle X``, and the goal ``bench_evals_per_lane_cycle`` is at least 0.4 on the frame workload with
refinement running.

The throughput model (``model/throughput.py``) steps the arbiter, the replay limit and refinement cycle by cycle.
We use it to choose the replay structure and ``LANES`` before the RTL can be measured, and it is described in the
Alchiba-FDE reference model document.


Memory map
==========

Tile store
----------

A tile is 2,048 words of eight pixels. Tile word A = 16 x row + colword holds the pixels of columns 8 x colword
to 8 x colword + 7 of one row, pixel j in bits 8j+7 to 8j. The banks split rows by row mod 4.

=================== ==========================================
Item                Value
=================== ==========================================
bank                row mod 4 (tile word bits 5 to 4)
word in bank        16 x (row div 4) + colword
instance            ``u_tile_store.u_bankK``, K = bank
=================== ==========================================

For example, pixel (x = 37, y = 10) lies in tile word 16 x 10 + 4 = 164, byte 5, which is word 36 of bank 2.

Node store
----------

The node store has 1,024 words. Word N < 512 is word N of macro 0, and word N >= 512 is word N - 512 of macro 1.

================ ==================================================================================
Words            Contents
================ ==================================================================================
0                header: [3:0] detector stages S (1 to 15), [7:4] landmark rounds R (0 to 8),
                 [15:8] first landmark tree L0
1 to 3           mean shape: landmark k in word 1 + k/2, bits 24(k mod 2)+23 to 24(k mod 2), as
                 {y[11:0], x[11:0]}, unsigned Q8.4 offsets from the window origin (word 3 holds only
                 landmark 4)
4 + s, s < S     stage s: [15:0] stage threshold (signed), [23:16] first tree, [31:24] number of trees
                 (1 to 48)
64 + 16t + n     tree t (0 to 47), node n (0 to 14) in heap order, word 64 + 16t + 15 unused
838 to 1023      survivor bitmap, 186 words, owned by the hardware while the copy is busy
================ ==================================================================================

Words 19 to 63 and 832 to 837 are unused. In heap order the children of node n are 2n+1 and 2n+2. The bitmap
holds window i = 109 wy + wx in word 838 + i/64, bit i mod 64, and bits for i >= 11,881 are ignored.

======== ================================ ================================================
Bits     Detector node word               Landmark node word
======== ================================ ================================================
4:0      x1                               dx1 (signed)
9:5      y1                               dy1 (signed)
14:10    x2                               dx2 (signed)
19:15    y2                               dy2 (signed)
27:20    lower (signed Q1.7)              threshold t, bits 28:20 (signed 9-bit)
35:28    upper (signed Q1.7)
======== ================================ ================================================

Detector offsets are positions in the 20x20 window (0 to 19 in a valid model). Landmark offsets are signed 5-bit
steps from the anchor.

Leaf store
----------

The leaf store has 512 words. Leaf j (0 to 15) of tree t is held in word 4t + j/4, bits 16(j mod 4)+15 to
16(j mod 4). A detector leaf is a signed 16-bit score. A landmark leaf holds dx in bits 7 to 0 and dy in bits 15
to 8, both signed Q3.4. Words 192 to 511 are unused.

Track table
-----------

The track table macro holds 16 entries of four words each. An entry keeps the level, the centre, the five
landmarks, the last frame and the hit count. The word layout is internal to ``track_table``. The valid bits are
registers, because reset and BIST start must clear all of them at once.

A model outside the ranges above (for example S = 0, or a stage whose trees run past tree 47) is not supported.


Functions
=========

Every function below is bit-exact to the reference model. Any evaluation order that the text leaves free gives
the same records.

Pixel reads
-----------

Pixel p(x, y) of the tile is read with x and y each clamped to 0 to 127, so a coordinate above 127 reads 127 and
one below 0 reads 0. This holds for the detector and the landmark unit alike. Window origins wx and wy run from 0
to 108, which gives 109 x 109 = 11,881 positions.

Detector
--------

For stage s = 0 to S-1, every window whose survivor bit is set (every window in stage 0) runs the trees of the
stage, from the first tree to the first tree plus the number of trees minus one. Each tree starts at node n = 0
and takes four steps. In each step a = p(wx + x1, wy + y1) and b = p(wx + x2, wy + y2) of node n are read, and
the node passes when

.. code-block:: text

   lower * (a + b)  <=  128 * (a - b)  <=  upper * (a + b)        (exact integers)

with lower and upper read as signed integers (Q1.7 times 128). When a + b = 0 the feature reads as zero, and the
node passes only if lower <= 0 and 0 <= upper. The special case is needed because the integer form alone would
always pass. The next node is n = 2n + 1 + pass, so a pass goes to the right child. After four steps the leaf is
j = n - 15.

The stage sum starts at 0, and each leaf score is added with saturation to -32,768 to 32,767 after every
addition. After the last tree of the stage the survivor bit becomes sum >= stage threshold (signed). Every
evaluated node counts as one detector node evaluation.

Two examples make the rule concrete. With a = 100, b = 60, lower = -32 (-0.25) and upper = 64 (0.5), the test
reads -5,120 <= 5,120 <= 10,240, so the node passes. With a = b = 0, lower = 16 and upper = 64, the node fails,
because the zero feature lies below lower. A stage sum of 32,000 plus a leaf of 1,000 gives 32,767.

Grouping
--------

The landmark unit scans window indices i = 0 to 11,880 in increasing order and takes the survivors of the last
stage. A survivor (wx, wy) is merged, and dropped without a count, when an already accepted face (fx, fy) of this
tile has ``|wx - fx| < 10`` and ``|wy - fy| < 10``. Otherwise it is accepted while fewer than 16 faces are
accepted, and counted in faces dropped when 16 already are. The face index is the order of acceptance (0 to 15).

Without grouping, one face gives a cluster of neighbouring survivors, and a single face could fill the 16 entries
of the track table. Note that survivors are compared only with accepted faces, so when the table of accepted
faces is full, every survivor of a 17th cluster that is not near an accepted face is counted. A 17th face seen by
five neighbouring windows adds five to faces dropped. The count saturates at 255.

Landmark refinement
-------------------

Each accepted face is refined in face order. Landmark k starts at (16 fx + mx_k, 16 fy + my_k) in unsigned Q8.4,
from the mean shape, saturated to 0 to 2,047. For round r = 0 to R-1 and landmark k = 0 to 4 the unit runs tree
L0 + 5r + k:

1. The anchor is ax = (x_k + 8) >> 4 and ay = (y_k + 8) >> 4, which rounds half up and gives 0 to 128.
2. From node n = 0, four steps read p1 = p(ax + dx1, ay + dy1) and p2 = p(ax + dx2, ay + dy2), clamped as
   above. The node passes when p1 - p2 > t, and n = 2n + 1 + pass.
3. The leaf (dx, dy) is added, x_k = sat(x_k + dx) and y_k = sat(y_k + dy), with saturation to 0 to 2,047 (0 to
   127.9375 pixels).

Trees of different landmarks are independent, so their order within a round is free. Each landmark node read
counts as one landmark node evaluation, so a tile has faces x R x 5 x 4 of them.

For example, x = 24 (1.5 pixels) gives the anchor (24 + 8) >> 4 = 2. A landmark at x = 8 (0.5 pixel) with an
increment of -16 (-1.0) saturates to 0 instead of wrapping to 255.5.

Tracks
------

The start command gives the job's frame number, tile origin (x, y) and pyramid level. Tracks are matched in level
coordinates, so a face in one tile is matched with the same place in another tile of the same level. Each face is
handled in face order:

1. Its centre is cx = tile x + wx + 10 and cy = tile y + wy + 10 (11 bits).
2. It matches the lowest-index valid entry with the job's level, ``|cx - ecx| <= 8`` and ``|cy - ecy| <= 8``.
3. A matched entry takes cx, cy, the landmarks and last frame = job frame, and its hits become min(hits + 1, 255).
   The face is not new.
4. Without a match the face takes the lowest-index invalid entry. When every entry is valid it takes the entry
   with the largest age = (job frame - last frame) mod 256, the lowest index among equals. The entry takes the
   level, cx, cy, the landmarks and the last frame, with hits = 1, and the face is new.

The face record carries the entry index, the new flag and the hits. Accepted faces of one tile are at least 10
apart in x or y while a match needs both within 8, so two faces of one tile never match the same entry. All
entries are invalidated at reset and when BIST starts.

Records
-------

A copy sends one face record per accepted face, in face order, and after them one tile-done record for each start
command taken. Error records report dropped packets. All records are eight words, and their formats are in the
Alchiba-FDE interface document, section Records.

Packets that a busy copy or a copy in BIST claims are dropped and counted, and so are claimed packets with a
reserved command. The count is a 16-bit saturating register with three cause bits, held outside the record queue,
so a drop never needs room in the queue. Whenever the count is non-zero and the record unit has room, one error
record carrying the count and the causes is queued, and the count restarts with the drops that arrive after that
cycle. Several drops can therefore share one record,
and the sum of the counts over the error records equals the number of drops (as long as no count saturates).


Reset, BIST, scan and clock gating
==================================

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It is captured in a register at the north edge. The internal
reset is asserted while the captured value is 0 and for 7 more cycles after it returns to 1, so any pulse gives
at least 8 cycles of internal reset. ``rst_n_out`` follows the internal reset two cycles later and resets the copy
below. The exact cycles at the pins are given in the Alchiba-FDE interface document, section Reset timing.

The stretch is needed because a short pulse lets credits that one copy freed before its reset reach its neighbour
after the neighbour's reset, and then a sender holds more credits than the receiver has entries. While a port is
in reset it accepts nothing, returns no credit, ignores credits and drives valid low. A receiver returns its first
credits four cycles after its sender's reset ends. On the down-link the sender is the copy above, which left reset
before this copy or with it, so the first credits come four cycles after this copy's reset ends. On the up-link
the sender is the copy below, which leaves reset 11 cycles after this copy (two cycles of ``rst_n_out`` and its
own capture and stretch), so the up-link receiver waits 15 cycles. A receiver that waited only for its own reset
would hand its 8 credits to a copy below that still ignores them, and the up-link would stay empty forever.

Reset returns every unit to idle. Credit counters are 0, buffers and the record queue are empty, the drop count is
0, all tracks are invalid and ``bist_fail`` is cleared. Packets and records in flight when reset is asserted are
lost. The SRAMs keep their contents, but a tile or model write that the reset cuts leaves its store partly
written, so it must be sent again.

The block has one clock and one reset, so a reset always covers the whole copy. The scaler's down-link sender and
the chip's up-link receiver at the top of the column must be reset with the top copy, stretch the reset in the
same way and return their first credits four cycles after their reset ends (see the Alchiba-FDE integration
notes).

BIST
----

``mbist`` runs a March C- on all eight SRAMs in parallel through their BIST ports:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with solid backgrounds. The 64x64 macro runs
the same sequence over its 64 words. The march has 10 operations per word, so it takes at least 5,120 operations
on the 512-word macros, about 45 us at one operation a cycle (estimate).

``bist_en`` is a level. A rising ``bist_en``, or ``bist_en`` high at reset release, takes effect only once the
copy is idle, and the copy is in BIST from then until ``bist_en`` falls. Every A_MEN and A_BIST_MEN is low for at
least one cycle on each side of a change of A_BIST_EN, as the SRAM datasheet requires. The links keep passing
traffic during BIST, and claimed packets are dropped and counted. BIST destroys the contents of every SRAM and
invalidates every track, so the model and the tile must be loaded again. The pin-level behaviour is in the
Alchiba-FDE interface document, section BIST.

Scan
----

Full scan uses eight chains from ``scan_in[i]`` to ``scan_out[i]``, balanced within one flop. Flops are swapped
for scan flops and stitched by location after the first global placement, and until then the RTL ties
``scan_out`` low. ``scan_en`` holds the internal reset inactive during shift, so the shift mode never resets.
Because the north and south scan pins abut, the chains of the three copies join into eight chains of the column.

Clock gating
------------

Register groups with a common enable are gated with sg13g2_slgcp_1 in the ``clock_gate`` wrapper. These are the
node file buffers, the window state and the landmark and track registers. The gate's test enable is ``scan_en``,
so every gated register shifts in scan mode.


Clocks and modes
================

One clock tree serves every register and every SRAM clock pin.

============= ========== =================== ======================================================
Mode          Period     ``scan_en``         Timed
============= ========== =================== ======================================================
``func``      8.70 ns    held at 0           every path at 115 MHz
``shift``     40.0 ns    free                the enable itself, scan paths and hold in shift
============= ========== =================== ======================================================

=========================================== ====================================================
Item                                        Value
=========================================== ====================================================
setup uncertainty (both modes)              260 ps
hold uncertainty (both modes)               50 ps
on-chip variation                           5% early and late, on cells and nets
clock insertion delay, slow corner          at most 2.7 ns over all sinks, SRAM pins included
clock skew, slow corner                     at most 0.6 ns over all sinks
port registers                              within 100 ps of the mean clock arrival, every corner
=========================================== ====================================================

Setup is met at the slow corner. Hold is met at the fast corner and at the slow corner too, where the SRAM hold
times bind. The insertion delay limit lets all three copies match the scaler's clock.


Floorplan
=========

Outline
-------

The die is a rectangle with a notch cut from the middle of its east edge, 400 um deep and 480 um tall, where the
scaler's line buffer steps in. The notch gets no rows, wires, straps or fill. The width follows from the macro
columns, their halos and the channels. The height follows from the area at 53% utilization of standard cells
plus macros over the core without the notch. Both are fixed at RTL freeze from the synthesized cell area, and the
figures below use the plan's estimate of 0.63 mm2 of cells. Coordinates are die coordinates in um, with the
origin at the south-west corner.

======================================= ================================================ ==================
Item                                    Arithmetic                                       Result
======================================= ================================================ ==================
512x64 macro                            kit abstract                                     784.48 x 191.34 um
64x64 macro                             kit abstract                                     784.48 x 64.36 um
SRAM area                               7 x 784.48 x 191.34 + 784.48 x 64.36             1.1012 mm2
core width                              110 link channel + 10 halo + 784.48 + 200        1,898.96 um
                                        centre channel + 784.48 + 10 halo
core width on the site grid             3,957 sites of 0.48 um                           1,899.36 um
notch allowance in the core             (400 + 1.92) x (480 + 2 x 3.78)                  0.1960 mm2
core height                             ((0.63 + 1.1012) / 0.53 + 0.1960) / 1.89936      1,825.74 um
                                        = 1,822.9 um, rounded up to 483 rows of 3.78 um
die                                     core plus 1.92 um east and west and 3.78 um      1,903.20 x
                                        north and south                                  1,833.30 um
notch                                   x from 1,903.20 - 400, y from 1,833.30 / 2 - 240 x 1,503.20 to
                                                                                         1,903.20,
                                                                                         y 676.65 to
                                                                                         1,156.65
core notch on the site and row grid     x from 1,500.96, y 672.84 to 1,160.46            400.32 x 487.62 um
utilization                             1.7312 / (1.89936 x 1.82574 - 0.40032 x 0.48762) 52.9%
======================================= ================================================ ==================

The utilization lands just under 53% because the height is rounded up to whole rows. The cells then fill about
29% of the core area left beside the macros (0.63 of 2.1713 mm2), before halos, which leaves room for the hold
cells and the buffers of the long link and crossbar wires.

Macros
------

The SRAMs stand in two columns with the 200 um centre channel between their edges. Each column is four macros
high, and every macro has a halo of 10 um, which lies inside the channels. The west column spans x = 121.92 to
906.40 and the east column x = 1,106.40 to 1,890.88, which leaves the east halo of 10.40 um to the core edge.

=== ============== ============= ============= ========== ================== =======================
Row West column    East column   Orientation   Lower y    Pins face          Capture registers
=== ============== ============= ============= ========== ================== =======================
0   node store 0   node store 1  MX            1,576.26   north channel      node store, loader
1   tile bank 0    tile bank 1   R0            1,364.58   central band       tile banks
2   tile bank 2    tile bank 3   MX            275.94     central band       tile banks
3   leaf store     track table   R0            64.26      south channel      leaf store, track table
=== ============== ============= ============= ========== ================== =======================

In R0 the kit's macros have their signal pins on the south edge, so MX turns them north. Rows 0 and 1, and rows 2
and 3, stand back to back, 20.34 um apart on the row grid. The instances are ``u_node_store.u_macroK.u_macro``,
``u_tile_store.u_bankK.u_macro``, ``u_leaf_store.u_macro.u_macro`` and ``u_track_table.u_macro.u_macro``. The
track table macro is 64.36 um tall, so the space above it in the east column of row 3 holds standard cells.

The vertical sizes add up as follows. The edge channels are 60 um, rounded up to whole rows.

=========================== ===================== ============================
Region                      y                     Height (um)
=========================== ===================== ============================
core margin                 0 to 3.78             3.78
south channel               3.78 to 64.26         60.48 (16 rows)
rows 3 and 2                64.26 to 467.28       2 x 191.34 + 20.34
central band                467.28 to 1,364.58    897.30
rows 1 and 0                1,364.58 to 1,767.60  2 x 191.34 + 20.34
north channel               1,767.60 to 1,829.52  61.92
core margin                 1,829.52 to 1,833.30  3.78
=========================== ===================== ============================

The central band holds the lanes and the node file at its centre, the arbiter between them and the bank pins, the
crossbar, the sequencer, the landmark unit and the record logic. The notch bites only into the east end of the
band, about 208 um from the macros above and below it, away from the links and the lanes. Capture registers for
every SRAM sit along its pin edge, because the 512x64 read leaves only about 1.3 ns of the period for wire and
skew.

The link channel, 110 um wide, runs the full height along the west edge beside the west column. The down-link and
up-link registers sit at its north and south ends, and the buffers and the decoder sit at the west end of the
band. Model writes to the node and leaf stores run along it to the north and south channels, and BIST data is
generated beside each macro.

Centre channel
--------------

The node store and leaf store buses reach the node file through the centre channel. In the north half it carries
about 280 wires on Metal2 and Metal4, which the following count gives.

=================================================== =======
Bus                                                 Wires
=================================================== =======
read data of both node store macros                 128
bitmap write data                                   64
bitmap write mask                                   64
addresses of both macros                            18
chip selects and write enables                      4
total                                               278
=================================================== =======

Without its two 10 um halos the channel is 180 um wide, which is 180 / 0.48 = 375 tracks on each of Metal2 and
Metal4, or 750 in all. The buses take 37% of them and leave the rest for the supply vias and local wiring. The
80 um channel of the first plan gave only about 166 tracks (finding R11 in the Alchiba-FDE design review).

Pins
----

Every north pin has its partner on the south edge at the same x offset and on the same layer, so two copies abut
pin to pin. The 111 north pins (and their 111 partners) sit over the link channel, from x = 2.40 to 108.00 at a
0.96 um step, alternating Metal2 and Metal4, so each layer has a pin on every fourth track. The 14 west pins sit
around the middle of the west edge at a 0.84 um step, alternating Metal3 and Metal5, with ``clk`` at the middle.
No pin is on the east edge or faces the notch.

====== ==================================================================================== ======
Edge   Pins                                                                                 Count
====== ==================================================================================== ======
north  ``dl_in_data``, ``dl_in_type``, ``dl_in_valid``, ``dl_in_credit``, ``ul_out_data``,  111
       ``ul_out_valid``, ``ul_out_credit``, ``rst_n``, ``scan_in``
south  ``dl_out_data``, ``dl_out_type``, ``dl_out_valid``, ``dl_out_credit``,               111
       ``ul_in_data``, ``ul_in_valid``, ``ul_in_credit``, ``rst_n_out``, ``scan_out``
west   ``clk``, ``scan_en``, ``bist_en``, ``bist_done``, ``bist_fail``, ``copy_id``         14
east   none                                                                                 0
====== ==================================================================================== ======

A keep-out of 1 um along the north and south edges on Metal1 to Metal5, opened only over the pins, keeps the
twin's metal at legal spacing across the seam. The core margin of 3.78 um keeps the rows' rails outside it.


Power
=====

The supply pins of the block are TopMetal1 straps that run north to south over the whole die at one pitch, so
that abutted copies join. Over the notch the straps stop at its north and south edges, and each piece still
reaches its own die edge. The standard-cell rails on Metal1 join the TopMetal1 straps through via stacks where
they cross. Metal5 runs parallel to the rails, so Metal5 straps are laid over the SRAMs only, east to west. They
cross every Metal4 supply stripe of the macros (VDD!, VDDARRAY! and VSS!) and connect up to TopMetal1. Signals
use Metal1 to Metal5, and TopMetal2 is left to the chip.

================= ============== ======== ========================================================
Layer             Direction      Width    Pitch
================= ============== ======== ========================================================
Metal1 rails      east to west   0.44 um  every row
Metal5 straps     east to west   2.2 um   30.24 um per net, VDD and VSS half a pitch apart, over
                                          the SRAMs
TopMetal1 straps  north to south 3.6 um   75.6 um per net, VDD and VSS half a pitch apart, 25 of
                                          each over the 1,903.20 um die
================= ============== ======== ========================================================

Static drop is at most 3% per rail, split between the block and the chip because their drops add. The block
takes 2% from the feed points to any cell or macro pin, and the chip takes 1% from its supply to the feed points.
The feed points are the crossings of the block's TopMetal1 straps with the chip's TopMetal2 straps, assumed east
to west with a strap of each rail every 200 um, VDD at y = 100 + 200k and VSS at y = 200 + 200k (k = 0 to 8).
The block's IR run feeds each rail only at these points and not over whole straps. The sign-off configuration
tightens the locked limit of 3% to the block's share of 2%.


Timing budget
=============

All figures are for the slow corner unless a row says otherwise. They come from the kit's Liberty tables and the
plan, and they are estimates until the placed and routed runs replace them.

================================== ==============================================================================
Path                               Budget
================================== ==============================================================================
SRAM clock to captured read data   6.52 ns at 0.3 ns clock slew and up to 10 fF (slow table), 6.85 ns with the
                                   5% derate. With 0.26 ns uncertainty and about 0.28 ns scan-flop setup,
                                   8.70 - 6.85 - 0.26 - 0.28 = 1.31 ns remain for wire and skew, so the capture
                                   flop sits at the pin.
Lane request to SRAM address       Arbitration in the request cycle. The address setup of -0.74 ns leaves room.
Capture register to lane           One cycle for the crossbar. The farthest bank pin (x = 121.92, y = 467.28)
                                   lies 884 + 449 = 1,333 um from the lanes at the band centre, about 1.35 mm of
                                   wire.
NPD test                           Products in one stage, compare and child select in the next.
Down-link ports                    3.5 ns outside for inputs and outputs, so 8.70 - 3.5 - 0.26 = 4.94 ns inside.
Up-link ports                      3.1 ns outside, 5.34 ns inside.
Reset and tie pins                 3.5 ns outside, 4.94 ns inside.
Test and BIST pins (``func``)      3.5 ns outside, 4.94 ns inside.
Port hold side                     Minimum input delay 0 and minimum output delay -0.1 ns, both from the mean
                                   clock arrival at the registers. An output may change no earlier than 0.15 ns
                                   after that mean (0.1 ns plus the 50 ps hold uncertainty).
SRAM input hold                    0.85 ns (address) to 1.05 ns (data and mask) at the slow corner, 0.34 to
                                   0.41 ns at the fast one. Every timed SRAM input needs about 0.8 ns of delay
                                   cells, repaired at both corners, about 1,200 cells at the pin edges with the
                                   masks tied (plan estimate).
Link hops                          North register to buffer to south register, each hop about half the die
                                   height (917 um) in one cycle.
Shift mode                         Every pin 10 ns outside (minimum 0 and -0.1 ns) at 40 ns.
================================== ==============================================================================

Port budgets count from the mean clock arrival at the registers, and port registers sit within 100 ps of that
mean at every corner. The two copies' clock trees share no cells, so their derates do not cancel in a flat run.
Each copy therefore launches its outputs at least 0.1 ns after its mean, and the flat run of two abutted copies
shows the remaining margin at the fast and slow corners. The flat run drives both clock pins from one source with
no skew between them. The Liberty models at the slow, typical and fast corners must give each port's setup, hold
and clock-to-output within 50 ps of the routed block's own timing.


Verification
============

The specification and the reference model come before the RTL. The model is bit-exact on records, and it writes
the bench's vector files. The self-checking testbench is written from this specification by an engineer other
than the RTL's author. It has at most twelve runs, which together must take under 40 s.

============== ===================================================================================================
Bench run      Sends and checks
============== ===================================================================================================
workload       The frame workload with refinement, bit-exact records, the throughput figure and the activity for
               power
passthrough    Traffic for other copies on both links while local records flow, three-cycle latency and credit
               stress
broadcast      The model loaded by broadcast, every beat checked on ``dl_out``
busy           Tile writes, model writes, starts and other copies' packets during detection, drop counts exact
reset          Reset pulses of one, two and eight cycles in mid-traffic, and an access in the first cycle after
conflict       Bank conflict stress with common words and crossed banks
bitmap         Survivors in both halves of a bitmap word and waves that span words
bist           BIST started in mid-traffic with an injected SRAM fault, then reload and detection
corners        Faces at the four tile corners, landmark saturation and read clamps
faces          Clusters of survivors, more than 16 faces, tracks across frames, tiles and levels
murphi         The counterexamples of the protocol models
============== ===================================================================================================

Two Murphi models check the protocols before their RTL, and the Alchiba-FDE protocol models document gives what
they cover and leave out. ``models/link_credit.m`` checks the credit links of two copies across reset pulses of
one, two and eight cycles at any point of traffic. ``models/bank_arbiter.m`` checks sharing and replay with two
lanes whose two words fall in crossed banks. ``make model`` runs them outside CI.

The project's own scripts cover what the sign-off command does not measure: a scan shift simulation through every
chain, a four-state simulation in which no control output is unknown after reset, flat timing of two abutted
copies at the slow and fast corners, the Liberty-model check, the floorplan check (utilization over the notched
core, pin sides and offsets, keep-outs, macro orientation, chains and routing layers), the clock tree check
(insertion delay and skew over all sinks, port registers near the mean) and the pass-through latency check.
