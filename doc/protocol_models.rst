===========================
Alchiba-FDE protocol models
===========================

Two protocols in Alchiba-FDE are easy to get wrong and hard to test by simulation alone: the credit links, which
must survive a reset of any length at any point of traffic in a column of copies, and the bank arbiter, which
shares one read among every request to a word and replays the losers. We check both with small Murphi models before
trusting the RTL. ``models/link_credit.m`` steps the links of the top two copies and the chip's ends, and
``models/bank_arbiter.m`` steps the arbiter with two lanes and two banks. In both models one rule firing is one
clock cycle of the whole model, so every register changes at the same edge as in the RTL, and the checker explores
every choice of traffic and reset in every cycle.

What the models found, and what we had to decide to write them, is listed in section Findings and decisions. Each
counterexample is written out as a directed test in section Counterexamples as directed tests.


Running the models
==================

``make model`` runs every configuration of both models. It is not part of CI. The target includes
``models/models.mk``, which installs the Debian package ``rumur`` when the checker is missing and stops with a
message when it still is. For each run, ``models/run_model.sh`` copies the model to ``build/models/NAME.m`` with the
run's constants set, has rumur generate the checker as C, compiles it with ``-O2 -mcx16`` and runs it with two
threads and a limit of 300 s. The trace of a failing run is in ``build/models/NAME.log``.

A run either must pass or must fail on one named property. Every property of both models has at least one run that
breaks the design on purpose and must fail on it, so each check is seen to fail. The target fails if a run that must
pass finds an error, if a run that must fail passes or fails on another property, if a run hits the time limit, or
if rumur or the C compiler is missing. Runs that must fail are checked without symmetry reduction, so that their
traces show the real bank, word and window numbers. ``make -k model`` goes on after a failing run.

The checker is rumur v2025.02.02 from the Debian package. The variables ``MODEL_THREADS`` and ``MODEL_TIME_LIMIT``
change the thread count and the limit.


Credit link model
=================

What the link model holds
-------------------------

The model holds the part of the column where every kind of link end meets: the chip's down-link sender, the top
copy (copy A), the copy below it (copy B) and the chip's up-link receiver. Copy B's down-link output and its
up-link input are not used, because every down-link beat is for copy A or copy B and no copy sits below B.

=========================== ==========================================================================================
Party                       Modelled as
=========================== ==========================================================================================
chip's down-link sender     Sends two-beat packets for copy A or copy B, one beat in any cycle in which its counter
                            allows. It resets with copy A's internal reset.
copy A, down-link           Input register, 8-entry buffer, head taken at once when the beat is for A, else forwarded
                            when the counter for copy B is above 0, output register.
copy B, down-link           Input register and 8-entry buffer. It takes every beat at once.
copy B, up-link             Two-word records of its own, counter and output register.
copy A, up-link             Input register, 8-entry buffer, merge in which words from B have strict priority and own
                            two-word records go out only while the buffer is empty, counter and output register.
chip's up-link receiver     Input register and 8-entry buffer. The chip takes a word in any cycle it likes and may
                            hold its buffer for ever. It resets with copy A's internal reset.
``rst_n`` of copy A         Pulses of 1, 2 or 8 cycles, starting in any cycle in which the pin is high.
=========================== ==========================================================================================

Each copy has the reset controller of the Alchiba-FDE interface document, section Reset timing, and copy B's
``rst_n`` is copy A's ``rst_n_out``. A port in reset takes no beat, drives credit and valid low, clears its counter
and its credit input register, and empties its buffer. The timing of the links is that of the interface document,
section Links: a beat sampled at edge n leaves from edge n+2, the credit input is registered, so a credit sampled at
edge k reaches the counter at edge k+1, and a sender counts the credits sampled from edge R+1 on. A receiver keeps a
count of credits that it owes and returns one a cycle. Its 8 initial credits are high in the cycles after edges R+3
to R+10 on the down-link and R+14 to R+21 on the up-link (finding 1 below).

