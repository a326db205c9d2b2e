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

The block runs on one clock, ``clk``, at 115 MHz (8.70 ns) at the slow corner (1.08 V, 125 C). It holds eight SRAM
macros of the IHP SG13G2 kit and, with three tree lanes, 47,977 standard cells (Layout runs, run 10), against the
estimate of about 30,000 in the requirements. Section Detection schedule and throughput explains both the lane count
and the size. One macro must close on its own and abut its twin north to south with no logic between them. The pins,
records and cycle-level rules are given in the Alchiba-FDE interface document, and the chip's side in the Alchiba-FDE
integration notes.

The RTL is frozen at commit 0428342, and the outline with it (section Floorplan). A later change to the RTL needs
a reason from a report, a review or a failing test, and a layout run of its own.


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
``record_out``      ``u_record_out``               Queue of two records, words to the up-link     flops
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

Links
-----

Both links have the same structure: an input register at the pin edge, an 8-entry receive buffer in the middle of
the block and an output register at the far edge. The oldest entry of the buffer sits in a head register and
leaves in the cycle in which it arrives there, so a beat sampled at edge n is driven on the far side from edge n+2
whenever the next copy has credit. The credit inputs are registered like every other input pin, so a credit
sampled at edge k reaches the sender's counter at edge k+1, and a beat that waited for it is driven from edge
k+2.

The buffer releases one beat a cycle, in arrival order. A beat that is only for this copy leaves the head in the
cycle in which it gets there, whatever the south credit. After a wait for credit it still takes its own cycle at
the head, and the forwarded beats behind it leave one cycle later. The local side never holds the buffer. On the
up-link the words of the copies below have strict priority at the output register, and the copy's own words go
out only in cycles in which the buffer is empty. The cycle-level rules are in the Alchiba-FDE interface document,
section Links.

Pixel access
------------

Each node evaluation reads two pixels, a and b, from the tile store. A lane sends the two word addresses to the
bank arbiter, which grants each bank one word per cycle in the same cycle as the request. Every request to the
granted word shares the grant, so neighbouring windows that read the same word are served together. The
crossbar then selects each requester's byte from the four capture registers.

Requests that lose are replayed. Each bank grants the word of its highest-ranked request. The replay entries of
all lanes rank first, oldest first across all lanes and banks, and the new requests of the lanes follow in a lane
order that rotates every cycle. An age matrix over all replay entries keeps the order, so the oldest waiting
evaluation wins every bank that it asks for. A lane keeps a pixel that it has won until the partner pixel of the
same evaluation arrives. A global order is needed because a rotating pointer per bank can livelock two lanes that
each need one word in bank 0 and one in bank 1. The landmark unit is served only in cycles without lane requests,
and in practice it never meets a lane because it runs only after detection.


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

At three lanes and 0.4 evaluations per lane per cycle, the lanes make 3 x 0.4 x 2 = 2.4 word requests per cycle
against four banks, and at the measured 0.62 they make 3.7. Sharing is high near the root of a tree, where
neighbouring windows read neighbouring pixels, and low near the leaves. At three lanes the throughput model finds
that 24% of the served requests ride on a word that another request won, and the banks grant 2.8 words a cycle
(Throughput model of the replay scheme).

A lane that stalls on every lost pixel reaches only about 0.37 (the stepped estimate of finding R6 in the
Alchiba-FDE design review). A lane therefore goes on starting evaluations for its other windows while at most
two of its evaluations wait for replay. With two evaluations waiting it starts no new one until one of them
completes.

Choice of LANES
---------------

The requirements accept 3 to 6 lanes after a trial synthesis. ``LANES`` is set after the first synthesis to the
value nearest 30,000 cells at which the throughput model and the bench both give at least 0.4. We synthesized the full
design for each value at 8.70 ns at the slow corner, with an estimate of the layout's wires and clock tree, and
measured the same RTL with the workload run of the bench. The model figures come from the Throughput model of
the replay scheme.

===== ======== ============== ============== ============
LANES Cells    Model, two     Model, lane    Bench on the
               replay entries that stalls    trial RTL
===== ======== ============== ============== ============
3     45,176   0.617          0.438          0.624
4     53,000   0.531          0.364          0.517
5     61,315   0.464          0.313          0.434
6     69,440   0.416          0.278          0.375
===== ======== ============== ============== ============

The plan expected every value above 4 to miss 0.4, because five lanes ask for 5 x 0.4 x 2 = 4.0 words a cycle,
which is all that four banks give before sharing. On the workload's real addresses, though, 31 to 39% of the
served requests at four to six lanes share a word that another request won, so the model passes at every value,
six lanes narrowly. The bench on the trial RTL agrees up to five lanes and misses at six. Three lanes come nearest
30,000 cells and pass both, so ``LANES`` is 3. The sign-off run of the bench on the commit that set ``LANES`` to 3
prints ``FIGURE evals_per_lane_cycle 0.6247``.

Size
----

At ``LANES`` = 3 the design is about 1.6 times the estimate of 30,000 cells. The synthesis of the layout flow gives
47,977 standard cells, 8,614 of them registers, for the frozen RTL (Layout runs, run 10), under the ceiling of 60,000,
at which the sign-off's size check stops (1.5 times the 40,000 planned cells). The last changes before freeze added
1,956 cells to the 46,021 of run 09, most of them for the landmark motion of the track table (section Tracks). Nothing
was added to the design or left out of it to move the count. Most of the excess is multiplexing that the structure of
the plan asks for. Every lane reads any node or leaf of either node file buffer through its own read port, and every
requester of the crossbar picks its byte from the four 64-bit capture registers of the banks. In the trial synthesis
the node file took 6,187 cells at three lanes and 7,568 at four, and the pixel crossbar 5,833 and 7,488, against about
3,600 for a lane itself. All three grow with ``LANES``, and each further lane added about 8,000 cells.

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

As an example at three lanes, one stage-0 tree costs 11,881 x 4 = 47,524 evaluations, about 25,400 cycles at the
measured 3 x 0.62 = 1.87 evaluations per cycle. A wave of 24 windows passes one tree in 24 x 4 / 1.87 = 51 cycles,
which is well above the 19 reads of the next tree's load.

Bitmap order between stages
---------------------------

Stage s+1 may read a bitmap word only after every stage-s window of that word has written its pass bit. The
sequencer keeps this rule with a barrier. Stage s+1 starts only when the walk of stage s has ended, every lane is
idle and the last pass bit is written. Stalling stage s+1 before the lowest word that still has a stage-s window
in flight would be enough, but the barrier is simpler and costs only the drain of the last wave of each stage.

Without this rule a window can come back to life. Take three lanes and a word whose bits 0 to 40 are set after stage
s-1. In stage s, wave A takes the first 24 windows of the word, and wave B takes the other 17 with 7 more from the
next word. If stage s+1 read the word after wave A had written but before wave B had, it would still see B's windows
as survivors, run them, and write a 1 for any of them that passes stage s+1, even where wave B had rejected it.

Refinement and the throughput figure
------------------------------------

Refinement starts after the last stage of the tile and runs inside the measured time. The five landmark trees of
one round are independent, so the landmark unit interleaves the five walks over its node, leaf and pixel ports,
and each walk's read latency is covered by the others. Each walk takes about 31 cycles for one tree.

The throughput figure is the number of detector node evaluations divided by ``LANES`` and by the cycles of the run. A
tile's cycles are counted from the cycle in which its start header is sent on ``dl_in`` to the cycle in which word 7
of its tile-done record leaves on ``ul_out``, and a run of several tiles sums both over its tiles. The evaluations are
the tile-done records' counts. The workload run of the bench prints ``FIGURE evals_per_lane_cycle X``, and the goal
``bench_evals_per_lane_cycle`` is at least 0.4 on the frame workload (the bench case workload, Alchiba-FDE reference
model document, section The frame workload) with refinement running.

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
Release 1.6 doubles the node store (section Release 1.6: the large-model derivative).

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

Bits that the tables do not list are ignored. Detector offsets are positions in the 20x20 window (0 to 19 in a valid
model). Landmark offsets are signed 5-bit steps from the anchor.

Leaf store
----------

The leaf store has 512 words. Leaf j (0 to 15) of tree t is held in word 4t + j/4, bits 16(j mod 4)+15 to
16(j mod 4). A detector leaf is a signed 16-bit score. A landmark leaf holds dx in bits 7 to 0 and dy in bits 15
to 8, both signed Q3.4. Words 192 to 511 are unused.

Track table
-----------

The track table macro holds 16 entries of four words each, entry e in words 4e to 4e + 3, and uses the first
three words of each entry.

===== ======== ==========================================================
Word  Bits     Contents
===== ======== ==========================================================
0     2:0      level
0     13:3     centre x
0     24:14    centre y
0     32:25    last frame
0     40:33    hits
1     59:0     landmark x from the window centre, rx_k in bits 12k+11 to 12k
2     59:0     landmark y from the window centre, ry_k in bits 12k+11 to 12k
3              unused
===== ======== ==========================================================

