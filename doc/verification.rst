========================
Alchiba-FDE verification
========================

We verify one copy of Alchiba-FDE at its pins, against the reference model and the rules of the Alchiba-FDE
interface document. The self-checking testbench plays the chip above the copy and the copy below it. It sends the
generated cases on the down-link, returns credits on both links, passes words up from below and compares every
record that the copy sends with the model. The sign-off command runs the bench, coverage and mutants on the RTL,
and CI repeats the bench and mutants on every landing.


Testbench
=========

The bench is ``tb/fde_tb.sv`` with its agents in ``tb/``, and it reads the cases in ``tests/cases``. Each run
ends with ``BENCH PASS`` or ``BENCH FAIL``. The following checks are active in every run.

====================== ==========================================================================================
Part                   Checks
====================== ==========================================================================================
record checker         Every face and tile-done record of the copy against the case's expected words, in order.
                       Every up-link word's source copy and word index. Error records must be well formed, and
                       the sum of their counts must match the drops that the run expects.
link monitors          Every beat that the copy forwards and every word that it passes arrive in order and
                       unchanged, nothing else appears, and each one leaves within three cycles whenever the next
                       copy has credit.
link agents            No beat without credit, no unknown valid, data or credit, and never more credits from the
                       copy than its 8 entries.
reset monitor          ``rst_n_out`` two cycles behind the internal reset, credits and valid low in reset, the
                       initial credits after edges R+3 to R+10 on ``dl_in_credit`` and R+14 to R+21 on
                       ``ul_in_credit``, and no unknown control output after reset.
BIST driver            ``bist_done`` low within 8 edges of a falling ``bist_en``, and ``bist_fail`` clear while
                       no BIST has run since reset.
refinement timer       In the faces run, word 0 of each face record leaves exactly D + 1 edges after word 0 of
                       the previous face record of the same tile, with D = 31 R + 7 (2 when R = 0), as section
                       Refinement timing of the specification gives. R is the tile-done record's landmark
                       evaluations over 20 per face. A pair is timed only where neither word can have waited:
                       from three edges before the first word 0 to the second, the bench's count of the copy's
                       up-link credits stays at 3 or more and no word comes up from below.
watchdog               A run that passes 600,000 edges fails.
====================== ==========================================================================================

The runs are the twelve plusarg sets of the design file. The last column gives the rows of the Alchiba-FDE design
review that each run covers.

.. list-table::
   :header-rows: 1
   :widths: 22 12 52 14

   * - Plusargs
     - Cases
     - What the run adds
     - Rows
   * - ``+test=workload``
     - workload
     - The frame workload of two tiles at full credit on both links, with packets for the other copies. The
       detector evaluations must match the case, and the run prints ``FIGURE evals_per_lane_cycle`` and
       ``FIGURE cycles``. Its activity is the one used for power.
     - R6, R9, S4
   * - ``+test=passthrough``
     - small
     - Packets for other copies on 30% of the down-link and words from the copy below while the copy's own
       records flow, with the receivers above and below stalling for 30 to 40 cycles at a time.
     - R1
   * - ``+test=broadcast``
     - broadcast
     - The model sent by broadcast after two orphan beats, with the receiver below stalling. Every beat on
       ``dl_out`` is checked, and the orphans must not appear.
     - R2
   * - ``+test=busy``
     - busy
     - A tile write, a model write and a start for this copy during detection, among packets for other copies.
       The second start shows that none of them took effect, and the drop count must be exact.
     - R3, S5
   * - ``+test=reset``
     - small
     - Resets of one, two and eight cycles, while the model loads and during detection, each followed by a beat
       on both links in the first cycle that the credits allow. After the last reset the whole case runs again.
     - R4, S1, S2, D1
   * - ``+test=conflict``
     - conflict
     - Windows wx and wx + 1 need different words in two adjacent banks at every node.
     - R7
   * - ``+test=bitmap``
     - bitmap
     - Survivors in both halves of every bitmap word, and two or three waves sharing one word with windows
       that pass and fail the next stage.
     - R9, S4
   * - ``+test=bist +sram_fault=u_tile_store.u_bank2``
     - small
     - BIST requested during detection, with bit 0 of the BIST write data of tile bank 2 stuck at 0. The tile
       must finish first, ``bist_done`` must not come before the march can have run, ``bist_fail`` must read
       0x04 and hold it after ``bist_en`` falls, and packets claimed in BIST are dropped with cause 1. The case
       then runs again after a reload.
     - R8, S2
   * - ``+test=corners``
     - corners
     - Faces at the four tile corners, landmark coordinates pushed past 0 and 127.9375, reads outside the tile.
     - R12
   * - ``+test=faces``
     - manyfaces, tracks
     - 16 faces accepted and 9 dropped from a cluster and 21 single survivors, then tracks over frames 254, 255
       and 1 at two levels, with the table full and entries replaced by age. Matched faces carry a non-zero
       landmark motion, and no face has a split pixel pair, so the refinement timer applies to every pair.
     - S2, S3
   * - ``+test=murphi`` and ``+test=murphi +seed=2``
     - none
     - The cases of the credit-link model. Eight resets of one, two and eight cycles under heavy traffic on both
       links, one of them during the initial credits and one during the stretch of the reset before, with
       stray credit pulses from both receivers while the copy is in reset and reserved commands for this copy.
       The drops after the last reset must be counted exactly, with cause bit 2 set.
     - R4, S1, S5, D1