A beat carries its destination (down-link) or source copy (up-link) and one bit that tells the head of a packet or
word 0 of a record from the beat after it. That is enough to see a lost, repeated, reordered or misdelivered beat,
and a record cut by a reset.

Link checks
-----------

========================================================= ========= ================================================
Property                                                  Kind      Meaning
========================================================= ========= ================================================
credits never exceed free entries                         invariant On every link whose two ends are out of reset,
                                                                    the credits in the sender's counter, in its
                                                                    credit register, on the credit wire and owed by
                                                                    the receiver, plus the beats on the wire, in the
                                                                    input register and in the buffer, are at most 8.
no credit is lost                                         invariant The same sum is at least 8.
beat arrived at a full buffer                             assertion A beat enters a buffer only if an entry is free
                                                                    before the head leaves at that edge.
beat reached the wrong copy                               assertion Copy B never gets a beat for copy A.
beat out of order, repeated or lost outside a reset       assertion Each consumer (copy A and copy B on the
                                                                    down-link, the chip for each source copy on the
                                                                    up-link) sees head and second beat alternate.
fragment from before a reset                              assertion After the consumer's own reset its first beat
                                                                    is a head or word 0.
pending traffic never sits still                          invariant A beat waiting in a buffer or at a source never
                                                                    sees more than two cycles in a row in which no
                                                                    beat and no credit moves, unless a reset or an
                                                                    initial-credit wait is running or the chip holds
                                                                    words in its buffer.
========================================================= ========= ================================================

The two credit invariants together say that every credit is conserved while both ends of a link run, which is the
property that both an overrun and a hang break. The last invariant is the deadlock check. We first wrote it as a
rumur liveness property (from every state the column can drain), but its closing pass took eight times as long as
the search even with 2-entry buffers, so we replaced it by this bounded stall.

Link size and what is left out
------------------------------

The buffers have their full 8 entries. The down-link and the up-link run separately (``link_down`` and ``link_up``):
in each run only one direction carries traffic, and the other stays idle with full credits, because its resets are
checked in its own run. The two directions share nothing but the reset, so each run reaches every state of its
direction under every reset sequence. Together they would not finish in five minutes.

