===========================
Alchiba-FDE reference model
===========================

The reference model is a Python description of one copy of Alchiba-FDE. It takes the down-link beats that a copy
sees and gives back the copy's own records, the beats it forwards and the packets it drops. It is bit-exact on
records, so the testbench compares the RTL's up-link words with it word for word. It knows nothing of cycles,
credits or buffers, and the throughput model described at the end adds the timing of the detection schedule. Both
use the Python standard library only.

========================== ==========================================================================
File                       Contents
========================== ==========================================================================
``model/fde_model.py``     the copy: decoder, stores, detection, grouping, refinement, tracks, records
``model/test_model.py``    hand-computed checks of the model
``model/workload.py``      the synthetic frame and the trained cascade of the frame workload
``model/gen_cases.py``     writes the testbench cases in ``tests/cases``
``model/throughput.py``    cycle-level model of the detection schedule
========================== ==========================================================================


The copy
========

A ``Copy`` is built with its ``copy_id`` and ``LANES`` (which only appears in the tile-done record) and is fed
events in order. The functions follow the Alchiba-FDE specification, sections Memory map and Functions, and the
packet rules of the Alchiba-FDE interface document.

================================ =================================================================================
Event                            Meaning
================================ =================================================================================
``("beat", type, data)``         one down-link beat, in the order it leaves the receive buffer
``("wait_done", n)``             the copy has sent its n-th tile-done record and is idle again
``("idle", cycles)``             idle cycles, no effect on the function
``("reset",)``                   reset: decoder state, busy, BIST and tracks cleared, SRAM contents kept
``("bist", level)``              ``bist_en`` rises or falls
================================ =================================================================================

A start command that the copy takes runs the whole tile at once, on the tile and model held at that moment, and
queues its records. The copy then stays busy until the next ``wait_done`` event, so every claimed packet in
between is dropped with the busy cause. This is exactly what happens in the RTL as long as the packets between a
start and the wait arrive before the tile is done, and the case generator keeps to that. A stimulus file maps
onto events directly (op 0x01 is a beat, op 0x02 a wait, op 0x03 idle cycles).

The model is strict by default. It raises an error when a start finds a tile word, or a node or leaf word of the
cascade that the header names, that was never written, because the RTL would read an undefined SRAM word there. BIST leaves every SRAM at zero in the model, which is the state that the march's last
element leaves behind.

The results are ``copy.records`` (face and tile-done records, each with its eight payload words and its
fields), ``copy.own_words()`` (the up-link words with source copy and word index), ``copy.forwarded``,
``copy.drop_count`` and ``copy.drop_causes``. Error records are not in the record list, because their position
among the copy's records depends on timing, so the model gives only the number of drops. Each entry of
``copy.tiles`` holds the pixels, the decoded cascade, the bitmap after every stage and the faces of one start,
which the throughput model uses.

Run on a case folder, the model checks the folder's files against itself:

.. code-block:: text

   python3 model/fde_model.py tests/cases/workload --records

Where the interface leaves a choice open, the model takes the simplest one, and no case depends on it. A claimed
packet that is dropped for more than one reason sets every matching cause bit, as the RTL does. Body beats that
follow a tail or single beat without a new header are orphans, neither claimed nor forwarded, like the beats
before the first header after reset.

Checks
------

``python3 model/test_model.py`` runs 93 hand-computed checks and ends with the line ``N passed, N failed``. They
cover the NPD boundaries (a = 3 and b = 1 against lower 64 and 65), the a + b = 0 rule through a whole tree, stage
sums that saturate at 32,767 and -32,768 after each addition, anchors rounded half up at x.5, reads clamped at
both tile edges, coordinates saturated at 0 and 127.9375, grouping at distance 9 and 10, the 17th face and its
neighbour counted as dropped, track matches at distance 8 and 9 and across levels, age replacement with ties and
frame numbers that wrap, landmarks relative to the window centre at both ends of their range, the landmark motion
of matched and new faces with its saturation at 511, record words and their tags, broadcast claim and forward,
orphan beats after reset, reserved commands and stores, drops while busy or in BIST, and store address wrap. One
check hands the checker a corrupted value and passes only when the checker rejects it.


The frame workload
==================

The workload is a synthetic 960x540 luma frame and its successor, with a cascade trained on it. We made it
ourselves because no face data set may go into the repository, and because a cascade trained on the same kind
of pictures that it later scans gives realistic survivor counts.

Frame and faces
---------------

The background is smooth noise at two scales with a vertical light gradient, 160 rectangles with hard edges,
900 bright ovals of face size with one to four dark spots each, and 5,000 further dark spots. The ovals and spots
are there so that a good share of the background looks a little like a face. A face is drawn as a bright oval
with dark brows, eyes, nostrils and mouth and a bright nose tip. Each face varies in scale (0.93 to 1.07),
brightness (120 to 205), side light (up to 35%), width, and the darkness of eyes, brows and mouth. Every pixel
then gets up to 10 levels of noise.