The requirements allow at most twelve runs, together under 40 s. In the sign-off run below the twelve runs took 4.6 s
of simulation, and the bench check 30 s with its build.


Monitors in the RTL
===================

Three rules of the design can't be seen at the pins, because breaking them changes no record. We check them with
monitors that SystemVerilog ``bind`` places inside RTL units. The sign-off command does not let its bench reach inside
the design (its design check fails on a ``bind``), so the design file's bench leaves the monitors out. They are
compiled when the bench is built from ``tb/fde_bench.f``, the file list of the simulator, from which Verilator can
build it as well. A netlist has no such units, so there the binds have no target. The simulator warns and runs the
bench without them, and Verilator ignores them. Each run prints what the monitors checked, or that none is bound.
``make bench_monitors`` runs the twelve runs that way in the simulator. It is one of the own checks of
``make signoff`` and a step of CI, and its bad input is a set of logs with an error line, a missing log and a
time-out.

.. list-table::
   :header-rows: 1
   :widths: 18 12 45 25

   * - Monitor
     - Bound into
     - Rule
     - Reason
   * - ``tile_bank_monitor``
     - ``tile_store``
     - A tile bank's A_MEN is high only in a cycle in which the bank arbiter grants a word of that bank
       (``bank_read``) or a tile write writes one. A grant presents the granted word with A_WEN low, and a tile
       write presents word {A[10:6], A[3:0]} with A_WEN high. Outside BIST every grant and every tile write
       enables its bank. BIST uses the macro's own A_BIST_MEN, which the rule leaves alone.
     - A read that no grant asked for only loads the bank's capture register, which nothing reads before the
       next grant, so only the power changes, and with it the workload's activity that gives the power figure.
   * - ``refinement_monitor``
     - ``landmark_unit``
     - Every face takes exactly D = 31 R + 7 cycles (2 when R = 0) from its ``PHASE_INIT`` cycle to its first
       ``PHASE_OUTPUT`` cycle, as section Refinement timing of the specification gives, with R from the
       tile-done record. The faces come in face order, one for each face found. A face in which a pixel request
       waits for its grant (``px_req`` high, ``px_gnt`` low) has a split pair and is left out, except in the
       faces run, whose cases have none and where it fails.
     - A slower refinement changes no record and stays far inside the throughput goal. The refinement timer
       sees it at the pins, but only in the faces run and not on the first face of a tile.
   * - ``track_table_monitor``
     - ``track_table``
     - Between two tile-done records the track table macro is enabled in exactly 21 cycles for each face found,
       3 of them writes: the reads of word 0 of all 16 entries and of words 1 and 2 of the chosen entry, and the
       writes of its three words (section Tracks of the specification).
     - Extra reads change no record, only the power.

We saw each check fail on a copy of the RTL with one change, built with the bench of ``tb/fde_bench.f``. Without the
change, all twelve runs pass in Verilator and in the simulator with the three monitors bound. The faces run then times
51 faces in the landmark unit and 44 pairs of face records at the pins, and it checks 215,386 bank enables.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Change in the copy
     - Check that fails
     - Result in the faces run
   * - ``tile_store``: ``select[1]`` stuck at 1
     - tile bank monitor
     - "bank 1 at edge 16: enabled with no grant and no tile write", in the workload run as well. The simulator
       reports 91,356 such cycles, all on bank 1.
   * - ``landmark_unit``: ``leaf_grant_child`` stuck at 0
     - refinement monitor and refinement timer
     - In the simulator all 51 faces take 39 cycles against 38, and 45 pairs of face records leave 40 edges
       apart against 39. Verilator stops at the first, "word 0 of face 1 left 40 edges after face 0".
   * - ``track_table``: ``state == STATE_FETCH`` stuck at 1 in ``mem_cs``
     - track table monitor
     - "enabled in 23197 cycles with 48 writes for 16 faces, expected 336 and 48", in both simulators. The
       corners run gives 23,574 against 84.
   * - ``track_table``: write enable held low for word 1, or for word 2
     - record checker
     - 11 face records differ in their landmark motion, for example 186 against 18 (word 1) and 302 against 18
       (word 2).