The model leaves out the third copy and the tie-offs of the bottom copy, broadcast packets (a broadcast leaves
copy A's buffer like a forwarded beat, once south has credit), the contents of packets and records, so packets and
records are two beats long, the decoder's drops of packets taken while busy, ``scan_en``, and reset pulses of
other lengths than 1, 2 and 8 cycles.


Bank arbiter model
==================

What the arbiter model holds
----------------------------

The model has two lanes, two banks with two words each, and two windows per lane. In any cycle in which a lane has
a free window and fewer than two evaluations waiting for replay, it may start an evaluation whose pixels a and b
ask for any two of the four words, so the crossed case of finding R7 in the Alchiba-FDE design review (lane 0 needs
word X of bank 0 and word Y of bank 1, lane 1 needs word Z of bank 0 and word W of bank 1) is one of the choices.

Each bank reads the word of its highest-ranked request. Replays rank first, oldest first across both lanes and both
banks, with pixel a before pixel b. New pairs follow in a lane order that rotates every cycle. Every request to the
word being read is granted, replays and new pairs alike, and the losers wait in the replay queue, which keeps them
in start order (evaluations that start in the same cycle are ordered by lane). A granted pixel is read from the
SRAM in the cycle after the grant, is in the capture register in the second and in the lane in the third, and the
lane keeps it until its partner arrives. An evaluation ends when both of its pixels are in the lane, and its window
is then free.

Two constants switch the replay scheme to that of finding R7: a rotating pointer per bank instead of the age order,
and replay of the whole evaluation instead of keeping the granted pixel.

Arbiter checks
--------------

========================================================= ========= ================================================
Property                                                  Kind      Meaning
========================================================= ========= ================================================
request to the word being read left waiting               assertion Every request, replay or new, to the word that
                                                                    its bank reads in a cycle is granted.
lane got another word's data                              assertion The byte that a lane takes from a capture
                                                                    register comes from the word granted to it two
                                                                    cycles before.
every waiting pixel sits in the replay queue once         invariant A pixel that waits has exactly one queue entry,
                                                                    and a granted pixel has none, so no grant is
                                                                    lost or given twice.
every evaluation has both pixels within the bound         invariant Both pixels of an evaluation are in the lane
                                                                    at most four cycles after its start, one cycle
                                                                    later than without a conflict.
========================================================= ========= ================================================

``BOUND`` counts the cycles after the start in which an evaluation still lacks a pixel, so the design's value of 3
means that both pixels are in the lane at most four cycles after the start. For the bound, the model picks one
evaluation at its start, by a free choice of the checker, and counts its age until both of its pixels are in the
lane. Because any evaluation can be the picked one, the bound holds for all of them, and the model needs one age
counter instead of one per window.

Arbiter size and what is left out
---------------------------------

The design has three lanes, four banks and eight windows per lane. The model is cut to two lanes, two banks, two
words per bank and two windows per lane. With three windows per lane the run had 5.6 million states and 4.3
million more waiting after 430 s, and with three words per bank it did not finish in 300 s. So the model checks a
lane that starts a second evaluation while its first one waits, but not a lane that starts a third while two wait,
and its bound and queue depth hold for this size only.

The model leaves out the node test, so an evaluation ends when its pixels are in the lane and never waits for the
lane's one evaluation per cycle, and the order in which a window's evaluations follow each other, because a lane
may start in any cycle that the rules allow. It also leaves out the byte select within a word, the landmark pair
(served only in cycles without lane requests), tile writes and BIST.


Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Constants set
     - Required result
     - States
     - Time (s)
   * - ``link_down``
     - UP_TRAFFIC=false
     - pass
     - 378,570
     - 9
   * - ``link_up``
     - DOWN_TRAFFIC=false
     - pass
     - 3,295,249
     - 140
   * - ``link_contract_credit_wait``
     - UL_FIRST_CREDIT=3
     - no credit is lost
     - 450,981
     - 17
   * - ``link_contract_credit_wait_hang``
     - as above, credit checks off
     - pending traffic never sits still
     - 85,921
     - 1
   * - ``link_chip_receiver_unstretched``
     - CHIP_UL_STRETCHED=false, CHIP_FIRST_CREDIT=1
     - credits never exceed free entries
     - 64
     - 0
   * - ``link_chip_receiver_unstretched_hang``
     - as above, credit and order checks off
     - pending traffic never sits still
     - 577,315
     - 15
   * - ``link_chip_sender_unstretched``
     - CHIP_DL_STRETCHED=false, CHECK_LOSS=false
     - credits never exceed free entries
     - 12,003
     - 0
   * - ``link_reset_unstretched``
     - STRETCH=0, CHECK_LOSS=false
     - credits never exceed free entries
     - 6,206
     - 0
   * - ``link_short_buffer``
     - A_DL_ENTRIES=ENTRIES - 1
     - beat arrived at a full buffer
     - 96,356
     - 2
   * - ``link_up_buffer_lifo``
     - A_UL_LIFO=true
     - beat out of order ...
     - 1,284,343
     - 36
   * - ``link_up_drops_held_word``
     - A_UL_DROPS_HELD_WORD=true
     - beat out of order ...
     - 793,946
     - 24
   * - ``link_record_survives_reset``
     - A_RECORD_SURVIVES_RESET=true
     - fragment from before a reset
     - 10,470
     - 1
   * - ``link_forwards_own_beat``
     - A_FORWARDS_OWN=true
     - beat reached the wrong copy
     - 13,793
     - 1
   * - ``arbiter``
     - none
     - pass
     - 940,416
     - 156
   * - ``arbiter_rotating_whole_replay``
     - OLDEST_FIRST=false, KEEP_GRANTED=false, SAME_BANK_PAIRS=false
     - both pixels within the bound
     - 603,794
     - 32
   * - ``arbiter_whole_replay_same_bank``
     - KEEP_GRANTED=false
     - both pixels within the bound
     - 1,448,152
     - 66
   * - ``arbiter_new_requests_first``
     - NEW_FIRST=true
     - both pixels within the bound
     - 2,234,398
     - 130
   * - ``arbiter_no_sharing``
     - SHARE=false
     - request to the word being read left waiting
     - 1
     - 0
   * - ``arbiter_shared_entry_kept``
     - DROP_SHARED_ENTRIES=false
     - waiting pixel in the queue once
     - 1,968
     - 0
   * - ``arbiter_short_queue``
     - QUEUE_ENTRIES=3
     - waiting pixel in the queue once
     - 2,383
     - 0
   * - ``arbiter_early_crossbar``
     - XBAR_STAGE=1
     - lane got another word's data
     - 834
     - 0

The last ``make model`` run gave the required result in all 21 runs and took 11 min 51 s. Every failing run found
the property it had to break, with the trace in its log.

Runs outside ``make model`` that decided a number are listed below. They use the same runner, for example
``sh models/run_model.sh models/link_credit.m ul_wait_11 pass DOWN_TRAFFIC=false UL_FIRST_CREDIT=11``.

.. list-table::
   :header-rows: 1

   * - Run
     - Constants set
     - Required result
     - Outcome
     - States
     - Time (s)
   * - ``ul_wait_10``
     - DOWN_TRAFFIC=false, UL_FIRST_CREDIT=10
     - no credit is lost
     - fails
     - 494,729
     - 21
   * - ``ul_wait_11``
     - DOWN_TRAFFIC=false, UL_FIRST_CREDIT=11
     - pass
     - pass
     - 3,254,845
     - 147
   * - ``arbiter_bound_2``
     - BOUND=2
     - both pixels within the bound
     - fails
     - 13,507
     - 1
   * - ``arbiter_queue_4``
     - QUEUE_ENTRIES=4
     - pass
     - pass
     - 940,416
     - 141
   * - ``arbiter_rotating_keep_3``
     - OLDEST_FIRST=false
     - both pixels within the bound
     - fails
     - 2,698,966
     - 162
   * - ``arbiter_rotating_keep_8``
     - OLDEST_FIRST=false, BOUND=8
     - pass
     - no result in 300 s
     - 
     - 
   * - ``arbiter_oldest_whole_8``
     - KEEP_GRANTED=false, SAME_BANK_PAIRS=false, BOUND=8
     - pass
     - pass
     - 153,905
     - 31
   * - ``arbiter_oldest_whole_3``
     - KEEP_GRANTED=false, SAME_BANK_PAIRS=false
     - both pixels within the bound
     - fails
     - 725,758
     - 93

The arbiter runs with three windows per lane or three words per bank did not finish within the limit either, as
said above. These runs are not repeated by ``make model``.


Findings and decisions
======================

The first five items change or confirm the rules of the links and of the chip's ends. The Alchiba-FDE
specification, section Reset, and the Alchiba-FDE interface, section Reset timing, state items 1 to 4, and the
Alchiba-FDE integration notes give the rule for the chip's ends. The rest are choices that we had to make to write
the models, and the RTL must follow them.

1. With first credits four cycles after its own reset on both links, the up-link between two copies is dead after
   every reset. Copy B leaves reset 11 cycles after copy A (two cycles of ``rst_n_out`` delay, its capture register
   and its own 8-cycle stretch), so the 8 credits that A returns after edges R+3 to R+10 are all sampled while B is
   in reset and ignored (run ``link_contract_credit_wait``, and ``link_contract_credit_wait_hang`` for the hang
   itself). The up-link receiver therefore returns its first credits after edges R+14 to R+21, three cycles after
   the copy below starts counting, as the down-link receiver does. R+11 is the earliest that works (runs
   ``ul_wait_11`` and ``ul_wait_10``). The down-link keeps R+3, because there the receiver leaves reset after its
   sender.
2. The chip's up-link receiver must reset with the top copy's stretched reset and wait like a copy (finding S1). A
   receiver that follows ``rst_n`` and returns its credits at once first holds more credits than it can take back
   while copy A still sends on its old ones, then takes the tail of a record that A sent before its reset, and its
   8 credits all arrive while A is in reset, so the up-link of the whole column hangs (runs
   ``link_chip_receiver_unstretched`` and ``link_chip_receiver_unstretched_hang``).
3. The chip's down-link sender must also reset with the stretched reset. One that follows ``rst_n`` clears its
   counter at edge L, counts the credits that copy A frees in the cycles after edges L and L+1, and then A's 8
   initial credits, so it holds up to 10 for 8 entries (run ``link_chip_sender_unstretched``). Before that it has
   also forgotten the credits it held while A still counts them as given.
4. The stretch of finding R4 is needed. Without it copy A leaves reset before copy B enters it, and A's down-link
   counter takes credits that B returns just before its reset and then B's 8 initial credits (run
   ``link_reset_unstretched``).
