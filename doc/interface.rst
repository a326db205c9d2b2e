=====================
Alchiba-FDE interface
=====================

A copy of Alchiba-FDE is seen from outside through two credit links, a reset chain, the scan and BIST pins and
its tie pins. Every port is synchronous to ``clk``. Edges are the rising edges of ``clk`` and are numbered, and
"the cycle after edge n" is the time between edges n and n+1. A value driven in that cycle is sampled at edge n+1.
The functions behind the ports are given in the Alchiba-FDE specification. Release 1.6, the large-model derivative,
has the same ports and differs only in the start address of a model write and in the length of BIST (sections
Down-link beats and BIST).


Ports
=====

The module is ``fde #(parameter LANES = 3)``, and its header lists the ports in the order of the table. The block is
built with ``LANES`` = 3, which word 1 of every tile-done record carries. North and south pins are on Metal2 or
Metal4, and each north pin has its south partner at the same x offset and on the same layer. West pins are on Metal3
or Metal5. The budgets are the external delays in the ``func`` mode, counted from the mean clock arrival at the
registers (minimum and maximum, in ns). In the ``shift`` mode every pin has a budget of 0 to 10 ns for inputs and -0.1
to 10 ns for outputs.

================= === ==== ===== ============= ====================================================
Port              Dir Bits Edge  Budget (ns)   Use
================= === ==== ===== ============= ====================================================
``clk``           in  1    W                   core clock, 8.70 ns in ``func``, 40 ns in ``shift``
``rst_n``         in  1    N     0 to 3.5      reset, active low, synchronous
``rst_n_out``     out 1    S     -0.1 to 3.5   reset for the copy below
``dl_in_data``    in  64   N     0 to 3.5      down-link beat from above
``dl_in_type``    in  2    N     0 to 3.5      beat type
``dl_in_valid``   in  1    N     0 to 3.5      beat valid
``dl_in_credit``  out 1    N     -0.1 to 3.5   credit return to the sender above
``dl_out_data``   out 64   S     -0.1 to 3.5   forwarded beat to the copy below
``dl_out_type``   out 2    S     -0.1 to 3.5   beat type
``dl_out_valid``  out 1    S     -0.1 to 3.5   beat valid
``dl_out_credit`` in  1    S     0 to 3.5      credit from the copy below
``ul_out_data``   out 32   N     -0.1 to 3.1   up-link word to the receiver above
``ul_out_valid``  out 1    N     -0.1 to 3.1   word valid
``ul_out_credit`` in  1    N     0 to 3.1      credit from the receiver above
``ul_in_data``    in  32   S     0 to 3.1      up-link word from the copy below
``ul_in_valid``   in  1    S     0 to 3.1      word valid
``ul_in_credit``  out 1    S     -0.1 to 3.1   credit return to the copy below
``scan_in``       in  8    N     0 to 3.5      scan chain inputs
``scan_out``      out 8    S     -0.1 to 3.5   scan chain outputs, low until the chains are stitched
``scan_en``       in  1    W     0 to 3.5      scan shift enable, 0 in ``func``
``bist_en``       in  1    W     0 to 3.5      BIST request, a level
``bist_done``     out 1    W     -0.1 to 3.5   march finished
``bist_fail``     out 8    W     -0.1 to 3.5   one sticky fail bit per SRAM
``copy_id``       in  2    W     0 to 3.5      tie pins, position of the copy in the column
================= === ==== ===== ============= ====================================================

The drivers and loads of the budgets are sg13g2_buf_4 and 20 fF on every port.


Links
=====

Credit protocol
---------------

Both links use the same credit protocol. A sender keeps a credit counter that is 0 after reset. Each cycle in
which its credit input is sampled high adds one, each beat sent takes one, and the counter saturates at 8. A
sender may send one beat in a cycle in which its counter is above 0, and a credit and a beat in the same cycle
leave the counter unchanged. The credit input is captured by a register at the pin, like every input, so a
credit sampled at edge k reaches the counter at edge k+1, and a beat that waited for it is driven on the output
from edge k+2 and sampled by the receiver at edge k+3.