The landmarks are stored relative to the centre of the face's window, rx_k = x_k - 16 (wx + 10) and
ry_k = y_k - 16 (wy + 10), as 12-bit two's complement (signed Q7.4). A landmark lies in 0 to 2,047 and the centre
in 160 to 1,888, so rx_k and ry_k lie in -1,888 to 1,887 and always fit. The track table reads words 1 and 2 back
when a face matches the entry, to compute the landmark motion (section Tracks). The valid bits are registers,
because reset and BIST start must clear all of them at once.

A model outside the ranges above is not supported. Examples are S = 0, a stage with 0 trees and a stage whose
trees run past tree 47 (tree 111 in release 1.6).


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

Refinement timing
~~~~~~~~~~~~~~~~~

The landmark unit refines one face at a time and runs the five walks of a face in parallel. A face's refinement
starts in the single cycle in which ``u_landmark_unit.phase`` is ``PHASE_INIT`` with ``u_landmark_unit.face_cursor``
equal to the face index. It ends in the first later cycle in which ``u_landmark_unit.phase`` is ``PHASE_OUTPUT``.
The face's ``face_valid`` rises at the end of that cycle and the next face's ``PHASE_INIT`` cycle follows at once,
because with R >= 1 the track table has taken the previous face by then unless the record queue is full. With
R >= 1 rounds, and when no pixel pair of the face is split (below), the refinement takes exactly

.. code-block:: text

   D = (4 x 7 + 3) x R + 7 = 31 R + 7 cycles

counted from the ``PHASE_INIT`` cycle (cycle 0) to the first ``PHASE_OUTPUT`` cycle (cycle D). With R = 0 the walks
end at once and D = 2. The bench cases use R = 1, so D = 38. The terms are as follows.

========= ===========================================================================================================
Cycles    Step
========= ===========================================================================================================
7 a node  The node read is granted in cycle g, ``ns_rd`` is high in g+1 and the node word arrives in g+3. The pixel
          pair is requested in g+4 (``px_req``) and granted in that cycle (``px_gnt``), ``px_rsp_valid`` comes in g+6,
          and the node test in g+7 grants the next node read.
3 a leaf  The leaf read is granted in the node test cycle t of the fourth node, ``ls_rd`` is high in t+1 and the leaf
          word arrives in t+3. That cycle moves the landmark and grants the root read of the walk's next tree.
7 fixed   One cycle from ``PHASE_INIT`` to the first node read, four more because walk k starts k cycles after walk 0,
          one for the last walk's done state and one for the change to ``PHASE_OUTPUT``.
========= ===========================================================================================================

A node step takes 7 cycles and a tree 31, so the five walks, one cycle apart, never ask for the node, pixel or leaf
port in the same cycle. A leaf read is therefore granted in the node test cycle of its walk, and a leaf read that
waited even one cycle for the leaf port would add a cycle to every tree, giving 32 R + 7.

A pixel pair is split when its two pixels, after clamping, lie in different words of one bank. The bank arbiter then
grants pixel b one cycle after pixel a (Alchiba-FDE interface document, section Where requests meet). The pixel port
stays busy for that cycle, and the split walk and every walk that queues behind it for the pixel port lose a cycle.
How much a face loses depends on which walks and steps are split, so the formula is exact only for faces without
split pairs. The two cases of the faces run, manyfaces and tracks, are generated with no split pair on any face.

At the pins, with R >= 1, word 0 of the face record of face i leaves on ``ul_out_data`` exactly D + 1 cycles after
word 0 of the face record of face i-1 of the same tile, where D is face i's refinement time, as long as neither word
waits for up-link credit or for a passed word. With R = 0 the track table sets the pace, and word 0 of face i leaves
exactly 28 cycles after that of face i-1, under the same conditions.

Tracks
------

The start command gives the job's frame number, tile origin (x, y) and pyramid level. Tracks are matched in level
coordinates, so a face in one tile is matched with the same place in another tile of the same level. Each face is
handled in face order:

1. Its centre is cx = tile x + wx + 10 and cy = tile y + wy + 10 (11 bits).
2. It matches the lowest-index valid entry with the job's level, ``|cx - ecx| <= 8`` and ``|cy - ecy| <= 8``.
3. A matched entry takes cx, cy, the landmarks and last frame = job frame, and its hits become min(hits + 1, 255).
   The face is not new. Before the entry's landmarks are replaced, the landmark motion is computed from the
   stored ones (old_rx_k, old_ry_k) and the face's own (rx_k, ry_k, from the centre of its window, as in section
   Memory map, Track table):

   .. code-block:: text

      m = min(511, sum over k = 0 to 4 of |rx_k - old_rx_k| + |ry_k - old_ry_k|)

4. Without a match the face takes the lowest-index invalid entry. When every entry is valid it takes the entry
   with the largest age = (job frame - last frame) mod 256, the lowest index among equals. The entry takes the
   level, cx, cy, the landmarks and the last frame, with hits = 1, and the face is new, with m = 0.

The face record carries the entry index, the new flag, the hits and the landmark motion m. For example, a face
whose landmark 0 moved from (24, -40) to (27, -44) against its window centre while the other four stayed put has
m = 3 + 4 = 7, that is 7/16 of a pixel in all. Accepted faces of one tile are at least 10 apart in x or y while a
match needs both within 8, so two faces of one tile never match the same entry. All entries are invalidated at
reset and when BIST starts.

The track table handles one face in 27 cycles, counted from the first cycle of the landmark unit's ``face_valid``
to the cycle in which the record is offered to the record queue, which takes it at once when it has room.

===== ==============================================================================
Cycle Step
===== ==============================================================================
0     face taken, centre and relative landmarks registered
1-16  reads of word 0 of entries 0 to 15 issued
17-19 last words arrive, match and oldest entry kept
20    entry chosen
21-22 reads of words 1 and 2 of the chosen entry issued, for every face
23-25 words 0, 1 and 2 written
26    the y half of the motion added and saturated
27    record offered
===== ==============================================================================

The two reads of the stored landmarks add 3 cycles to the 24 that the table took without them. The table works
on a face while the landmark unit refines the next one, which takes 38 cycles or more when R >= 1 (section
Refinement timing), so the face records still follow one another at the pace of the refinement. Only the track
update of a tile's last face adds to the tile's time, and the throughput model, which now counts 3 more cycles
for it, gives the same figures as in section Choice of LANES.

Records
-------

A copy sends one face record per accepted face, in face order, and after them one tile-done record for each start
command taken. Error records report dropped packets. All records are eight words, and their formats are in the
Alchiba-FDE interface document, section Records.

Packets that a busy copy or a copy in BIST claims are dropped and counted, and so are claimed packets with a
reserved command. The count is a 16-bit saturating register with three cause bits, held outside the record queue,
so a drop never needs room in the queue. Whenever the count is non-zero and the record unit has room, one error
record carrying the count and the causes is queued, and the count restarts with the drops that arrive after that
cycle. Several drops can therefore share one record, and the sum of the counts over the error records equals the
number of drops (as long as no count saturates). A drop with more than one cause sets every cause bit that
applies.

The record unit queues two records. A face or tile-done record takes a free slot first, and an error record takes one
only in a cycle in which neither is offered. The record at the head leaves one word a cycle, and its slot frees at the
edge from which word 6 is driven on ``ul_out``, when word 7 enters the record unit's output register. The copy becomes
idle one cycle after its tile-done record is queued.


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
the sender is the copy below, which leaves reset 11 cycles after this copy (two registers of ``rst_n_out`` and its
own capture and stretch). With this copy's reset ending at edge R, the down-link receiver returns its first credit
in the cycle after edge R+3 and the up-link receiver in the cycle after edge R+14. A receiver that waited only for
its own reset would hand its 8 credits to a copy below that still ignores them, and the up-link would stay empty
forever (finding D1 in the Alchiba-FDE design review).

Reset returns every unit to idle. Credit counters are 0, buffers and the record queue are empty, the drop count and
its causes are 0 (drops not yet reported in an error record are lost), all tracks are invalid and ``bist_fail`` is
cleared. Packets and records in flight when reset is asserted are lost. The SRAMs keep their contents, but a tile or
model write that the reset cuts leaves its store partly written, so it must be sent again.

The block has one clock and one reset, so a reset always covers the whole copy. The scaler's down-link sender and
the chip's up-link receiver at the top of the column must be reset with the top copy, stretch the reset in the
same way and return their first credits four cycles after their reset ends (see the Alchiba-FDE integration
notes). The chip's up-link receiver therefore keeps R+3, because its sender is the top copy, which shares its
reset.

BIST
----

``mbist`` runs a March C- on all eight SRAMs in parallel through their BIST ports: up(w0), up(r0, w1), up(r1, w0),
down(r0, w1), down(r1, w0), up(r0), with solid backgrounds. The 64x64 macro runs the same sequence over its 64 words.
The march has 10 operations per word at one operation a cycle. Every BIST read loads the wrapper's capture register,
and the wrapper compares the captured word with the background in the next cycle. Nothing therefore follows A_DOUT but
the capture register, and the error of a read sets its ``bist_fail`` bit in the fourth cycle after the read.
``bist_done`` rises 5,125 cycles after BIST starts: one cycle to enter, 5,120 for the operations on the 512-word
macros and four for the error of the last read. That is 44.6 us at 8.70 ns.