5. With the stretch, no beat from before a reset reaches anyone after it, provided that every buffer, register
   and the record word index are cleared by reset (run ``link_record_survives_reset`` keeps the index). The
   decoder's rule that drops body beats before the first header is then never needed in a correct column.
6. A receiver keeps one count of owed credits and returns one credit a cycle from it, the initial 8 included.
   Entries that free during the initial credits add to the count.
7. A beat is written into the buffer only if an entry is free before the head leaves at the same edge. The
   accounting never needs the entry that leaves, and the check is kept that strict (run ``link_short_buffer``).
8. A replay ranks above every new pair, and replays rank by start cycle, then lane, then pixel a before pixel b.
   New pairs rank in a lane order that rotates every cycle. Run ``arbiter_new_requests_first`` shows that new pairs
   ranked first starve a replay.
9. The lane keeps a granted pixel. Replaying the whole evaluation can never serve an evaluation whose two pixels
   are different words of one bank, whatever the priority (run ``arbiter_whole_replay_same_bank``), because a bank
   reads one word a cycle.
10. A grant clears every request to its word in that cycle, replays included, and a replay leaves the queue when
    it is granted, not when its data arrives (runs ``arbiter_no_sharing`` and ``arbiter_shared_entry_kept``).
11. The crossbar takes a byte from the capture register two cycles after the grant, so it is in the lane three
    cycles after the grant (run ``arbiter_early_crossbar``).