A receiver has an 8-entry buffer. It returns one credit, a one-cycle high on its credit output, for each entry that
frees, and never more than one per cycle. It drives the credit for an entry two cycles after the cycle in which the
entry frees, and the credits for entries that free while its 8 initial credits go out follow them, one per cycle.
After its own reset ends the receiver returns 8 initial credits, one per cycle, as given in section Reset timing. A
sender that keeps to its counter never overruns the buffer.

Pass-through
------------

A beat sampled on ``dl_in`` at edge n is driven on ``dl_out`` from edge n+2, so the next copy samples it at edge
n+3, whenever ``dl_out`` has credit. The same holds from ``ul_in`` to ``ul_out``. The path is the input register
at the pin edge, the 8-entry buffer in the middle of the block and the output register at the far edge. Only a
missing credit of the next copy can hold a passing beat, and no local unit ever holds the buffer. The buffer
releases one beat a cycle in arrival order, so after a wait for credit a beat that is only for this copy takes
its own cycle at the head, and the forwarded beats behind it leave one cycle later.

Down-link beats
---------------

================ ========= ===============================================
``dl_*_type``    Name      Meaning
================ ========= ===============================================
2'b00            HEAD      header, body beats follow
2'b01            BODY      body beat
2'b10            TAIL      last body beat
2'b11            SINGLE    header without a body
================ ========= ===============================================

A packet is HEAD BODY* TAIL, or SINGLE. Beats of a packet may have idle cycles between them, but packets do not
interleave. The header fields are the following, and header bits not listed are ignored.

========= ================================ ============================================================
Bits      Field                            Values
========= ================================ ============================================================
63:62     destination                      0 to 2 one copy, 3 broadcast
61:59     command                          0 tile write, 1 model write, 2 start, 3 to 7 reserved
10:0      tile write: start word A         A = 16 x row + colword
11:0      model write, releases 1.0 to     M[11:10] = 0 node store word M[9:0], 1 leaf store word
          1.5: start address M             M[8:0] (M[9] ignored), 2 and 3 reserved
12:0      model write, release 1.6: start  M[11:10] = 0 node store word {M[12], M[9:0]}, 1 leaf store word
          address M                        M[8:0] (M[12] and M[9] ignored), 2 and 3 reserved
57:50     start: frame number              0 to 255
49:40     start: tile origin x             level coordinates
39:30     start: tile origin y             level coordinates
29:27     start: pyramid level             0 to 7
========= ================================ ============================================================

Body beat k of a tile write writes tile word (A + k) mod 2048. Body beat k of a model write writes word M + k of
the same store, wrapping modulo the store's size (1,024 node store words, 512 leaf store words). The node store of
release 1.6 has 2,048 words, and a node store write there wraps inside the half of 1,024 words that M[12] selects,
so body beat k writes word {M[12], (M[9:0] + k) mod 1,024}. With M[12] at 0 this is the write of releases 1.0 to
1.5, wrapping included. For example, 16 body beats from M[9:0] = 1,016 write node words 1,016 to 1,023 and 0 to 7
with M[12] at 0, and 2,040 to 2,047 and 1,024 to 1,031 with M[12] at 1. A start command
takes effect at its header, and body beats of a start packet are ignored. The frame, origin and level are used
only for tracks and records. The tile and model layouts are in the Alchiba-FDE specification, section Memory map.

Claim, forward, take and drop
-----------------------------

============================= =========== ===========
Destination                   Claimed     Forwarded
============================= =========== ===========
equal to ``copy_id``          yes         no
3 (broadcast)                 yes         yes
another copy                  no          yes
============================= =========== ===========

Body and tail beats follow the decision of their header. A tail or single beat closes the packet. Body and tail
beats that arrive after reset before the first header, or after a tail or single beat without a new header, are
neither claimed nor forwarded, and they only free their entry.