``bist_en`` is a level. A rising ``bist_en``, or ``bist_en`` high at reset release, takes effect only once the copy is
idle. The copy is in BIST from then until the SRAMs are back in functional mode, about three cycles after the falling
``bist_en`` has been captured, and ``bist_done`` falls one cycle after that capture. A start command decided in the
same cycle as the request wins, and BIST waits for its tile (the cycles are in the Alchiba-FDE interface document,
section BIST). When BIST starts while a taken tile or model write is still arriving, the rest of that packet writes
nothing and is not counted as a drop. Every A_MEN and A_BIST_MEN is low for at least one cycle on each side of a
change of A_BIST_EN, as the SRAM datasheet requires. The links keep passing traffic during BIST, and claimed packets
are dropped and counted. BIST destroys the contents of every SRAM and invalidates every track, so the model and the
tile must be loaded again. The pin-level behaviour is in the Alchiba-FDE interface document, section BIST.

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
so every gated register shifts in scan mode. Release 1.2 adds the gates that synthesis infers (section Release
1.2: power recovery).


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
columns, their halos and the channels. The height was derived from the area, so that standard cells plus macros
took 53% of the core without its notch, and the outline was fixed at RTL freeze at the die that this rule gave for
the 46,021-cell netlist of runs 07 to 09: 1,903.20 x 1,961.82 um, a bounding box of 3,733,736 um2. The floorplan
script now takes these figures as settings and prints the utilization of the netlist in them.
The derivation below uses the cell area of run 07, as the synthesis of the layout flow reports it before the
scan swap.
Coordinates are die coordinates in um, with the origin at the south-west corner.

======================================= ================================================ ==================
Item                                    Arithmetic                                       Result
======================================= ================================================ ==================
512x64 macro                            kit abstract                                     784.48 x 191.34 um
64x64 macro                             kit abstract                                     784.48 x 64.36 um
SRAM area                               7 x 784.48 x 191.34 + 784.48 x 64.36             1.1012 mm2
cell area                               synthesis of run 07, before the scan swap        0.7620 mm2
core width                              110 link channel + 10 halo + 784.48 + 200        1,898.96 um
                                        centre channel + 784.48 + 10 halo
core width on the site grid             3,957 sites of 0.48 um                           1,899.36 um
notch allowance in the core             (400 + 1.92) x (480 + 2 x 3.78)                  0.1960 mm2
core height                             ((0.7620 + 1.1012) / 0.53 + 0.1960) / 1.89936    1,954.26 um
                                        = 1,954.1 um, rounded up to 517 rows of 3.78 um
die                                     core plus 1.92 um east and west and 3.78 um      1,903.20 x
                                        north and south                                  1,961.82 um
notch                                   x from 1,903.20 - 400, y from 1,961.82 / 2 - 240 x 1,503.20 to
                                                                                         1,903.20,
                                                                                         y 740.91 to
                                                                                         1,220.91
core notch on the site and row grid     x from 1,500.96, y 737.10 to 1,224.72            400.32 x 487.62 um
utilization                             1.8633 / (1.89936 x 1.95426 - 0.40032 x 0.48762) 0.530
======================================= ================================================ ==================

The last RTL changes before freeze (the BIST compare behind the capture register and the landmark motion of the
track table) brought the netlist to 47,977 cells and 0.7908 mm2 (run 10), so the frozen netlist starts at
(0.7908 + 1.1012) / 3.5166 = 0.538 of the fixed outline's core, 0.8 points above the 53% that derived it. The
floorplan check allows up to 0.55 in the fixed outline. Beyond that the outline would have to be derived again.

The cells fill 32.7% of the core area left beside the macros (0.7908 of 2.4154 mm2), before halos, which leaves
room for the hold cells and the buffers of the long link and crossbar wires. After the scan swap and repair,
cells and macros take about 0.59 of the core. With the plan's estimate of 0.63 mm2 of cells the same rule gave
a die 1,833.30 um tall, so the larger design costs about 130 um of height.

Macros
------

The SRAMs stand in two columns with the 200 um centre channel between their edges. Each column is four macros
high, and every macro has a halo of 10 um, which lies inside the channels. The west column spans x = 121.92 to
906.40 and the east column x = 1,106.40 to 1,890.88, which leaves the east halo of 10.40 um to the core edge.

=== ============== ============= ============= ========== ================== =======================
Row West column    East column   Orientation   Lower y    Pins face          Capture registers
=== ============== ============= ============= ========== ================== =======================
0   node store 0   node store 1  MX            1,674.54   north channel      node store, loader
1   tile bank 0    tile bank 1   R0            1,462.86   central band       tile banks
2   tile bank 2    tile bank 3   MX            275.94     central band       tile banks
3   leaf store     track table   R0            64.26      south channel      leaf store, track table
=== ============== ============= ============= ========== ================== =======================

In R0 the kit's macros have their signal pins on the south edge, so MX turns them north. Rows 0 and 1, and rows 2
and 3, stand back to back, 20.34 um apart on the row grid. The instances are ``u_node_store.u_macroK.u_macro``,
``u_tile_store.u_bankK.u_macro``, ``u_leaf_store.u_macro.u_macro`` and ``u_track_table.u_macro.u_macro``. The
track table macro is 64.36 um tall, so the space above it in the east column of row 3 holds standard cells.

The vertical sizes add up as follows. The south channel is 60 um and the north channel 90 um, rounded to whole
rows. The north channel is deeper because the node store buses run along it to the centre channel (run 08).

=========================== ===================== ============================
Region                      y                     Height (um)
=========================== ===================== ============================
core margin                 0 to 3.78             3.78
south channel               3.78 to 64.26         60.48 (16 rows)
rows 3 and 2                64.26 to 467.28       2 x 191.34 + 20.34
central band                467.28 to 1,462.86    995.58
rows 1 and 0                1,462.86 to 1,865.88  2 x 191.34 + 20.34
north channel               1,865.88 to 1,958.04  92.16
core margin                 1,958.04 to 1,961.82  3.78
=========================== ===================== ============================

The central band holds the lanes and the node file at its centre, the arbiter between them and the bank pins, the
crossbar, the sequencer, the landmark unit and the record logic. The plan expected a band of about 890 um, and the
larger design makes it 996 um. The notch bites only into the east end of the band, about 270 um from the macros
above and below it, away from the links and the lanes.

The link channel, 110 um wide, runs the full height along the west edge beside the west column. The down-link and
up-link registers sit at its north and south ends, and the buffers and the decoder sit at the west end of the
band. Model writes to the node and leaf stores run along it to the north and south channels, and BIST data is
generated beside each macro.

Capture strips
--------------

The 512x64 read leaves only about 1.3 ns of the period for wire and skew (section Timing budget), so the read
capture registers must sit at the macro pins. Each SRAM wrapper's registers (the read capture and the BIST
compare, 70 in every wrapper) are held in a strip 30.24 um deep along the macro's pin edge, just beyond the halo.
The BIST compare reads all 64 bits of the capture register, so the 64x64 wrapper keeps all of them too. The strip
faces the central band for the tile banks and the north or south channel for the other four macros. The wrappers'
gates are left free and follow by wire length. Without the strips the placer pulled these registers toward the
logic that reads them, hundreds of microns from the macro.

==== ============================== =============== ==================
Run  Capture registers              Cells           Placed WNS (ns)
==== ============================== =============== ==================
02   free                           54,172          -2.316
03   in strips                      54,172          -0.272
05   in strips, setup repair        54,172          +0.168
07   in strips, the flow as it is   46,029          +0.160
==== ============================== =============== ==================

All four runs are recorded in Layout runs, at the slow corner with an ideal clock. Runs 02 to 05 used a netlist
of an earlier RTL at four lanes.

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

The global route of run 07 on Metal2 to Metal5 has no overflow and uses 18.5% of the tracks (Layout runs). The
tightest spot of the earlier runs is the north mouth of the channel beside node store 0, where the node store's
read data turns into the channel, at 127% of what detailed routing can fill in run 05. It is the first place to
look once the block is routed, and no detailed route has been made yet.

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

Every signal pin but ``clk`` meets a buffer of its own (``sg13g2_buf_4``) next to the pin, so that the chip sees
the same cell behind each of the 235 pins and no register or long wire hangs on a pin. The buffers go in with the
scan chains, after the first global placement, and the buffer and the net between it and its pin are held from
then on, so that repair and hold fixing work only behind the buffer. The stage checks of placement and of the
ECO fail on a pin without its buffer. Run 09 added such buffers to 66 pins by an ECO on the routed database. From
run 10 on they come from placement, and the ECO stage takes only the last violations.

Each of the eight scan chains ends on a register that the RTL resets, the nearest one to its ``scan_out`` pin
among the down-link's credit counters, so that ``scan_out`` is known once reset has run. No SRAM capture register
or node file word, which have no reset, drives a ``scan_out`` pin.


Power
=====

The supply pins of the block are TopMetal1 straps that run north to south over the whole die at one pitch, so
that abutted copies join. Over the notch the straps stop at its north and south edges, and each piece still
reaches its own die edge. Metal5 runs parallel to the Metal1 rails of the standard cells, and the grid builder
cannot tie straps to rails of the same direction. The rails therefore join the TopMetal1 straps directly, through
via stacks where they cross, and Metal5 straps are laid over the SRAMs only, east to west. They cross every
Metal4 supply stripe of the macros (VDD!, VDDARRAY! and VSS!) and connect up to TopMetal1. Signals are routed on
Metal2 to Metal5 (Metal1 holds the rails and the cell pins), and TopMetal2 is left to the chip.