The frame holds 27 faces. Three of them lie in the workload tile, which is the tile of copy 1 at origin (327,
180), with window origins near (14, 22), (62, 70) and (90, 12). In the second frame every face moves by one or two
pixels and the noise is drawn again.

Cascade construction
--------------------

Each stage is trained by Gentle AdaBoost on 406 face windows (400 drawn faces with up to 0.6 pixel of offset and
wider variation than the frame's faces, plus the three tile faces of both frames) and 1,200 background windows.
The background windows are drawn from a pool of 39,762 windows (every window of the two workload tiles and 16,000
others from both frames, leaving out windows within three pixels of a face) that survived the stages before.
This is the bootstrapping of Viola and Jones, "Rapid Object Detection using a Boosted Cascade of Simple
Features". A tree is grown node by node. Each node tries 40 random pixel pairs, and for each pair every interval
of the NPD value on a grid of 1/16, and keeps the split with the smallest weighted squared error. The interval
test is the deep quadratic tree of Liao, Jain and Li, "A Fast and Accurate Unconstrained Face Detector". A leaf
scores 1,024 times its weighted mean label.

The stage threshold is the lowest score that keeps the stage's background pass rate at or below its aim (50% at
stage 0, then 45% to 30%, and 0 from stage 8 on). If that threshold would lose a face, the stage gets one more
tree. At its tree limit (2, 2, 3, 3 and 3 trees for stages 0 to 4, then 4) the threshold drops to the lowest
face score instead, so every face window passes every stage. Training stops once no background window of the two
tiles survives. Only basic floating-point arithmetic is used, with a series for the exponential, so every machine
builds the same model.

The result has 7 stages and 14 detector trees. The table gives the pass rates on the workload tile of the first
frame, with windows within three pixels of a face counted apart. The second frame's tile gives rates within a few
points of these.

===== ===== =========== ================ ================ =============
Stage Trees Threshold   Windows entering Background pass  Face windows
===== ===== =========== ================ ================ =============
0     2     -1,989      11,881           43%              87 of 147
1     2     -1,989      5,107            15%              38 of 87
2     1     -1,023      791              26%              24 of 38
3     2     -1,856      217              33%              19 of 24
4     2     -1,867      83               14%              15 of 19
5     3     -2,773      24               33%              15 of 15
6     2     -2,042      18               0%               15 of 15
===== ===== =========== ================ ================ =============

Stage 0 passes about 43% of the background with two trees while keeping every face, which is about what Viola and
Jones report for the two-feature first stage of their cascade. Stages 1 to 5 pass 14% to 33% of the background
windows that reach them, and stage 6 passes none. The stage-1 rate is lower than we aimed for because most
background windows end on the leaves with the lowest score, so the next lower threshold would pass all of them.
Real detectors such as that of Liao, Jain and Li run far longer cascades, since real clutter is much richer than
ours. What matters for the hardware is the shape
of the work, and that is the same: stage 0 takes 67% of the evaluations, the next stage 29%, and the late stages
run on a few hundred scattered windows, mostly near faces. Every face window of the tile survives, and the
survivors group into exactly the three faces in both frames.

Landmark trees
--------------

Three rounds of five trees refine the eyes, the nose tip and the mouth corners. They are trained by cascaded
shape regression on 300 drawn faces, each in a 64x64 patch with the window origin off by up to one pixel. The
mean shape is the average landmark offset from the window origin. Each node tries 40 random pixel pairs within
six pixels of the anchor and five thresholds at quantiles of the pixel difference, and keeps the split that
reduces the squared residual most. A leaf holds 0.8 times the mean residual of its samples, rounded to Q3.4. On
the training faces the mean landmark error falls from 1.17 pixels at the mean shape to 0.62, 0.43 and 0.33 pixels
after the three rounds. On the six workload faces, which were not among the training faces, it falls from 0.87
to 0.41 pixels.

Size
----

The model takes 14 + 15 = 29 of the 48 trees. Each workload tile takes about 142,000 detector evaluations
(141,900 and 142,296) and 180 landmark evaluations.

============================== ===========================================
Item                           Value
============================== ===========================================
tiles                          2 (frames 10 and 11, same origin)
faces per tile                 3, all matched in the second frame
detector evaluations           284,196
beats sent                     4,844
cycles at 0.4 and ``LANES`` 4  about 178,000 for detection, plus loading
============================== ===========================================


Testbench cases
===============

``python3 model/gen_cases.py`` writes every case into ``tests/cases/CASE/`` as ``stim.hex``, ``expect.hex`` and
``info.hex`` in the formats of the Alchiba-FDE interface document. Each file starts with a comment line saying
that it is generated. Every random choice comes from a fixed seed. The generator checks each case against its
purpose (the right survivors, faces, drops and tracks) and stops with an error if a change breaks one.

``python3 model/gen_cases.py --check`` regenerates all cases into a temporary folder and exits with 1 if any
committed file differs. We saw it fail on a copy of the cases with one changed expect word and a missing case.

The small cases use hand-made cascades of one to three single-tree stages. Their trees decide at the root with a
marker test, a bright pixel against a dark one (a >= 5.1 b), and every deeper node compares a pixel with itself,
so it passes while still reading the tile. Drawn faces carry the marker at the nose tip and the left eye, so each
face is found at exactly one window.