A copy is idle from reset, or from one cycle after it has queued a tile-done record, until it takes a start command.
It is busy from a start taken until one cycle after its tile-done record is queued, and in BIST as given in section
BIST. A claimed packet is taken only when the copy is idle and not in BIST, decided at the header. A taken tile or
model write writes each body beat as the beat leaves the buffer. A claimed packet that is not taken is dropped. None
of its beats act locally, it is counted once, and forwarding is not affected. A claimed packet with a reserved
command, or a model write to a reserved store, is dropped and counted in the same way.

A beat leaves the buffer as soon as it is at the head and either is not forwarded or the south output takes it in
that cycle.

Drop count
----------

The decoder keeps a 16-bit saturating count of dropped packets and three cause bits, outside the record queue.

===== ========================
Bit   Cause
===== ========================
0     copy busy
1     copy in BIST
2     reserved command or store
===== ========================

Whenever the count is non-zero, the record unit has room and no face or tile-done record is offered to it in
that cycle, one error record with the count and the causes is queued. The count restarts with the drops that
arrive after that cycle, so a drop in the cycle in which a record is queued goes into the next record. A drop with
more than one cause is counted once and sets every cause bit that applies (a reserved command claimed in BIST
sets bits 1 and 2). Reset clears the count and the causes, so drops not yet reported in an error record are
lost.

Up-link words
-------------

======== ==============================
Bits     Field
======== ==============================
31:30    source copy (``copy_id``)
29:27    word index 0 to 7 in its record
26:0     payload
======== ==============================

A record is eight words with indices 0 to 7 in order. Passed words from ``ul_in`` have strict priority at ``ul_out``,
and a local word goes out only in a cycle in which no passed word is ready to go. The record queue holds two records.
The record at its head leaves one word a cycle, and its slot frees at the edge from which word 6 is driven on
``ul_out``, when word 7 enters the record unit's output register. A copy sends all eight words of one record before
any word of its next record, while words of different copies may interleave. The chip reassembles each copy's records
by source copy and word index.


Records
=======

The tables give the payload bits (26 to 0) of each word. Unlisted bits are 0. Coordinates in landmarks are tile
coordinates in unsigned Q8.4, and centres are level coordinates.

Face record
-----------

One face record is sent per accepted face, in face order, before the tile-done record of its tile.

==== ======== ==================================================
Word Bits     Field
==== ======== ==================================================
0    26:24    kind = 1
0    23:16    frame
0    15:13    level
0    12:9     track index 0 to 15
0    8        new track
0    7:0      track hits after the update
1    10:0     centre x (tile origin x + window x + 10)
1    21:11    centre y (tile origin y + window y + 10)
2-6  11:0     landmark k = word - 2, x (unsigned Q8.4)
2-6  23:12    landmark k = word - 2, y (unsigned Q8.4)
7    3:0      face index in the tile, 0 to 15
7    10:4     window x
7    17:11    window y
7    26:18    landmark motion since the track's last update, 0 to
              511 (0 for a new track)
==== ======== ==================================================

The landmark motion adds up how far the five landmarks moved against the window centre since the track was last
updated, in 1/16 pixel, as the Alchiba-FDE specification defines it in section Tracks.

Tile-done record
----------------

One tile-done record is sent per start command taken, after the tile's face records.

==== ======== ===================================================================
Word Bits     Field
==== ======== ===================================================================
0    26:24    kind = 2
0    23:16    frame
0    15:13    level
0    12:8     faces found, 0 to 16
0    7:0      faces dropped, saturating at 255
1    9:0      tile origin x
1    19:10    tile origin y
1    22:20    ``LANES``
2    13:0     survivors after the last stage (set bits of the final bitmap)
3    23:0     detector node evaluations of the tile (windows entering each stage
              x its trees x 4, summed over the stages)
4    23:0     landmark node evaluations (faces x rounds x 5 x 4)
5-7           0
==== ======== ===================================================================