================= ============== ======== ========================================================
Layer             Direction      Width    Pitch
================= ============== ======== ========================================================
Metal1 rails      east to west   0.44 um  every row
Metal5 straps     east to west   2.2 um   30.24 um per net, VDD and VSS half a pitch apart, over
                                          the SRAMs
TopMetal1 straps  north to south 3.6 um   75.6 um per net, VDD and VSS half a pitch apart, 25 of
                                          each over the 1,903.20 um die
================= ============== ======== ========================================================

Static drop is at most 3% per rail, split between the block and the chip because their drops add. The block takes 2%
from the feed points to any cell or macro pin, and the chip takes 1% from its supply to the feed points. The feed
points are the crossings of the block's TopMetal1 straps with the chip's TopMetal2 straps, assumed east to west with a
strap of each rail every 200 um, VDD at y = 100 + 200k and VSS at y = 200 + 200k (k = 0 to 8). The block's IR run
feeds each rail only at these points and not over whole straps, and the sign-off holds each rail to the block's share
of 2%.


Fill
====

Release 1.1 adds fill to the routed layout of release 1.0. It is an ECO on the release 1.0 database: the RTL and
every script that builds that database stay as they are, and ``make filled`` adds the fill in ``build/fde/filled``.
Nothing but fill changes, which the sign-off configuration ``signoff/fde-filled.toml`` holds in its [frozen]
table and the own check ``fill_only`` holds line by line in the DEF.

The fill meets the kit's density rules on every layer but TopMetal2, which is the chip's. Metal1 to Metal5 get
tiles of 3 x 3, 3 x 1, 2 x 1 and 1 x 1 um, the strips along each layer's routing direction, 0.42 um from other
metal and 0.45 um from each other. TopMetal1 gets the 5 x 10 um tiles of the kit's own fill tool. Activ and
GatPoly get tiles only where no cell is placed, because the standard fill cells already draw both and a fill
shape may not lie over a cell. The SRAMs draw their own Metal1 to Metal4, and no fill goes into them there.

Fill slows every wire that it comes near, and the clock tree most, because it spreads the insertion delay
between the port registers. Trials on the release 1.0 layout (run 12) set one clearance: metal fill keeps 1 um
from clock wires on their own layer, the most that keeps Metal2 above the kit's 35%. The link channel and the SRAM
read buses keep the kit's 0.42 um, because the fill took 11 ps from the input hold and 33 ps from the SRAM read
path, far inside their margins.

The sign-off command's extraction does not see fill. The block with fill is therefore timed with our own
extraction, which treats each fill shape as part of the ground net and so bounds the fill's effect from above.
The sign-off run of the filled layout (no fill in its extraction) bounds it from below.


Release 1.2: power recovery
===========================

Release 1.2 is the same block at the same clock, outline, pins, macro places, power grid and cycle timing, with
most of its registers behind clock gates. Release 1.0 gates 3,389 registers behind the 106 gates of the RTL, and
3,519 registers with a load enable sit on the free-running clock, where their clock pins draw 17.3 of the block's
78.4 mW (run 14). Release 1.2 is laid out afresh in ``build/fde-lowpower`` from the same RTL, with its own
synthesis script and settings, and is filled by the fill ECO of release 1.1. The release 1.0 scripts and settings
stay as they are, so ``make final`` and ``make filled`` still give releases 1.0 and 1.1.

Synthesis turns every load enable that at least four register bits share into a gate (``sg13g2_slgcp_1``), the
kit's gate with a test enable. A gate costs its clock pin in every cycle and its output in every open cycle, and
four bits pay for it up to an enable share of 0.72, above every unit's share on the workload (run 14). Each gate
opens in the cycles in which its registers load, so a register that resets synchronously sees a clock in reset,
and the layout ties every gate's test enable to ``scan_en``, so every gate is open in ``shift`` and each chain
shifts as in release 1.0. Two groups that the RTL clocks in every cycle get an enable by a patch in
``eco/lowpower``, applied to a copy of the RTL, because nothing reads their loads in most cycles:

========================================= ==== ===============================================================
Registers                                 Bits Enable
========================================= ==== ===============================================================
``u_packet_decoder`` store write data,    77   loaded only in the cycle before ``load_valid`` is set, the only
address and target                             cycle in which a store reads them
``u_landmark_unit.scan_mask``             64   held once empty, when it would only load its own zero
========================================= ==== ===============================================================

Neither patch changes what the block does at its pins in any cycle. The testbench, its coverage and its mutants
run on the patched RTL, and the equivalence checker proves the layout against it.

A gate sees the clock before the registers behind it, so its enable has a little less than a cycle. The gates
are placed beside their registers, and their enables are timed at every corner in both modes like any other
path. The mean clock arrival at the registers now follows the gated branches, so before the ECO the layout brings
every port register that lies outside -40 to +15 ps of that mean back toward it. The clock pin (its own, or its
gate's) moves to a nearby leaf of the tree, or gets a buffer, or its leaf driver is sized up. The window leans
early because the fill moves port registers by up to 62 ps later against the mean (run 15).


Timing budget
=============

All figures are for the slow corner unless a row says otherwise. They come from the kit's Liberty tables and the
plan, and they are estimates until the routed runs replace them. Run 07 (Layout runs), placed with an ideal clock,
meets setup by 0.160 ns, and its worst hold of -0.488 ns, all on SRAM data inputs, is left to the hold repair
after the clock tree. No clock tree, route or fast-corner run has been made yet.

================================== ==============================================================================
Path                               Budget
================================== ==============================================================================
SRAM clock to captured read data   6.52 ns at 0.3 ns clock slew and up to 10 fF (slow table), 6.85 ns with the
                                   5% derate. With 0.26 ns uncertainty and about 0.28 ns scan-flop setup,
                                   8.70 - 6.85 - 0.26 - 0.28 = 1.31 ns remain for wire and skew, so the capture
                                   flop sits at the pin. Placed, the read data arrives 6.76 to 6.81 ns after the
                                   clock edge (runs 02 and 03).
Lane request to SRAM address       Arbitration in the request cycle. The address setup of -0.74 ns leaves room.
Capture register to lane           One cycle for the crossbar. The farthest bank pin (x = 121.92, y = 467.28)
                                   lies 884 + 513 = 1,397 um from the lanes at the band centre (y = 980 in run
                                   07), about 1.4 mm of wire.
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
                                   height (981 um in run 07) in one cycle.
Shift mode                         Every pin 10 ns outside (minimum 0 and -0.1 ns) at 40 ns.
================================== ==============================================================================

Port budgets count from the mean clock arrival at the registers, and port registers sit within 100 ps of that
mean at every corner. The two copies' clock trees share no cells, so their derates do not cancel in a flat run.
Each copy therefore launches its outputs at least 0.1 ns after its mean, and the flat run of two abutted copies
shows the remaining margin at the fast and slow corners. The flat run drives both clock pins from one source with
no skew between them. The Liberty models at the slow, typical and fast corners must give each port's setup, hold
and clock-to-output within 50 ps of the routed block's own timing.


Release 1.3: 125 MHz speed grade
=================================

Release 1.3 is the release 1.2 block closed at 125 MHz (8.00 ns) at the slow corner, 1.08 V, 125 C. It keeps
release 1.2's RTL (the frozen RTL with the two patches in ``eco/lowpower``), its inferred clock gates, the outline,
pins, macro places, power grid and cycle timing, so the workload still takes 151,657 cycles. Every other target
stays as it is: 260 ps setup and 50 ps hold uncertainty, 5% OCV, hold at the slow and fast corners, scan shift at
40 ns, the port budgets in absolute nanoseconds, insertion delay at most 2.7 ns, skew at most 0.6 ns, port
registers within 100 ps of the mean at every corner, 3% static drop per rail, the density rules with fill, the
Liberty models within 50 ps and the abutment of two copies. The grade's limits are ``signoff/fde-125.limits.toml``.

The port budgets are not scaled with the period. The neighbouring copy and the chip's link ends are the same logic
at the same clock, so a scaled budget would hand the block margin that the chip has not given. The grade therefore
needs the chip, the scaler's link ends included, clocked at 125 MHz too. A chip that runs the block at 115 MHz
uses the functional constraints of release 1.2's period, which the hand-off carries beside the grade's.

Release 1.3 is laid out afresh in ``build/fde-125`` with the functional constraints at 8.00 ns
(``constraints/fde_func_125.sdc``, which differs from ``constraints/fde_func.sdc`` only in the period), so synthesis
and every repair work toward the grade's clock, and it is filled by the fill ECO of release 1.1. Its settings
(``flow/grade125.mk``, ``flow/grade125.tcl``) lie over those of release 1.2. Releases 1.0, 1.1 and 1.2 are built as
before and give the same files byte for byte.

Port registers sit near the mean clock arrival by the tree's structure. After routing, each leaf of the tree that
clocks port registers is moved as a whole until its port registers lie within 20 ps of the mean
(``flow/port_tree.tcl``): an early leaf gets a delay stage in front of its driver, with the driver at the size that
lands it best, a late leaf gets its driver at another size, and a late register behind a clock gate moves to a twin
gate nearby on the same enable and test enable. The leaves are judged on the extracted routed tree with the slow
corner's capacitance times 1.12 (sign-off's scale) and times 1.15 for half the fill's effect, so that the layouts
with and without fill lie on either side of the window. The single-pin step of release 1.2 stays behind it as a
trim, in a window of 30 ps either side of the mean judged the same way (run 18).