Reference model and cases
=========================

The reference model is described in the Alchiba-FDE reference model document. It is bit-exact on records, and
``model/test_model.py`` runs its 93 hand-computed checks. ``model/gen_cases.py`` writes the nine cases of
``tests/cases`` from fixed seeds for ``LANES`` = 3, and with ``--check`` it regenerates them and fails on any
difference. CI runs both.

The stored landmarks of the track table reach the records through the landmark motion in word 7 of a face record,
so the cases must contain matched faces that moved. In the tracks case of the faces run 13 faces match an entry. 12
of them have a non-zero motion, and 10 of those lie below the ceiling of 511 with both the x and the y half
non-zero. The workload's 3 matched faces have motions 14, 90 and 41. We recomputed every motion from the case's face
records with the formula of section Tracks of the specification, and all agree with the model.


Protocol models
===============

Two Murphi models check the protocols of the block. ``models/link_credit.m`` steps the credit links of the top two
copies and the chip's ends cycle by cycle across reset pulses of one, two and eight cycles. ``models/bank_arbiter.m``
steps the arbiter, in which one grant serves every request to its word, and its replay with two lanes whose words fall
in crossed banks. ``make model`` runs them outside CI. What they cover and leave out is given in the Alchiba-FDE
protocol models document.


Results
=======

The runs below used the RTL with the landmark motion in the face record and the BIST compare behind the capture
register, the nine cases that ``model/gen_cases.py --check`` accepts, and the testbench with the refinement timer.

====================== ================================================================= =========================
Check                  Result                                                            Run
====================== ================================================================= =========================
testbench on the RTL   12 of 12 runs pass. The workload gives 0.6246 evaluations per     sign-off function run,
                       lane per cycle in 151,657 cycles, against the goal of 0.4. The    ``build/signoff/``
                       faces run times 44 pairs of face records.                         ``bench_mutants``
coverage               98.8% of lines (1,778 of 1,799) and 96.8% of branches (662 of     sign-off function run
                       684), at least 90% of each.
mutants                28 of 30 caught (93.3%, at least 85%) and 20 of 20 control        sign-off function run
                       mutants caught (100%, at least 70%), two survivors. One more
                       was set aside by the command's rule (``u_mbist.bist_ren`` stuck
                       at 1).
design file and bench  14 of 14 items pass, the bench's forms included.                  sign-off design check,
                                                                                         ``build/signoff/``
                                                                                         ``verify_design``
monitors in the RTL    12 of 12 runs pass with the three monitors bound, in Verilator    bench built from
                       and in the simulator.                                             ``tb/fde_bench.f``
====================== ================================================================= =========================

The whole sign-off run of run 10 (Layout runs), on the same RTL and bench, gave the same bench, coverage and mutant
figures, ran the bench on the netlists (gatesim, below), and proved the final netlist equal to the synthesized one
and the synthesized one to the RTL. The CI equivalence step proves the netlist after global placement and scan
stitching equal to the RTL (``func`` mode, ``scan_en`` held at 0, ``scan_out`` left out) on every landing.

Surviving mutants
-----------------

Two mutants survive the function run. Both only add reads of an SRAM that nothing uses, and a monitor in the RTL
catches each of them. The sign-off bench can't contain those monitors (section Monitors in the RTL), so the command
still counts them as survivors.

1. ``rtl/tile_store.sv:34``, ``select[1]`` stuck at 1 (mutant 18). Bank 1 then reads in every cycle, and only the
   power changes. Tried: the tile bank monitor, which fails every run from edge 16. In the simulator the SRAM model's
   own rule fires as well ("unknown control or address while enabled"), because the bank is then enabled while its
   address is unknown. Verilator has no unknown values, so the sign-off bench can't see it that way.