Error record
------------

==== ======== ==========================================================
Word Bits     Field
==== ======== ==========================================================
0    26:24    kind = 3
0    18:16    causes, the OR over the counted drops
0    15:0     dropped packets, saturating at 65,535
1-7           0
==== ======== ==========================================================

The position of error records among a copy's other records depends on timing and is free. A testbench compares
them apart from the face and tile-done records, by the sum of their counts.


Reset timing
============

Let ``rst_n`` be sampled low at edge L, and possibly at later edges, and first sampled high again at edge H.

1. A capture register takes ``rst_n`` at every edge. A counter is set to 7 while the captured value is 0 and
   counts down to 0 after it returns to 1. The internal reset is a register that is high when the captured value
   is 1 and the counter is 0.
2. The internal reset is low in the cycles after edges L+1 to H+7 and high from edge R = H+8 on, so a one-cycle
   pulse gives exactly 8 cycles of internal reset.
3. ``rst_n_out`` is the internal reset delayed by two registers. It is low in the cycles after edges L+3 to H+9
   and high from edge H+10.
4. A port is in reset while the internal reset is low. From edge L+2 the output registers drive valid and credit
   low.
5. The down-link receiver's credit output (``dl_in_credit``) is high in the cycles after edges R+3 to R+10 (the
   8 initial credits). The up-link receiver's (``ul_in_credit``) is high in the cycles after edges R+14 to R+21,
   because its sender is the copy below, which leaves reset at R+11 and counts credits from R+12. Later credits
   follow freed entries.
6. A sender's counter is 0 at edge R and counts the credit inputs sampled from edge R+1 on.
7. ``scan_en`` = 1 forces the internal reset high, because it is ORed after the register, so the shift mode never
   resets.

For example, a one-cycle pulse sampled at edge 10 gives L = 10 and H = 11.

============================================ ========================================
Event                                        Edges
============================================ ========================================
``rst_n`` sampled low                        10
valid and credit outputs low                 from 12
internal reset low                           cycles after 11 to 18
internal reset ends (R)                      19
``rst_n_out`` low                            cycles after 13 to 20
sender counts credits                        sampled from 20
down-link receiver's initial credits         cycles after 22 to 29
copy below leaves reset                      30
up-link receiver's initial credits           cycles after 33 to 40
============================================ ========================================

Beats sampled on ``dl_in`` or ``ul_in`` from edge L-1 on, and everything in the buffers and the record queue, may
be lost. A testbench does not judge beats or credits between edge L-1 and edge R. The first beat after a reset
can be sent in the first cycle in which the sender's counter is above 0.


BIST
====

======================= ================================================================================
Pin                     Behaviour
======================= ================================================================================
``bist_en``             A level, captured at every edge. A rise, or a high level at reset release,
                        requests BIST. The request lapses if ``bist_en`` falls before BIST takes effect.
``bist_done``           Rises when the march ends, 5,125 cycles after BIST takes effect (10,245 in
                        release 1.6, whose node store macros have 1,024 words), and stays high until
                        ``bist_en`` falls. With ``bist_en`` first sampled low at edge k it is low from
                        edge k+1.
``bist_fail[7:0]``      Sticky fail bits, cleared at BIST start and at reset, held until the next BIST
                        start.
======================= ================================================================================

===== =====================================
Bit   SRAM
===== =====================================
3:0   tile banks 0 to 3
5:4   node store macros 0 and 1
6     leaf store
7     track table
===== =====================================

A BIST request takes effect once the copy is idle. A busy copy finishes its tile first, and the request takes effect
after the tile-done record is queued. On an idle copy with ``bist_en`` first sampled high at edge e, the copy is in
BIST from edge e+1, and a start command whose header leaves the buffer in the cycle after edge e wins, so BIST waits
for its tile. A busy copy decides in the same way in its first idle cycle. At that start the fail bits are cleared and
every track is invalidated, and a taken tile or model write that is still arriving writes nothing more. Its remaining
beats are not counted as a drop. While the copy is in BIST the links keep passing traffic, and every claimed packet is
dropped and counted with cause 1. The march destroys the contents of every SRAM, so the model and the tile must be
loaded again after BIST.