Timing budget of the 125 MHz grade
----------------------------------

The budget is derived as that of 8.70 ns below, from the kit's Liberty tables and the plan, with the period at
8.00 ns. Every figure that does not depend on the period is the same.

================================== ==============================================================================
Path                               Budget at 8.00 ns
================================== ==============================================================================
SRAM clock to captured read data   6.85 ns with the 5% derate. With 0.26 ns uncertainty and about 0.28 ns
                                   scan-flop setup, 8.00 - 6.85 - 0.26 - 0.28 = 0.61 ns remain for wire and skew.
                                   The SRAM models ask a minimum pulse width of 0.4 ns high and low on the clock
                                   and state no minimum period, so at 4.00 ns high and low this read is the
                                   binding SRAM limit that the models state.
Lane request to SRAM address       Arbitration in the request cycle, as before. The address setup of -0.74 ns
                                   leaves room.
Capture register to lane           One cycle for the crossbar, about 1.4 mm of wire, in 8.00 ns.
Clock gate enables                 A gate sees the clock before its registers, by 0.2 to 0.3 ns, so its enable has
                                   that much less than the cycle.
Down-link ports                    3.5 ns outside for inputs and outputs, so 8.00 - 3.5 - 0.26 = 4.24 ns inside.
Up-link ports                      3.1 ns outside, 4.64 ns inside.
Reset and tie pins                 3.5 ns outside, 4.24 ns inside.
Test and BIST pins (``func``)      3.5 ns outside, 4.24 ns inside.
Port hold side                     Unchanged: minimum input delay 0 and minimum output delay -0.1 ns, both from
                                   the mean clock arrival at the registers.
SRAM input hold                    Unchanged: 0.85 to 1.05 ns at the slow corner, 0.34 to 0.41 ns at the fast one.
Link hops                          About 1 mm a cycle, in 8.00 ns.
Shift mode                         Unchanged: every pin 10 ns outside (minimum 0 and -0.1 ns) at 40 ns.
================================== ==============================================================================

The figures of the plan for each path group at 8.00 ns (release 1.2's slacks less 0.70 ns) were targets, not a
forecast. Run 17 reads release 1.2's routed layout at 8.00 ns and run 18 the first layout of release 1.3 against
them.


Release 1.4: spare cells
========================

Release 1.4 is the release 1.3 block laid out again with islands of spare cells, so that a logic fix after
tape-out can be made in metal alone. It keeps release 1.3's patched RTL, inferred clock gates, outline, pins,
macro places, power grid, constraints at 8.00 ns and testbench, and it is filled by the fill ECO of release 1.1.
It is built in ``build/fde-spare`` with its settings (``flow/spare.mk``, ``flow/spare.tcl``) over those of
release 1.3, and signed off by ``signoff/fde-spare.toml`` against release 1.3's limits and goals (at most 70.5 mW,
and the workload in exactly 151,657 cycles). Releases 1.0 to 1.3 are built as before.

Islands
-------

Every island is one row of 16 cells, 54.24 um long and about 205 um2: 14 spare gates and a flop, and a low and a
high tie cell that hold all of their inputs. The cells stand from west to east in the order tielo, nor2 0, or2,
o21ai, xor2, nor2 1, inv 0, flop, inv 1, buf, nand2 0, and2, a21oi, mux2, nand2 1, tiehi. Each cell is named
``spare_<island>_<kind>_<index>`` (for example ``spare_9_nand2_1``), and the tie nets ``spare_<island>_low`` and
``spare_<island>_high``, so later steps and checks find them by pattern.

========= ====================== ===== ================================ ================================
Kind      Cell                   Cells Inputs on the high tie           Inputs on the low tie
========= ====================== ===== ================================ ================================
nand2     ``sg13g2_nand2_1``     2     A, B
nor2      ``sg13g2_nor2_1``      2                                      A, B
inv       ``sg13g2_inv_2``       2     A
and2      ``sg13g2_and2_1``      1     A, B
or2       ``sg13g2_or2_1``       1                                      A, B
a21oi     ``sg13g2_a21oi_1``     1     A1, A2, B1
o21ai     ``sg13g2_o21ai_1``     1                                      A1, A2, B1
mux2      ``sg13g2_mux2_1``      1     A0, A1, S
xor2      ``sg13g2_xor2_1``      1                                      A, B
buf       ``sg13g2_buf_4``       1     A
flop      ``sg13g2_sdfrbpq_1``   1     RESET_B                          D, SCD, SCE (CLK on ``clk``)
tielo     ``sg13g2_tielo``       1                                      drives ``spare_<island>_low``
tiehi     ``sg13g2_tiehi``       1     drives ``spare_<island>_high``
========= ====================== ===== ================================ ================================

The outputs are left open. The islands are placed by query of the rows, the capture strips and the notch at the
floorplan stage, after the macros and before the pins, and they are fixed before global placement. Every spare cell
but the flop is marked do-not-touch, and so are both tie nets, so repair, buffer removal, the port tree step and the
fill neither move, resize nor remove them. The flop is left without that mark, because the tree builder stops on a
fixed sink that it may not touch, but it is fixed in place like the others.

Grid and reach
--------------

Islands stand on every other point of a square grid of 200 um pitch centred on the core. Every point of the core
lies within one pitch of a point of such a checkerboard, measured along x plus y. Each island takes the free place
on a row nearest to its grid point, at most half the pitch away, and keeps 10 um from the core edges and the notch,
4 um from the capture strips and 20 um from other islands. Points with no free place within that distance (the
macros and their halos) get no island. The floorplan step (``flow/spares.tcl``) then walks every other row in steps
of 20 um, and while a row point lies more than 220 um from the middle of every island, it places one more island at
the free place nearest to that point. A reach equal to the pitch added 24 islands (67 in all), most of them in the
narrow north, south and link channels, so the reach is set at 220 um.

A spare of one kind may sit anywhere along its island's row, so the spare reach check (``make spare_reach``)
allows 220 + 54.24 / 2 = 247.12 um from a logic cell to the nearest spare of each kind. The check also holds every
island to the floorplan: whole, every cell at its floorplan place and fixed, every input on its own island's tie
and every spare flop clocked from ``clk`` through tree buffers and inverters alone. In the final and filled DEFs
of run 23 all of these hold:

=============================================== ================================================
Figure (run 23)                                 Release 1.4
=============================================== ================================================
islands                                         62 (43 on the grid, 19 more for the reach)
spare instances                                 992
spare cell area                                 12,711.69 um2
share of the final netlist's standard cells     1.88%
share of its cell area                          1.31%
utilization added over the notched core         0.361 points
largest distance to the nearest spare of a kind 208.7 um (inv) to 217.3 um (and2, buf), at most
                                                247.12 um
=============================================== ================================================

Spare flops
-----------

The spare flop's clock pin is on the net of the ``clk`` port from the floorplan on, so the tree builder takes it
as a sink of an ungated leaf, and an ECO that uses the flop changes no clock net. Its reset is tied inactive and
its data, scan data and scan enable are tied low. Spare flops are outside the scan chains. A flop that an ECO
takes into use is therefore not scanned: its own faults and the logic whose value it captures are not covered by
the scan test. Its reset also stays tied inactive unless the ECO connects ``RESET_B`` to a reset net as well.

Scan chain ends
---------------

In release 1.3 one chain started on an SRAM capture register behind a small clock gate, and that register alone held
the port registers' margin at the slow corner (section Clock tree of release 1.4 below). In release 1.4 every chain
starts and ends on a register that no clock gate clocks. The head is the ungated register of the chain nearest to
its ``scan_in`` pin, and the end is the ungated register with a reset nearest to its ``scan_out`` pin. The down-link
has only seven ungated registers with a reset, so the up-link's ``credits_owed`` and ``stored`` registers join the
candidates for the end. The chains hold 1,076 or 1,077 flops, as in release 1.3. ``scan_out`` is known once reset
has run, but note that ``credits_owed`` resets to 8, so a chain that ends on its bit 3 reads 1.

Clock tree of release 1.4
-------------------------

With the spare flops among its sinks, the tree builder first kept to buffers of one family and built 11 levels
with 1.88 to 2.09 ns of latency, which left too little skew for the port tree step. Given the cells of release
1.3's tree by name (``-buf_list``), it built 10 levels. The clock tree check on the filled layout, with the fill
grounded, gives:

========================================== ==================== ====================
Figure (fill grounded)                     Release 1.3 (run 21) Release 1.4
========================================== ==================== ====================
insertion delay, slow corner               2.062 ns             2.173 ns
skew over all sinks, slow corner           0.272 ns             0.260 ns
port registers from the mean, slow         80 ps                57 ps
port registers from the mean, typical      71 ps                44 ps
port registers from the mean, fast         62 ps                44 ps
========================================== ==================== ====================