12. At this size the replay queue never holds more than four pixels (a queue of three loses one, run
    ``arbiter_short_queue``), and both pixels of every evaluation are in the lane at most four cycles after its
    start, that is after at most one cycle of replay (run ``arbiter_bound_2`` fails with ``BOUND`` = 2). Age order
    with whole replay passes with ``BOUND`` = 8 when no evaluation needs two words of one bank, but fails with 3.
    Per-bank rotating priority with the granted pixel kept fails with 3, and its run with 8 did not finish in 300 s,
    so whether it completes at all is not decided. Only the two fixes together give the short bound and serve
    same-bank pairs. The design's two replay entries per lane (four pixels per lane) can never overflow.


Counterexamples as directed tests
=================================

Each test below is the counterexample of one failing run, written for the testbench. The link tests are at the
copy's pins, with the testbench playing the chip above and the copy below by the rules of the interface document.
Edges are numbered as in the example of the interface document, section Reset timing: a one-cycle pulse of
``rst_n`` is sampled low at edge 10, so L = 10, H = 11 and the internal reset ends at R = 19. The arbiter tests are
at the arbiter's requests and grants, with the pixel words named X and Z (bank 0) and Y and W (bank 1), and each
gives a way to reach the same pattern from the pins.

Up-link first credits after a reset (finding 1)
-----------------------------------------------

The testbench plays the copy below with the reset controller of a copy, fed from ``rst_n_out``, and an up-link
sender that counts only the credits it samples after its own reset. It holds an 8-word record to send. The chip
above returns credits as the rules require.

===================================== ======================= ==========================================
Edges                                 Pin                     Expected
===================================== ======================= ==========================================
10                                    ``rst_n``               sampled low for one cycle
from 12 to the cycle after 32         ``ul_in_credit``        0
cycles after 13 to 20                 ``rst_n_out``           0
30                                    (copy below)            leaves reset, counts credits from edge 31
cycles after 33 to 40                 ``ul_in_credit``        1, the eight initial credits
from 36                               ``ul_in_valid``         the record from below, word 0 first
two edges after each word is sampled  ``ul_out_valid``        the same word, in order
===================================== ======================= ==========================================