2. ``rtl/track_table.sv:263``, ``state == STATE_FETCH`` stuck at 1 in the logic of ``mem_cs`` (mutant 7). The track
   table macro then reads in every cycle outside its writes. Tried: the track table monitor, which counts 23,197
   enabled cycles against 336 in the faces run.

Release 1.6's function run on its bench copy (run 31) leaves these two and a third, in its new wrapper:
``sram_1024x64.sv:53``, ``~we`` stuck at 1 in ``cs & ~we`` (mutant 19), which sets ``u_node_store.u_macro1.read_q``
after writes too. A write leaves A_DOUT as it is, and every read is captured, so the extra load copies the word that
the capture register already holds, and no port can show it. The bench copy binds a node store monitor
(``eco/large/bench_large.patch``) that fails when a wrapper's capture register loads with no read of its macro on
the edge before. It fails the mutant in 10 of the 12 runs (the murphi runs make no node store access) and passes on
the 1.6 RTL in all twelve. The sign-off bench can't bind it, so the command still lists mutant 19.

The earlier survivor in ``rtl/landmark_unit.sv``, ``leaf_grant_child`` stuck off (``~leaf_request`` stuck at 0), is
now caught by the refinement timer in the faces run (mutant 99). The earlier survivor that skipped word 1 of a track
entry was not drawn this time, because the track table's RTL has changed. Copies of the RTL that leave word 1 or
word 2 unwritten fail the faces run (section Monitors in the RTL).

Netlists
--------

The bench check of the sign-off command builds the bench with Verilator and runs its twelve runs on the RTL only. The
command runs the bench on netlists in a check of its own (gatesim), every run on the synthesized and on the final
netlist, from three random starts and from all ones. The function run above left gatesim out. The whole sign-off
run of run 10 ran it, and all 24 items passed: each of the twelve runs on the synthesized netlist and on the final
netlist passed from all four starts.

The project's own checks run three simulations on the final netlist, in the simulator. ``passthrough`` runs the
bench's passthrough run with the netlist in place of the RTL and requires a least latency of 3 edges on both links.
``scan_shift`` and ``four_state_netlist`` use benches of their own, which shift a sequence through the eight chains
and look for unknown control outputs after reset, so the own checks run no other run of the bench on a netlist. Their
first results, on the netlist of run 08, are recorded in Own checks: first results, where ``scan_out[6:2]`` stayed
unknown after reset. On the final netlist of run 10 all three pass: the pass-through latency is 3 edges on both links,
every chain of 1,076 or 1,077 flops passes the sequence, and no control output is unknown after reset. The reset monitor also fails any RTL run in
which a control output is unknown after reset.

The filled block
----------------

Release 1.1 adds fill to the layout and changes nothing else, so its function rests on the runs above. The
sign-off run of the filled variant repeats gatesim, equiv and rtl on the same final netlist, and the own check
``fill_only`` holds the filled DEF to the release 1.0 DEF line by line outside its fill. The own checks of release
1.1 (``make filled_signoff``, into ``build/checks_1.1``) run on the filled layout with our own extraction of the
fill, because the sign-off extraction leaves it out:

==================== ====================================================================================
Check                What it holds, and its bad input
==================== ====================================================================================
``slack_check``      setup and hold not negative and no slew, capacitance or fanout violation in both
                     modes at the three corners. Bad input: the small clocked layout at a 0.2 ns period.
``clock_tree_check`` insertion delay, skew and the port registers' spread, as for release 1.0.
``density``          with ``--strict``, every rule of the kit's density deck but the TopMetal2 minimum.
                     Bad input: a deck report with Metal2 under 35% and a window rule broken.
``seam_drc``         the kit's DRC deck, main and extra rules, on a strip across the seam of two filled
                     copies. Bad input: fill boxes at the north and south edges that break AFil.b,
                     M2Fil.b, M2Fil.c and TM1Fil.c across the seam.
``fill_only``        the filled DEF equals the release 1.0 DEF outside its FILLS section, whose boxes lie
                     on Metal1 to TopMetal1 only. Bad input: a wire cut short and fill on TopMetal2.
==================== ====================================================================================

The views check and the abutment run take the hand-off of release 1.1, whose parasitics are the same
extraction, so two filled copies are timed across the seam. The seam check reads only a band of 25 um on each
side of the seam. It cannot see the density windows, the notch or a neighbour to the east or west.

Release 1.2
-----------