The worst port register at the slow corner is ``u_mbist.bist_fail[4]``.

Checks of the spare cells
-------------------------

The equivalence check and the RTL check of the sign-off logic group, and the equivalence step of CI, pass on the
placed release 1.4 netlist with the spare flops in it. Both count the 8,614 registers of the synthesized netlist
and leave the spare flops out, because nothing reads them, so the islands are not added to the synthesized
netlist. The sign-off structure check finds no constant output and no unread input among the spare cells. An
``[[allow]]`` entry for them fails as matching nothing, so the configuration lists none (a trial recorded in run
23). The 62 spare flops add clock pins that the power check counts against the same bar. Every other check and
figure of release 1.3 applies to release 1.4 at 8.00 ns.


Release 1.4.1: a metal-only ECO
===============================

Release 1.4.1 makes one logic change on the routed release 1.4 database with metal and via changes alone, from
the spare cells, and is filled and signed off with the base layers held to the filled release 1.4 layout. It is
built in ``build/fde-metal-eco`` (``eco/metal_eco/metal_eco.mk``) and signed off by ``signoff/fde-metal-eco.toml``
with the limits and goals of release 1.4. Releases 1.0 to 1.4 are built as before.

ECO procedure
-------------

A metal-only change is a stage on the routed, unfilled database of release 1.4. The filled 1.4 layout serves only
as the start of the frozen check, because new wires on the filled layout would meet its fill. The RTL change is a
patch in ``eco/``, with its reason at its head, which ``make`` applies to a copy of the RTL. A fresh synthesis of the
patched RTL is the reference of the equivalence check, and the RTL check reads the patched RTL. The stage
(``flow/metal_eco_nets.tcl``, ``flow/metal_eco.tcl``) works as follows:

1. It finds the nets to change by query in the routed netlist: by the pins of the RTL's named instances, and where
   synthesis gave a net no usable name, by the logic that the net computes.
2. It takes the spare of the needed kind that lies nearest to every pin that the change joins (x plus y, summed),
   among the spares whose inputs are still on their island's tie.
3. It lifts the do-not-touch mark, moves the spare's inputs and output onto the nets, and sets the mark again.
4. It destroys the wires of every net whose pins changed, the island's tie net included, routes them again by
   incremental global routing and detailed routing, and checks antennas.
5. It extracts the layout and times the changed paths at 8.00 ns before and after the change.

The fill ECO of release 1.1 then runs on the result and redraws the metal fill around the new wires. The [frozen]
table of the sign-off starts from the filled 1.4 layout and keeps the ports, placement, base layers, clock tree,
pins, pin order and outline, with TopVia1, TopVia2 and TopMetal2 untouched. No cell is added, moved, resized or
removed, so a timing fix inside the ECO can only put a spare buffer into the path. The spares that an ECO uses are
listed in ``reports/final/spare_used.txt``, and the spare reach check leaves them out of its tie rule.

The oldest-entry gate's enable
------------------------------

The hand-made gate ``u_track_table.u_oldest_gate`` clocks the oldest entry and its age while the track table
reads the 16 entries for a face (section Tracks). ``make gate_activity`` has found its enable unknown in 83
workload cycles on every netlist since release 1.0, because the search compares the age read from rows that were
never written. The oldest entry is chosen only when all 16 entries are valid, so release 1.4.1 lets the search
run only then: the enable gains the condition that every entry is valid (``eco/metal_eco/track_table.patch``).
The choice, the records and the cycle timing stay as they were, and no port sees a change, so the locked
testbench must pass unchanged with the workload in exactly 151,657 cycles. The gate activity bar that the change
must meet is given in the Alchiba-FDE verification document, section Releases 1.4 and 1.4.1.

The condition cannot change in the middle of a search. The valid bits change only at the decision that follows
the search, at reset and at the clear when BIST starts. A reset stops the search and leaves the table empty. A
BIST request takes effect only once the copy is idle (section BIST), so the clear never falls inside a search.
A search therefore never starts with the table full and ends with it not full: it runs with the gate open from
entry 0 to entry 15, or with the gate shut throughout. The oldest entry and its age take no reset value, and the
gate needs no reset term, because a search of a full table always loads them at entry 0, and with a free entry
the choice does not read them.

In release 1.4's routed netlist the stage finds the enable as the net on the gate's ``GATE`` pin
(``u_track_table.u_oldest_gate._24_``). For the condition it evaluates the truth table of all 2^16 values of the
valid registers on every net whose logic holds only those registers (49 nets). ``u_track_table._0325_`` is high
exactly when all 16 are valid, so one AND gate is enough. Had no such net been found, the stage would stop,
because the change would then need the gates of two islands. The stage took ``spare_9_and2_0``, 535 um from the
gate and both drivers (x plus y, summed). Its A input takes the old enable, B the condition, and X drives the
gate's ``GATE`` pin through the new net ``u_track_table.oldest_enable_valid``.

=========================================== ==================================================
Result (run 25)                             Release 1.4.1
=========================================== ==================================================
nets routed again                           old enable 146.9 um, all valid 257.9 um, new net
                                            144.0 um, ``spare_9_high`` 44.5 um
routing and antenna violations              0 and 0
enable setup slack, slow corner             2.894 ns before, 2.435 ns after
enable hold slack, fast corner              0.407 ns before, 0.520 ns after
=========================================== ==================================================

The slacks are read with the layout's own extraction. The frozen check of the release 1.4.1 sign-off gives
no cell added, moved, resized or removed against the filled release 1.4 layout, and five nets rerouted (run 25). Releases 1.4 and 1.4.1 each get the hand-off views, and ``make handoff`` builds those of release 1.4.1.


Release 1.5: the compact derivative
===================================

Release 1.5 is release 1.4.1 in a shorter outline, for a chip that wants the column of three copies about 1 mm
shorter. It keeps the function, the RTL of release 1.4.1 (the release 1.2 patches and the ECO patch, synthesized
afresh), the clock at 8.00 ns, the eight macros with their columns, orientations and pin edges, the north and south
pins, the spare islands and the testbench. Its outline, west pins and feed points change, so it does not replace
release 1.4.1 in a chip that is already floorplanned around that one (integration notes, Releases). It is built in
``build/fde-compact`` (``flow/compact.mk``, ``flow/compact.tcl``) and signed off by ``signoff/fde-compact.toml``
against the limits of release 1.3 with a die area of at most 3,100,000 um2, at most 70.5 mW and the workload in
exactly 151,657 cycles.

The 65% rule
------------

The derivative keeps the die width of 1,903.20 um, which the macro columns and channels set, and takes its height
from its own utilization rule: the core gets the fewest whole rows at which the standard cells and macros of the
synthesized netlist fill at most 65% of the core without its notch. The notch stays 400 um deep and 480 um tall in
the middle of the east edge, so its rows in the core follow the die's middle. The floorplan stage applies the rule
(``flow/outline.tcl``) and prints each figure, and the floorplan check applies it again to the placed layout. The
die area limit of 3,100,000 um2 leaves three rows at this width above what the rule gives for release 1.5's
netlist, for a slightly larger fresh netlist or a deeper south channel.

======================================= ================================================ ==================
Item                                    Arithmetic                                       Result
======================================= ================================================ ==================
cell area                               synthesis of release 1.5, before the scan swap   0.7541 mm2
SRAM area                               as release 1.0                                   1.1012 mm2
core needed                             (0.7541 + 1.1012) / 0.65                         2.8543 mm2
core width on the site grid             3,957 sites of 0.48 um, as release 1.0           1,899.36 um
core rows                               fewest whole rows of 3.78 um with a core of at   425 rows,
                                        least 2.8543 mm2 once the notch is cut           1,606.50 um
die                                     core plus 1.92 um east and west and 3.78 um      1,903.20 x
                                        north and south                                  1,614.06 um
die area                                1,903.20 x 1,614.06                              3,071,879 um2
notch                                   x from 1,903.20 - 400, y from 1,614.06 / 2 - 240 x 1,503.20 to
                                                                                         1,903.20,
                                                                                         y 567.03 to
                                                                                         1,047.03
core notch on the site and row grid     x from 1,500.96, y 563.22 to 1,050.84, 129 rows  400.32 x 487.62 um
utilization                             1.8553 / (1.89936 x 1.60650 - 0.40032 x 0.48762) 0.650
======================================= ================================================ ==================

With release 1.4's netlist (1.8568 mm2 of cells and macros) the rule gives 426 rows. At 425 rows the die's middle
falls on a row edge, and the notch takes 129 rows of the core rather than 130.

Outline and channels
--------------------

The macros keep their columns, their x and their orientation. Rows 2 and 3 keep their places above the 60 um south
channel, and rows 0 and 1 close up under the 90 um north channel, which the node store buses need (run 08). The
central band shrinks from 996 to 648 um.

=========================== ===================== ============================
Region                      y                     Height (um)
=========================== ===================== ============================
core margin                 0 to 3.78             3.78
south channel               3.78 to 64.26         60.48 (16 rows)
rows 3 and 2                64.26 to 467.28       2 x 191.34 + 20.34
central band                467.28 to 1,115.10    647.82
rows 1 and 0                1,115.10 to 1,518.12  2 x 191.34 + 20.34
north channel               1,518.12 to 1,610.28  92.16
core margin                 1,610.28 to 1,614.06  3.78
=========================== ===================== ============================