The copy stays in BIST until the SRAMs are back in functional mode. With ``bist_en`` first sampled low at edge k,
the copy is idle again from edge k+3, so a header at the buffer head in the cycle after edge k+3 is the first one
that can be taken.

A fail bit is set when a read of the march on that SRAM returns data other than the background written. Lowering
``bist_en`` before ``bist_done`` ends BIST early, and the fail bits then say nothing about the words that were not
reached.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or resource, or says that the order is
free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two lanes on one word of one bank in one cycle
     - One grant serves both, and both lanes get their bytes in that cycle.
   * - Two requests on different words of one bank
     - The older request wins, across all lanes and banks. The other is replayed.
   * - The two pixels of one evaluation in one bank, different words
     - One pixel is granted and kept, and the other is replayed until it is granted.
   * - A lane and the landmark unit on one bank
     - The lane wins, because the landmark unit has the lowest priority. The landmark unit runs only after
       detection, so the two do not meet in operation.
   * - Stage s+1 reading a bitmap word that a stage-s wave has still to write
     - The read waits until every stage-s window of the word has written.
   * - Two waves writing one bitmap word
     - Each write changes only its own windows' bits through the mask, so the order is free.
   * - A passed and a local up-link word ready in one cycle
     - The passed word goes first. The local word waits for a cycle with no passed word.
   * - A broadcast beat at the buffer head without south credit
     - The beat waits at the head for credit. The local side never holds it, acts on the beat in the cycle
       in which it goes south, and the entry frees then.
   * - A beat for this copy only at the buffer head
     - It leaves in that cycle, whatever the south credit.
   * - A claimed packet while the copy is busy or in BIST
     - Dropped and counted once. A broadcast is still forwarded.
   * - A model write or tile write during detection
     - Dropped and counted with cause 0. The running job is not affected.
   * - A start command while busy
     - Dropped and counted with cause 0. The running job is not affected.
   * - A start command and a BIST request decided in the same cycle (section BIST)
     - The start is taken and BIST waits for the tile-done record.
   * - A start command after BIST has taken effect
     - Dropped and counted with cause 1.
   * - A drop in the cycle in which an error record is queued
     - Counted in the next error record.
   * - A drop with several causes (a reserved command claimed while busy or in BIST)
     - Counted once, with every cause bit that applies.
   * - An error record and a face or tile-done record offered in the same cycle
     - The face or tile-done record takes the queue. The error record waits for a cycle in which neither is
       offered, so its position among the records is free. The sum of the counts is exact.
   * - Words of two copies on the up-link
     - They may interleave. Each copy's words stay in order, and its records do not interleave.
   * - A credit and a beat sent in the same cycle
     - The counter is unchanged.
   * - A credit while the counter is 8
     - Ignored. This happens at the bottom copy, whose ``dl_out_credit`` is tied high.
   * - A reset while a packet or record is in flight
     - Lost, together with the drops that no error record has reported yet. Body beats that follow the reset
       without a header only free their entry.
   * - Body or tail beats after a tail or single beat, with no header between
     - Neither claimed nor forwarded. They only free their entry.
   * - BIST taking effect while a taken tile or model write is still arriving
     - The rest of the packet does not reach the SRAMs, also after BIST has ended, and is not counted as a
       drop. BIST destroys the contents anyway. A broadcast write still goes south.
   * - A claimed packet after ``bist_en`` falls, while the SRAMs return to functional mode
     - Dropped and counted with cause 1 if its header leaves the buffer before edge k+3, where ``bist_en`` is
       first sampled low at edge k.
   * - A model write to the bitmap words while idle
     - Written. The next detection overwrites the bitmap, because stage 0 runs every window.