Release 1.2 is synthesized from a copy of the RTL with two patches (``eco/lowpower``), so the testbench runs on
that copy: unchanged, the same twelve runs, with the workload taking exactly 151,657 cycles, which the goals of
``signoff/fde-lowpower.toml`` hold. CI runs the bench, coverage and mutants on the patched RTL (``make
lowpower_function``) beside those of release 1.0, and the whole sign-off run repeats them with gatesim on the
synthesized and final netlists. The equivalence checker proves the final netlist equal to the patched RTL with the
hints of synthesis, in which each inferred gate stands for the enable that it came from, and CI repeats that proof
on every landing.

A mutant that holds an added enable high gives back release 1.0 for that group, and no bench can catch it: it
changes only values that nothing reads, the SRAMs' write inputs in cycles without a write and the scan mask's
reload of zero. The sign-off command sets aside mutants that change only a RAM's idle pins. Where its sample draws
one that it cannot set aside, it stays a listed survivor with this reason, and the bench is not changed for it.

``make gate_activity`` runs the workload on the synthesized netlist with a probe bound into the bench and counts,
for every gate, the cycles in which its enable is high. It fails on a bench that does not pass, a gate without a
count, an unknown enable in more than 0.1% of cycles, or fewer than 100,000 counted cycles. Bad input: a log with
a failed verdict and a gate without a count. On the release 1.2 netlist the enable of the hand-made
``u_track_table.u_oldest_gate`` is unknown in 83 cycles, from the age of an entry that is read before its row was
first written. Release 1.0 has the same gate and enable, the bench passes, and the probe lets it pass as under the
limit.

The own checks of release 1.2 are those of release 1.1, on the filled release 1.2 layout with our own extraction
(``make lowpower_signoff``, into ``build/checks_1.2``). The clock tree check holds the port registers to the mean
arrival, which the gated branches move (run 15).

Release 1.3
-----------

Release 1.3 keeps release 1.2's patched RTL and its testbench, unchanged. Its design description
(``designs/fde-125.json``) states 8.00 ns, so the sign-off bench, its coverage and mutants, gatesim on both netlists
and the workload run that gives the power check its activity all run with the clock at 8.00 ns; the workload still
takes exactly 151,657 cycles, which the goals of ``signoff/fde-125.toml`` hold. CI runs them on every landing
(``make grade125_function``) beside those of releases 1.0 and 1.2, and proves the final release 1.3 netlist equal
to the patched RTL, each inferred gate read as its enable. No register was retimed and no RTL changed, so the
equivalence, scan shift and four-state checks run on the netlist as synthesis and the layout wrote it.

The layout moves a late port register behind a gate to a twin gate on the same enable and test enable nets
(``flow/port_tree.tcl``). Its function is unchanged by construction, and the equivalence proof covers it, since the
gates are read as their enables.

The own checks of release 1.3 are those of release 1.2 on the filled release 1.3 layout with our own extraction
(``make grade125_signoff``, into ``build/checks_1.3``), with the functional constraints at 8.00 ns wherever the
functional mode is timed, and one more: ``make sdc_grade`` holds ``constraints/fde_func_125.sdc`` to
``constraints/fde_func.sdc`` but for the clock period (bad input: a copy at 8.10 ns with another up-link budget).
``make path_groups`` lists setup and hold by path group for the run records (bad inputs: a list that stops and a
list with a line that does not parse), and ``make sram_inputs`` reads every SRAM input at both corners.

Releases 1.4 and 1.4.1
----------------------

Release 1.4 keeps release 1.3's patched RTL and testbench at 8.00 ns, and adds the spare cells in the layout alone.
Release 1.4.1 adds one patch to that RTL (``eco/metal_eco/track_table.patch``), and its design description
(``designs/fde-metal-eco.json``) runs the locked testbench on the patched copy unchanged. The goals of both
sign-off configurations hold the workload to exactly 151,657 cycles.

``make spare_reach`` (``scripts/spare_reach.py``) holds the spare cells of a DEF to the floorplan that placed them.
It fails on an island that lacks a cell or has a wrong or extra one, a spare that has left its floorplan place or is
not fixed, an input off its own island's tie or an output in use (the spares that an ECO lists as used aside), a
spare flop whose clock reaches ``clk`` through anything but tree buffers and inverters, and a kind whose farthest
logic cell lies more than 247.12 um from it. Its bad input is a small layout in which island 1 lacks its mux, one
spare has moved, one input is on a logic net and one flop is behind a clock gate, checked against a limit of
200 um. Its used cell has a logic input, which is allowed.