The band's middle (791.19 um) lies 16 um south of the notch's (807.03 um). Between the top of the capture strips
of banks 2 and 3 (507.52 um) and the core notch there are 55.7 um of rows, and between the core notch and the
bottom of the strips of banks 0 and 1 (1,074.86 um) only 24.02 um, about six rows. The read data of bank 1 turns
west there, beside its strip. The global route of run 28 found no overflow in those rows, so the south channel kept
its depth.

Placement
---------

The free rows shrink from about 2.24 to 1.58 mm2 while the cells stay, so the placed cells fill about 61% of them on
average, against 43% in release 1.4. Placement's target density rises from 0.62 to 0.72, which lets the band's
logic stay dense beside the lanes and banks. At that density the placer spread the cells over every free row,
including the channels where the SRAM buses run, and the global route overflowed there. Partial placement
blockages hold global placement to lower densities in four places and are removed before legalization
(``flow/channels.tcl``):

================================================= ============= =================================
Rows                                              Density       Release 1.4 (no blockage)
================================================= ============= =================================
north channel, above the node store strips        10%           12%
south channel, below the leaf store and track     25%           26%
table strips
centre channel, south of the band                 35%           47%
pocket between the track table and bank 3         25%           unbounded
================================================= ============= =================================

The pocket between the track table and bank 3 reaches the band only through the centre channel and the 10 um east
of bank 3. Without its blockage the placer put half of tree lane 2 there. Fences for units by the data flow
(the lanes in and above the band) were tried and refused by the placer, because each fence takes its area out of
the rest of the core (run 28). The band then holds 0.74 of its rows after repair and the tree, and the floorplan
check bounds it at 0.78 once placed.

Scan enable and hold
--------------------

In release 1.4 some scan enable pins hung on the ``scan_en`` port buffer's own net, with the earliest arrival in the
block, and hold repair ran with ``scan_en`` held low only, which left shift hold at +0.018 ns at the fast corner.
In release 1.5 the port buffer drives one root buffer (``sg13g2_buf_16``), and the fan-out tree that repair builds
hangs below it, so every scan enable pin is at least two buffers from the pin. Hold is repaired after the tree,
after the global route and in the routed ECO, first with ``scan_en`` held low and then with it free, which also
times every path of the shift mode (``flow/shift_hold.tcl``). The aim is at least +0.05 ns of hold in both modes at
the fast corner, with the fill grounded.

Power grid and feed points
--------------------------

The grid keeps its layers, widths and pitches and is built by query on the new outline. The IR-drop run's feed
points keep the rule of release 1.0 (integration notes, Power): VDD where a chip TopMetal2 strap at y = 100 + 200k
um crosses a block TopMetal1 VDD strap, VSS at y = 200 + 200k um, both below the die top and never in the notch.
Release 1.5's design description holds them, written from the layout's straps by ``make feed_points``
(``scripts/feed_points.py``): 190 VDD points (k = 0 to 7) and 185 VSS points (k = 0 to 7). The own check
``feed_points_check`` holds the committed description to the straps of the final layout.

Spare islands
-------------

The islands follow release 1.4's rule on the new rows: every other point of a 200 um grid, plus an island wherever
a row point is more than 220 um from every island. The shorter core takes 32 grid islands, and the north, south and
link channels keep their length and need 22 added islands, so 54 in all (864 cells). No row point is farther than
203.9 um from an island. The 65% rule counts the synthesized netlist without them.

Fill
----

Release 1.5 is filled by the fill ECO of release 1.1, but for Metal2 and Metal3. The kit's window rules ask for at
least 25% of each metal in any 800 um window, and around the compact notch every such window holds the empty notch
and parts of two SRAMs, whose own Metal2 and Metal3 are sparse. With the tiles of release 1.1 the window at x = 1,100
to 1,900 um and y = 400 to 1,200 um held 21.8% of Metal2 and 24.4% of Metal3 (run 29). On those two layers the fill
therefore covers the allowed ground itself, in pieces 1 to 5 um wide cut by 0.45 um lines, with narrow corners and
close notches cut away, and the tiles fill what is left (``eco/fill_metal.py --dense``). That window then holds 26.0%
of Metal2, and the block 40.9% of Metal2 and 41.4% of Metal3.

Checks of the outline
---------------------

Every own check of release 1.4 runs on release 1.5 and takes the outline from the layout. The floorplan check takes
the core notch from the die and the rows, applies the 65% rule within half a point, and bounds the band's density
and the placed utilization by the band's bound. The seam DRC takes the die height from the GDS boundary. The abutment
times two copies joined pin to pin, which the height does not change. Each changed check has a bad input of the compact height that it
must fail on (``check_floorplan_compact_bad``, ``seam_drc_compact_bad``, ``feed_points_bad``).


Release 1.6: the large-model derivative
=======================================

Release 1.6 is release 1.4.1 with a node store twice as deep, for cameras whose cascade needs more trees than the
48 that earlier releases hold. The detector stages and the landmark rounds share the node store, while the leaf
store already has room for 128 trees, so only the node store grows. Its two macros are
RM_IHPSG13_1P_1024x64_c2_bm_bist in place of RM_IHPSG13_1P_512x64_c2_bm_bist, which gives 2,048 words and up to
112 trees. Every other unit stays as it is, and every model that release 1.5 accepts gives the same records in the
same cycles, so the frame workload still takes exactly 151,657 cycles. The pins and the outline are those of
releases 1.0 to 1.4.1 and the clock is 115 MHz, so a chip floorplanned around one of those releases at 115 MHz can
take release 1.6 in the same place.

Release 1.6 takes release 1.4.1's RTL (the release 1.2 patches and the ECO patch) with a patch of its own in
``eco/large``, synthesized afresh. It is built in ``build/fde-large`` (``flow/large.mk``, ``flow/large.tcl``),
filled by the fill ECO of release 1.1 and signed off by ``signoff/fde-large.toml`` against the locked limits of
release 1.0, with release 1.4.1's goals for power and for the workload's cycle count. Its design description
(``designs/fde-large.json``) names the 1024x64 macro and its model and keeps the feed points of releases 1.0 to
1.4.1. Releases 1.0 to 1.5 are built as before.

Node store of release 1.6
-------------------------

Node word N (0 to 2,047) is word {N[10], N[8:0]} of macro N[9]. Words 0 to 1,023 therefore keep the macro and the
address that they have in release 1.5, and a model of release 1.5 makes the same accesses to the same macro. Trees
0 to 47 and the survivor bitmap stay where they are, and the upper half holds trees 48 to 111.

========================= ==============================================================================
Words                     Contents
========================= ==============================================================================
0                         header, as in release 1.0
1 to 3                    mean shape, as in release 1.0
4 + s, s < S              stage s: [15:0] stage threshold (signed), [23:16] first tree, [31:24] number of
                          trees (1 to 112)
64 + 16t + n              tree t (0 to 47), node n (0 to 14) in heap order, word 64 + 16t + 15 unused
838 to 1023               survivor bitmap, as in release 1.0
1024 + 16(t - 48) + n     tree t (48 to 111), node n (0 to 14) in heap order, word 1024 + 16(t - 48) + 15
                          unused
========================= ==============================================================================

Trees 48 to 79 lie in macro 0 and trees 80 to 111 in macro 1, both at macro addresses 512 to 1,023. For example,
node 5 of tree 100 is word 1,024 + 16 x 52 + 5 = 1,861. Its bits 10 and 9 are both 1 and its bits 8:0 are 325, so it
is word 837 of macro 1.

The words that release 1.0 leaves unused stay unused. The leaf store keeps its 512 words and its layout, so the
leaves of tree 111 end at word 447. A stage or landmark round whose trees run past tree 111 is not supported.

Model writes of release 1.6
---------------------------

A model write's start address M gains header bit 12, which becomes bit 10 of the node store word. Body beat k of a
node store write goes to word {M[12], (M[9:0] + k) mod 1,024}, so the write wraps inside the half of the node
store that M[12] selects, as a release 1.5 write wraps inside its 1,024 words. The leaf store ignores M[12] as it
ignores M[9]. A host that writes zero to the header bits that release 1.5 ignores therefore sees no change,
wrapping writes included. A wrap at the full 2,048 words would break that, because a write that runs past word
1,023 with M[12] at 0 would fill the first trees of the upper half in place of the header and the first stages
(finding V1 in the Alchiba-FDE design review). The header's fields are given in the Alchiba-FDE interface
document, section Down-link beats.

For example, three writes of 16 body beats go as follows. The first is also what release 1.5 does with the same
header.

====================== ===== ======== ====== ==================================================
Write                  M[12] M[11:10] M[9:0] Body beats 0 to 15 write
====================== ===== ======== ====== ==================================================
node store, lower half 0     0        1,016  node words 1,016 to 1,023, then 0 to 7
node store, upper half 1     0        1,016  node words 2,040 to 2,047, then 1,024 to 1,031
leaf store             1     1        500    leaf words 500 to 511, then 0 to 3
====================== ===== ======== ====== ==================================================

BIST of release 1.6
-------------------