=========== ==== ===== ====== =========== ============================================================================
Case        Copy Tiles Beats  Detector    Purpose
                              evaluations
=========== ==== ===== ====== =========== ============================================================================
workload    1    2     4,844  284,196     frame workload, tracks matched in the second frame, 20 packets for copies 0
                                          and 2, eight of them between the tile packets
small       1    1     2,181  47,524      one stage of one tree, one face, for the reset and pass-through runs
corners     0    1     2,385  47,524      faces at windows (0, 0), (108, 0), (0, 108) and (108, 108), three rounds of
                                          landmark trees that push coordinates past 0 and 127.9375 and read outside
                                          the tile
bitmap      2    1     2,220  73,860      stage 0 leaves survivors in both halves of every bitmap word, stage 1
                                          leaves 56 windows, all in bitmap word 20, so two or three waves share the
                                          word at every ``LANES`` from 3 to 6, and each of those waves has windows
                                          that pass stage 2 and windows that fail it
conflict    1    1     2,179  47,524      every node reads columns 7 or 15 of two neighbouring rows, so windows wx
                                          and wx + 1 (wx a multiple of 8) need different words in two adjacent banks
broadcast   1    1     2,194  47,524      model by broadcast, tile and start by unicast, two orphan beats first
busy        1    2     3,151  95,048      a tile write, a model write and a start for this copy during detection,
                                          a packet for copy 2 in between, then a second start
manyfaces   1    1     2,178  47,524      a 5x5 cluster and 21 single survivors, 16 faces accepted and 9 dropped
tracks      2    5     10,387 237,620     frames 254, 255 and 1 of one tile, levels 0, 0 and 1, the table fills and
                                          entries are replaced by age with ties. Frames 2 and 3 at level 0 use the
                                          tile with its texture inverted and match five and six faces, with
                                          landmark motions from 0 to 75 in frame 2. Before frame 3 the mean shape
                                          moves 6 pixels right, and the motions of frame 3 lie between 484 and 511
=========== ==== ===== ====== =========== ============================================================================

Note the following when the bench runs these cases.

- The cases are made for different copies, so the bench must tie ``copy_id`` to ``info.hex`` word 0.
- The tile-done records carry ``LANES`` = 3 in word 1, the value of the RTL. For another value, ``python3 model/gen_cases.py --lanes N
  --cases DIR`` writes a matching set.
- The orphan beats of the broadcast case must not appear on ``dl_out``.
- The landmark trees of manyfaces and tracks read their two pixels from rows that differ modulo 4, and the
  generator checks that no face of these cases reads a split pixel pair (two words of one bank). Every face of
  the faces run therefore takes exactly the refinement time of the Alchiba-FDE specification, section Refinement
  timing.
- In the busy case the three packets for copy 1 follow an idle wait of 2,000 cycles after the start. The throughput
  model puts the end of that tile's detection at about 19,000 cycles, and no detection of a full tile can take
  fewer than 11,881 cycles at four lanes, so the packets arrive while the copy is busy. The dropped model write
  would clear every survivor if it were taken, and the dropped tile write would erase the face, so the second
  start shows that neither took effect. Word 3 of ``info.hex`` is 3.


Throughput model
================

``model/throughput.py`` replays a case through the reference model and then steps the detection of each tile
cycle by cycle, on the tile's real pixel addresses and tree paths. It models the schedule of the Alchiba-FDE
specification, section Detection schedule and throughput, with the figures below.

========================== =================================================================================
Item                       Assumed
========================== =================================================================================
evaluation loop            request and grant in cycle c, next request of the same window at c + 6
waves                      8 x ``LANES`` consecutive survivors, window k of a wave on lane k mod ``LANES``
lane                       eight window slots, one new evaluation a cycle, the ready window that has waited
                           longest goes first
arbiter                    one word per bank per cycle, granted to the oldest request across all banks and
                           shared by every request to that word, granted pixels kept
replay                     a lane starts a new evaluation only while fewer than its replay entries are
                           waiting; one evaluation per lane enters the NPD stage per cycle
node file                  two buffers holding the two oldest unfinished (wave, tree) jobs, 17 cycles to load
                           a tree that is not already held
bitmap                     one word per cycle on node store macro 1, read latency 2, merged masked writes in
                           cycles without a read, stage s+1 never reads a word with a stage-s window in flight
refinement                 after detection: a 186-word bitmap walk, then five landmark trees per round with one
                           node issued a cycle and 7 cycles a node (one more when the pair needs two words of one
                           bank), 3 cycles for the leaves, 23 cycles of track update and 8 per record
========================== =================================================================================

A lane that stalls on every loss is modelled as one replay entry. The run, its results and the choice of the
replay structure are in the run record ``runs/throughput_model.rst``.

.. code-block:: text

   python3 model/throughput.py                      # LANES 3 to 6, stall and two entries
   python3 model/throughput.py --lanes 4 --stages   # cycle at which each stage ends