The run track_reset covers the change of release 1.4.1, in which the oldest-entry search of the track table runs
only when all 16 entries are valid. It stands outside the locked testbench as a patch to a copy of it
(``eco/metal_eco/bench_track_reset.patch``), and the reference model generates its case at run time
(``eco/metal_eco/track_reset_case.py``). One tile of 16 faces is detected at several tile origins. The first start
fills the table, and a start 30 pixels further right makes 12 faces match and 4 take the oldest entries. At a new
origin every face then searches a full table, and reset is asserted during the search of face 6, timed from the
opening of the oldest-entry gate. The next start command is sent in the first cycle after the reset ends and must
find an empty table. A later search meets a rising ``bist_en``. BIST cannot start inside a search, because a BIST
request takes effect only once the copy is idle (Alchiba-FDE specification, section BIST), so the run checks that
BIST, and with it the clear of the valid bits, follows the tile-done record. The first header after ``bist_en``
falls reaches the buffer head in the first cycle in which it can be taken. The reload after BIST runs at frame 0,
so an entry left valid by a missed clear would read as frame 0 and change every choice. All 125 records are
compared with the model's, bit for bit.

``make metal_eco_bench`` runs track_reset and the locked runs workload, reset and faces on the RTL of releases 1.4
and 1.4.1 at 8.00 ns, in the simulator. Its bad input is a set of logs in which one run has no log, one ends with
a simulator exit of 1, one has no verdict, the workload takes 151,658 cycles and track_reset has no line for its
BIST request.

``make gate_activity GATE_KNOWN='u_track_table.u_oldest_gate*'`` requires the enable of every gate that matches the
pattern to be known in every counted cycle of the workload. It fails on the netlists of releases 1.3 and 1.4 with
83 unknown cycles, which serve as its bad input, and it runs on the final netlist of release 1.4.1 as one of that
release's own checks (``metal_eco_gate_activity``).

========================================= ====================================================== =========================
Check                                     Result                                                 Source
========================================= ====================================================== =========================
spare reach, final and filled 1.4 DEFs    62 islands whole, in place, tied off and clocked from  run 23
                                          ``clk``, reach 208.7 to 217.3 um against 247.12 um
equivalence and RTL check, 1.4 netlist    pass, 8,614 registers counted, spare flops left out    runs 23 and 24
bench on the RTL of 1.4 and 1.4.1         8 of 8 runs give BENCH PASS, both workload runs take   ``make metal_eco_bench``
                                          151,657 cycles
track_reset on faulty copies of the RTL   fails with wrong track indices with the valid          ``make metal_eco_bench``
                                          condition inverted, with the oldest entry no longer    on the copies
                                          loaded at entry 0, and with the BIST clear of the
                                          valid bits removed
========================================= ====================================================== =========================

The track_reset case passes on release 1.4's RTL as well, as it should: the old enable loads registers that no
choice reads, so it changes only the gate's activity, not a record.

What was not run:

- track_reset in the sign-off command's own bench, which builds with Verilator. The run stands outside the locked
  testbench, so the sign-off's coverage and mutants do not count it either.
- track_reset on a netlist. ``make metal_eco_bench`` runs on the RTL alone.
- An ECO that takes a spare flop into use, so the scan and reset rules of a used spare flop have not been exercised.

Release 1.5
-----------

Release 1.5 has release 1.4.1's RTL and testbench, so the function checks of the sign-off run on the same patched
RTL, with a fresh synthesis as the reference of equivalence. What is new is the outline, and every own check of
release 1.4 runs on it with the outline taken from the layout. Four checks are new or changed, each with a bad input
of the compact height:

============================== ======================================================= ===========================
Check                          What it holds                                            Bad input
============================== ======================================================= ===========================
``utilization``                the 65% rule within half a point, the band's density    ``check_floorplan_compact_bad``
                               and the placed utilization within the band's bound,
                               the core notch from the die and rows
``seam_drc``                   the kit's deck across two copies abutted at the die      ``seam_drc_compact_bad``
                               height of the GDS boundary
``feed_points_check``          the design description's feed points against the        ``feed_points_bad``
                               straps of the final layout
``compare_pins``               north and south pins as release 1.4.1's, west pins in    ``compare_pins_bad``
                               order, the clock at the middle, none facing the notch
============================== ======================================================= ===========================

The hold in scan shift, which release 1.4 left at +0.018 ns, is now repaired in the layout with the scan enable
free, and the sign-off run and the own slack check time it in the shift mode at every corner. The scan enable's
tree was not simulated apart from the scan shift check, which shifts every chain through it.
