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
       and 1 at two levels, with the table full and entries replaced by age.
     - S2, S3
   * - ``+test=murphi`` and ``+test=murphi +seed=2``
     - none
     - The cases of the credit-link model. Eight resets of one, two and eight cycles under heavy traffic on both
       links, one of them during the initial credits and one during the stretch of the reset before, with
       stray credit pulses from both receivers while the copy is in reset and reserved commands for this copy.
       The drops after the last reset must be counted exactly, with cause bit 2 set.
     - R4, S1, S5, D1

The requirements allow at most twelve runs, together under 40 s. The bench check of the sign-off run took 20.5 s.


Reference model and cases
=========================

The reference model is described in the Alchiba-FDE reference model document. It is bit-exact on records, and
``model/test_model.py`` runs its 80 hand-computed checks. ``model/gen_cases.py`` writes the nine cases of
``tests/cases`` from fixed seeds for ``LANES`` = 3, and with ``--check`` it regenerates them and fails on any
difference. CI runs both.


Protocol models
===============

Two Murphi models check the protocols of the block. ``models/link_credit.m`` steps the credit links of the top two
copies and the chip's ends cycle by cycle across reset pulses of one, two and eight cycles. ``models/bank_arbiter.m``
steps the arbiter, in which one grant serves every request to its word, and its replay with two lanes whose words fall
in crossed banks. ``make model`` runs them outside CI. What they cover and leave out is given in the Alchiba-FDE
protocol models document.


Results so far
==============

The runs below used the RTL and testbench of the commit that set ``LANES`` to 3, which have not changed since.

====================== ================================================================= =======================
Check                  Result                                                            Run
====================== ================================================================= =======================
testbench on the RTL   12 of 12 runs pass. The workload gives 0.6247 evaluations per     sign-off bench run
                       lane per cycle in 151,651 cycles, against the goal of 0.4.
coverage               98.8% of lines and 96.7% of branches, at least 90% of each.       sign-off function run
mutants                29 of 30 caught (96.7%, at least 85%) and 18 of 20 control        sign-off function run
                       mutants caught (90%, at least 70%), three survivors. One more
                       was set aside by the command's rule, because it changes only an
                       idle SRAM pin.
equivalence            The netlist after global placement and scan stitching is proved   CI equivalence step
                       equal to the RTL in the ``func`` mode, with ``scan_en`` held at
                       0 and ``scan_out`` left out of both sides.
testbench on netlists  not run yet
====================== ================================================================= =======================

Surviving mutants
-----------------

Three mutants survive. They are listed weaknesses of the bench or of the specification, and no test catches them.

1. ``rtl/tile_store.sv``, ``select[1]`` stuck at 1. Bank 1 then reads in every cycle. The extra reads land in
   its capture register, which nothing reads unless a grant asked for the word, so only the power changes, and
   no functional test can see it.
2. ``rtl/track_table.sv``, bit 0 of ``write_word`` stuck at 1 at the input of its increment. The entry update
   steps from word 0 straight to word 2, so word 1 (the landmark x coordinates) is never written. No output reads
   the stored landmarks back, so no test at the ports can see it. This is a weakness of the specification,
   because the track table keeps landmarks that no record reports.
3. ``rtl/landmark_unit.sv``, ``leaf_grant_child`` stuck off (``~leaf_request`` stuck at 0). A leaf read waits
   one cycle more, so only the refinement time changes, and it stays within the margin of the throughput goal.

Not run yet
-----------

The testbench has not run on the netlists. None of the project's own checks listed in the Alchiba-FDE
specification, section Verification, has run yet, the scan shift simulation and the four-state simulation
included. The reset monitor already fails any RTL run in which a control output is unknown after reset.