The march of section BIST runs over 1,024 addresses, because the node store macros have 1,024 words. The other
512-word macros take part only while the address is below 512, as the track table takes part only below 64, so
every macro still sees a whole March C- over its own words. ``bist_done`` rises 10,245 cycles after BIST starts:
one cycle to enter, 10,240 for the operations on the 1,024-word macros and four for the error of the last read.
That is 89.1 us at 8.70 ns. The fail bits keep their order.

Clock grade
-----------

The 1024x64 macro reads more slowly than the 512x64, and the rest of its timing is the same. At every corner its
Liberty models give the setup, hold and minimum pulse width of the 512x64 within a few picoseconds. In the slow
corner's rise table at the smallest clock slew and load (8 ps and 0.8 fF), A_DOUT follows A_CLK after 7.27 ns,
against 6.42 ns for the 512x64. The read is 0.86 ns later, and 0.90 ns later with 5% OCV.

At the clock slew and load of section Timing budget (0.3 ns and 10 fF) the read takes 7.39 ns, or 7.76 ns with the
derate. With 0.26 ns of uncertainty and about 0.28 ns of scan-flop setup, 8.70 - 7.76 - 0.26 - 0.28 = 0.40 ns remain
for wire and skew. At 8.00 ns the same sum is -0.30 ns before any wire, so the read cannot close at 125 MHz with its
capture register at the pin.

The layouts agree. In release 1.2, the last layout built for 115 MHz, the worst SRAM read was node store 0's into its
capture register, at +1.006 ns with the fill grounded (Layout runs, run 16). The larger macro leaves about
+0.11 ns of that. Timed at 8.00 ns the same path had +0.306 ns (run 17), which becomes about -0.59 ns. Useful skew
would have to delay the 140 node store capture registers by that much, and with the tree's own skew (0.26 ns in
release 1.4) that passes the limit of 0.6 ns over all sinks. Release 1.6 therefore keeps release 1.0's functional
clock of 8.70 ns at every corner.

At this period the node store read, not a tile bank read, is the path to watch. It is read at the first placement
and at every stage after, with and without fill, and its clock arrival at the macro is traced against that at its
capture registers. If it comes up short, the fallback is useful skew of at most 0.2 ns on those registers, which
the skew limit allows. A second read cycle is not a fallback, because it would change the workload's cycle count.

Floorplan of release 1.6
------------------------

The 1024x64 macro is 784.48 x 336.46 um, as wide as the 512x64 and 145.12 um taller. Row 0 holds the two node
store macros and grows by that height, and row 1 moves down under it, so that the north channel stays about 90 um
deep for the node store buses (run 08). Moving rows 0 and 1 down by the growth alone would leave both 0.39 of a row
off the 3.78 um row grid, so both stand on the grid instead. Every macro keeps its column, orientation and pin
edge, and rows 2 and 3, the south, link and centre channels and the capture strips are those of section
Floorplan. Each node store macro takes one more address bit, so the centre channel carries 280 wires.

=========================== ===================== ============================
Region                      y                     Height (um)
=========================== ===================== ============================
south channel, rows 3 and 2 3.78 to 467.28        as in release 1.0
central band                467.28 to 1,319.22    851.94
row 1 (tile banks 0 and 1)  1,319.22 to 1,510.56  191.34
between rows 1 and 0        1,510.56 to 1,530.90  20.34
row 0 (node store)          1,530.90 to 1,867.36  336.46
north channel               1,867.36 to 1,958.04  90.68
=========================== ===================== ============================

The notch stays centred on the die's middle (y = 980.91 um), which now lies 87.66 um north of the band's middle.
Between the top of the core notch (y = 1,224.72 um) and the bottom of bank 1's capture strip (1,278.98 um) there
are 54.26 um, 14 whole rows, where bank 1's read data turns west beside its strip. Release 1.5 kept six rows there,
and its global route found no overflow in them (run 28). Below the notch, 229.58 um remain to the top of bank 3's
strip.

A shorter die would save little. Every micron taken from the die's height moves row 1 down by a micron and the
notch by half of one, so keeping release 1.5's six rows above the notch allows only about 60 um (3%) less height.
Release 1.6 therefore keeps the outline of releases 1.0 to 1.4.1, with the size of their abstract, their pins and
their feed points.

The north, south and west pins are those of release 1.4.1 in position, layer and order, and the power grid is
built as in release 1.0. Release 1.4's spare island rule, release 1.5's scan enable tree and hold repair in both
modes, and the fill ECO of release 1.1, with release 1.5's dense Metal2 and Metal3 fill wherever a window needs it,
apply to release 1.6.

Utilization of release 1.6
--------------------------

With release 1.4's netlist (1.8568 mm2 of cells and macros), the taller macros add 2 x 784.48 x 145.12 um2 =
0.2277 mm2, and cells and macros fill (1.8568 + 0.2277) / 3.5166 = 0.593 of the notched core at the start. The fresh
synthesis of release 1.6 gives the figure that the floorplan stage prints. The outline was derived from the
requirements' 53% at the start (section Floorplan). Release 1.6 departs from that rule, as release 1.5 departed to
65%, because it keeps the outline for its drop-in footprint.

The floorplan check's start bound for a fixed outline (0.55) would fail, so the check has bounds of its own for
release 1.6. The start may be at most 0.60. Once placed, the central band is held to the band's density bound of
release 1.6's settings, and the placed utilization to the macros plus that density over every row, as in release
1.5. The check also holds every macro on the row grid and the 14 rows between the core notch and bank 1's capture
strip. The same logic sits in the shorter band, so the band's placed density rises from about 0.48 in release 1.4.1
to about 0.56.

Clock tree of release 1.6
-------------------------

Release 1.6's placement puts the up-link input registers in the strip under the leaf store, next to their south pins
(y below 240 um), where release 1.4.1 had them 330 to 430 um up the west channel. The tree builder clocks that strip
through a small level buffer one level below its neighbours, so the group arrives late, and the routed trim can size a
leaf's driver but can't take a level off. The tree stage therefore sizes the driver of every port leaf that arrives
after the mean on the placement's estimate, and up to three plain buffers above it, until the leaf lies between 30
ps before the mean and the mean, as long as the skew over all sinks stays within 0.45 ns and no other port register
moves further out. The window leans early because routing and the fill move those registers later, and the routed
trim mends early leaves with delay stages.

A delay stage adds 100 ps or more at the slow corner. In release 1.6 the routed trim takes a stage only where it
leaves every register of the leaf at or before the window's late edge, and a leaf early by less than a stage gets
a smaller driver in its place. With both, the port registers lie within about 60 ps of the mean at every corner
with the fill, as in release 1.4.1.

Power and targets
-----------------

The 1024x64 macro takes 91.8 pJ a read and 110.9 pJ a write at the typical corner, against 68.9 and 80.0 pJ for the
512x64 (the kit's Liberty models). Release 1.2 took 62.3 mW on the workload at 115 MHz (run 16). With the node
store's larger energies and the clock pins of the spare flops, we estimate about 64 to 66 mW for release 1.6, under
the bar of 70.5 mW.

Every target of release 1.0 applies at 8.70 ns, with the fill grounded where it matters: setup and hold in both
modes at the slow and fast corners, the port budgets, the insertion delay and skew limits, the port registers near
the mean at every corner, the static drop per rail, the density rules with fill, the Liberty models against the
block, the abutment of two copies and the seam DRC. The die area and throughput limits of release 1.0 hold too.

The locked testbench runs unchanged on the release 1.6 RTL and must pass every run with the same records and cycle
count. Release 1.6's own cases go into a copy of the testbench, made by a patch that only adds:

- a cascade of 112 trees with stages that cross from tree 47 to tree 48,
- landmark trees above tree 47,
- node store writes that wrap from 1,023 to 0 and from 2,047 to 1,024,
- header bit 12 on a leaf store write,
- BIST with a fault in the upper half of a node store.

The sign-off allows twelve runs and the locked testbench already has twelve, so the copy appends the new cases to
existing runs after their locked part. The release 1.6 configuration names the copy, so the sign-off's bench,
coverage and mutants see the new capacity. The reference model takes the node store size as a parameter and
generates the new cases.


Verification
============

The specification and the reference model come before the RTL. The model is bit-exact on records, and it writes the
bench's vector files. The self-checking testbench is written from this specification and the interface document by an
engineer other than the RTL's author. It has at most twelve runs, which together must take under 40 s, and its
workload run measures the throughput figure and gives the activity for power. Two Murphi models check the credit links
and the bank arbiter. The runs, what each one checks and the results so far are in the Alchiba-FDE verification
document.

The project's own scripts cover what the sign-off command does not measure: a scan shift simulation through every
chain, a four-state simulation in which no control output is unknown after reset, flat timing of two abutted
copies at the slow and fast corners, the Liberty-model check, the floorplan check (utilization over the notched
core, pin sides and offsets, keep-outs, macro orientation, chains and routing layers), the clock tree check
(insertion delay and skew over all sinks, port registers near the mean), the slack check (both modes at every
corner, with the fill's extraction for release 1.1), the pass-through latency check, and for the filled block the
density deck, the seam check (the kit's DRC deck across the seam of two copies) and the check that only fill was
added. Releases 1.4 and 1.4.1 add the spare reach check, and release 1.4.1 the gate activity bar on its final
netlist.