With first credits after edges 22 to 29 the copy below never sends and no word from below reaches ``ul_out``.
The model's trace is the same with a pulse at any point of traffic.

Chip's up-link receiver without the stretch (finding 2)
-------------------------------------------------------

The testbench plays a chip receiver that resets only while ``rst_n`` is low and returns its 8 credits at once. This
is the wrong chip, and the test checks that the copy ignores credits in reset, as the rules say, so that the hang
of the model is the chip's fault and not the copy's.

===================================== ======================= ==========================================
Edges                                 Pin                     Expected
===================================== ======================= ==========================================
10                                    ``rst_n``               sampled low for one cycle
cycles after 11 to 18                 ``ul_out_credit``       1 (driven by the testbench)
from 12                               ``ul_out_valid``        0
after 19                              down-link               the model, a tile and a start command
until the testbench gives credits     ``ul_out_valid``        0, although the tile-done record is queued
after 8 more credits                  ``ul_out_valid``        the tile-done record, words 0 to 7
===================================== ======================= ==========================================

In the model the copy's counter stays at 0 after edge 19 and its own records and all words from below wait for
ever. A receiver that resets with the copy's stretched reset returns its credits after edges 22 to 29 and the
column runs on.

Chip's down-link sender without the stretch (finding 3)
-------------------------------------------------------

The testbench sends packets for this copy and for the copies below, so entries free in every cycle.

===================================== ======================= ==========================================
Edges                                 Pin                     Expected
===================================== ======================= ==========================================
10                                    ``rst_n``               sampled low for one cycle
cycles after 10 and 11                ``dl_in_credit``        may be 1, for entries freed before reset
from 12 to the cycle after 21         ``dl_in_credit``        0
cycles after 22 to 29                 ``dl_in_credit``        1, eight credits
===================================== ======================= ==========================================

A sender that clears its counter with ``rst_n`` alone, at edge 10, counts the credits of the cycles after 10 and 11
and then the eight, 10 in all. The testbench's sender clears its counter at edges 12 to 19, as the integration rule
requires, and its link agent fails any run in which it holds more than 8 credits.

Reset pulses of one, two and eight cycles (finding 4)
-----------------------------------------------------

For each pulse length, sampled low from edge 10 to edge H-1: ``rst_n_out`` is 0 in the cycles after edges 13 to
H+9, valid and credit outputs are 0 from edge 12, ``dl_in_credit`` gives its eight credits after edges H+11 to
H+18 and ``ul_in_credit`` after edges H+22 to H+29, and the copy below (the testbench) gets no credit before it
leaves reset. Without the stretch, copy A's down-link counter in the model counts the credits that the copy below
freed just before its own reset and then its eight initial ones.

Forwarded beats fill the buffer after a reset (finding 7)
---------------------------------------------------------

After a one-cycle pulse at edge 10, the testbench as chip sends from its first credit a two-beat packet for copy 2
and then three two-beat packets for this copy, 8 beats in all. The copy below returns its first credits only after
edges 33 to 40. The packet for copy 2 waits at the head for them, and the beats for this copy wait behind it. All
8 beats must be taken, with no credit on ``dl_in_credit`` while they wait. Once the first credit from below is
sampled at edge 34, the head leaves on ``dl_out`` from edge 36, the rest follow one a cycle, and each freed entry
returns one credit. The model with a buffer one entry short overruns at the eighth beat.

Passed words wait while the chip holds the up-link (findings 5 and 7)
---------------------------------------------------------------------

The copy sends its own records until the chip, which returns no credit for a while, has taken all 8 credits. The
copy below then sends a record. Its words wait in the up-link buffer, and the copy's own next record waits behind
them. When the testbench returns one credit at a time, the words from below leave first, word 0 before word 1 and
so on, then the copy's own words, none lost or repeated. The model fails this with a buffer that releases its newest
entry first, and with one that drops a waiting word when the output has no credit.

Reset in the middle of an own record (finding 5)
------------------------------------------------

An 8-cycle pulse arrives after the copy has sent words 0 to 3 of an own record. After R the first own word on
``ul_out`` has word index 0, and words 4 to 7 of the cut record never appear. The model shows a record that restarts
at the old index reaching the chip as a fragment.

Packets for this copy are not forwarded
---------------------------------------

A packet for ``copy_id`` is taken and never appears on ``dl_out``, and a packet for another copy is forwarded
unchanged. The model fails this with a copy that forwards its own beats.

Crossed case (finding R7, items 8 and 9)
----------------------------------------

Both lanes start in the same cycles. The pointers of the per-bank scheme start as the model's trace leaves them.

===== ============================== ============================== ======================== =======================
Cycle Lane 0 starts                  Lane 1 starts                  Rotating per bank, whole Decided design
                                                                    replay
===== ============================== ============================== ======================== =======================
0     a X, b X                       a X, b X                       bank 0 reads X for all   bank 0 reads X for all
                                                                    four, its pointer moves
                                                                    to lane 1
1     a X (bank 0), b Y (bank 1)     a Z (bank 0), b W (bank 1)     Z for lane 1, Y for      lane 1 ranks first: Z
                                                                    lane 0, both replay      and W, lane 0 waits
2     none                           none                           X for lane 0, W for      replays X and Y
                                                                    lane 1, both replay
3     none                           none                           Z and Y again            lane 1's pixels in the
                                                                                             lane (cycle 1 + 3)
4     none                           none                           X and W again, and so on lane 0's pixels in the
                                                                                             lane (cycle 2 + 3)
===== ============================== ============================== ======================== =======================

The model's trace also starts two pairs that read X in cycle 3, which does not change the pattern, because replays
rank before new pairs within a lane. From the pins, a root node with x1 = x2 = 7, y1 = 0 and y2 = 1 gives this
pattern for windows wx = 0 and wx = 1 of one row when the sequencer puts them on two lanes: lane 0 reads column 7
(word 0 of the row) and lane 1 column 8 (word 1), in the rows of two neighbouring banks. The bench's bank-conflict
run should contain such a model, and every evaluation must end.

Two words of one bank (item 9)
------------------------------

Lane 1 starts a pair with a X and b Z, both in bank 0. Bank 0 reads X in the start cycle, and Z waits. With the
granted pixel kept, Z is read in the next cycle and both pixels are in the lane four cycles after the start. With
whole replay the model reads X, gives it back, and reads X again in every cycle, so Z is never read. From the pins,
a node with y2 = y1 + 4 and x2 = x1 + 8 reads two words of one bank.

A replay against a stream of new pairs (item 8)
-----------------------------------------------

Lane 0 starts a pair with a X and b Z, both in bank 0. X is read and Z waits. In every following cycle both lanes
start pairs that read X. The replay of Z must win bank 0 in the next cycle, and its pixel must be in the lane four
cycles after the start. If new pairs ranked first, X would be read in every cycle and Z never.

Sharing (item 10)
-----------------

In one cycle both lanes start pairs whose four pixels all read X. Bank 0 reads X once, and all four requests are
granted in that cycle. In the next cycle lane 0 starts a X, b X and lane 1 a Z, b Z, all in bank 0: X is read,
lane 1's two requests wait, and in the cycle after that one read of Z grants both of them, so neither is read again.

Replay depth (item 12)
----------------------

Lane 0 starts a X, b X and lane 1 a X, b Z, all in bank 0, so Z waits. In the next cycle both lanes start a X, b X
again. The replay of Z wins bank 0, the four new requests for X wait, and one read of X in the cycle after grants
all four. A replay queue of three entries loses one of them.

Crossbar timing (item 11)
-------------------------

Both lanes read X in bank 0 in cycle 0. The bytes come from the capture register in cycle 2 and are in the lanes
in cycle 3. A crossbar that takes the byte in cycle 1 gets the capture register's previous content.
