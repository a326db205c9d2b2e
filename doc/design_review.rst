=========================
Alchiba-FDE design review
=========================

The plan of Alchiba-FDE was reviewed before any design work, against the Alchiba-FDE requirements alone, by working
concrete cases through it. Only faults that could be shown with a failing case were kept. Rows R1 to R13 come from the
review of the plan, and rows S1 to S5 from the review of the revised plan. Row D1 was found while the reset timing was
derived for the interface document. Rows P1 to P6 come from the review of the release 1.2 plan (power recovery by
clock gating), which showed no serious fault. The reviews of the release 1.3 to 1.6 plans have sections of their own at the end.
Each fix is part of the Alchiba-FDE specification. A finding is serious when it
gives wrong records, a hang or a missed target, and minor when it is wrong only in corner cases or states a figure too
optimistically.

The last column names the tests and runs that cover each row: the bench runs by name (see the Alchiba-FDE verification
document, section Testbench), the throughput model, the protocol models, the floorplan check, the layout runs and the
sign-off runs. Entries marked "own check" are the project's own check scripts for what the sign-off command does not
measure, which ``make signoff`` runs. The result of each row is kept in the run records, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 17 28 7 24 19

   * - Row
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Local records break the three-cycle pass-through of the up-link.
     - Copy 1 starts an eight-word record and a word from copy 2 arrives one cycle later. With whole records
       the passed word leaves 11 cycles after it entered.
     - serious
     - Passed words have strict priority and local words use free cycles. Every word carries its source copy
       and word index, so records of different copies may interleave.
     - bench run passthrough, own check: pass-through latency
   * - R2
     - Broadcasts stop at the top copy.
     - The top copy claims a broadcast model write and does not forward it, so copies 1 and 2 run a stale
       model.
     - serious
     - Broadcasts are claimed and forwarded. The buffer entry frees when the south output has taken the beat.
     - bench run broadcast
   * - R3
     - A write to a busy copy blocks the common down-link.
     - Tile k+1 for copy 0 arrives while copy 0 runs a stage-0 tree of tile k (about 30,000 cycles). Held at
       the head of the only buffer it blocks the packets of copies 1 and 2, and written it corrupts tile k.
     - serious
     - Tile writes, model writes and starts are taken only while idle, otherwise dropped and reported in an
       error record. The local side never holds the buffer.
     - bench run busy
   * - R4
     - A short reset pulse leaks credits and record fragments.
     - After a reset pulse of one or two cycles, credits that copy B freed before its reset reach copy A after
       A's reset, so A holds 10 credits for 8 entries. Up-link fragments misframe later records.
     - serious
     - The internal reset and ``rst_n_out`` are stretched to at least 8 cycles. Ports in reset ignore credits
       and drop beats. First credits come four cycles after reset ends. The chip's link ends reset with the
       top copy.
     - ``models/link_credit.m`` with pulses of one, two and eight cycles, bench runs reset and murphi
   * - R5
     - Port budgets have no hold side, so two abutted copies can miss hold.
     - At the fast corner the path from copy A's south register to copy B's north register has +0.07 ns with
       both registers at their mean and -0.05 ns with 60 ps offsets in opposite directions. Block runs with
       3.5 ns minimum delays do not see it.
     - serious
     - Minimum input delay 0 and minimum output delay -0.1 ns from the mean clock arrival, and port registers
       within 100 ps of the mean.
     - own check: flat timing of two abutted copies at the slow and fast corners, own check: clock tree,
       sign-off port budgets and skew at the port registers
   * - R6
     - A lane that stalls on every lost pixel reaches only 0.37 evaluations per cycle.
     - Four lanes of eight windows stepped cycle by cycle with random offsets use 2.7 of the 4 bank words a
       cycle, and 7% of the requests share a word.
     - serious
     - A granted pixel is kept, a lane goes on starting evaluations while up to two evaluations wait for
       replay, and the throughput model is run before the RTL. ``LANES`` above 4 was expected to fail, and it
       is set from the model and the first synthesis.
     - ``model/throughput.py`` (0.617 at three lanes, every value from 3 to 6 passes), bench run workload
       against the goal of 0.4 (0.6247 in the sign-off bench run at three lanes)
   * - R7
     - Rotating priority per bank livelocks two lanes.
     - Lanes 0 and 1 each need one word in bank 0 and one in bank 1. The pointers alternate, and a replay of
       the whole evaluation never completes.
     - serious
     - A granted pixel is kept, and losers are replayed oldest first across all banks.
     - ``models/bank_arbiter.m`` with the crossed case, bench run conflict
   * - R8
     - BIST entered during traffic corrupts memories and records.
     - ``bist_en`` rises while the lanes read every bank. A_MEN stays high across the switch of A_BIST_EN,
       which the SRAM datasheet forbids, and the sequencer then resumes on March data.
     - serious
     - BIST starts only when the copy is idle, every MEN is low one cycle on each side of the switch, the links
       keep passing, and the model and tile are loaded again.
     - bench run bist, started in mid-traffic with a fault injected in tile bank 2
   * - R9
     - Overlapping waves restore cleared survivor bits.
     - With ``LANES`` = 4, waves 0 and 1 both come from bitmap word 0. Wave 1 writes back the whole word it
       read and revives the windows that wave 0 rejected.
     - serious
     - Pass bits are written through the bit mask, and stage s+1 never passes a word that stage s has not
       written.
     - bench runs bitmap and workload, bit-exact records
   * - R10
     - SRAM input hold binds at the slow corner too.
     - A_DIN hold is 1.03 ns at the slow corner, so a delay cell sized at the fast corner leaves -0.05 ns at
       the slow one. With driven masks about 2,200 pins need repair.
     - serious
     - Hold is repaired at both corners with about 0.8 ns of delay per timed SRAM input (about 1,200 cells),
       masks are tied high where unused, and BIST data is generated beside each macro.
     - sign-off hold at the fast and slow corners, hold-cell count in the layout runs
   * - R11
     - The centre channel cannot carry the node store buses.
     - 110 + 2 x 784.48 + 80 um fill a core of 1,760 um with no room for halos. About 280 wires in the north
       half meet about 166 tracks once the halos are taken.
     - serious
     - The centre channel is 200 um, the width is derived from the macro columns, halos and channels, and
       model writes run down the link channel.
     - floorplan check (``scripts/check_floorplan.py``), global route of run 07 with the 200 um centre
       channel, overflow 0
   * - R12
     - Landmark coordinates wrap and pixel reads alias at the tile edges.
     - x = 0.5 plus an increment of -1.0 wraps to 255.5, and a read at column 130 falls into the row four
       below.
     - minor
     - Coordinates saturate to 0 to 127.9375 and reads clamp to 0 to 127, in the model and the RTL alike.
     - bench run corners, bit-exact to the model
   * - R13
     - The SRAM read and crossbar figures are optimistic.
     - At a real clock slew and load the read takes 6.52 ns, which leaves about 1.3 ns, and the crossbar wire
       reaches 1.35 mm.
     - minor
     - The figures are restated in the timing budget, and capture registers sit at the SRAM pins.
     - sign-off setup at the slow corner, placed timing of runs 02, 03 and 07 (+0.160 ns in run 07)
   * - S1
     - A short reset loses the chip's up-link credits and can hang the column.
     - The top copy takes a one-cycle reset pulse. The chip's receiver, reset without a stretch, returns its 8
       credits while the copy is still in its 8-cycle reset. The copy ignores them, its up-link counter stays at
       0 and no record of any copy leaves the column.
     - serious
     - The chip's down-link sender and up-link receiver reset with the top copy, stretch the reset to 8 cycles
       like a copy, and return their first credits four cycles after their reset ends.
     - bench run reset, with the testbench playing the chip's ends by the same rule, bench run murphi, and
       ``models/link_credit.m``, whose chip ends follow the rule of a copy
   * - S2
     - Tracks cannot tell one tile or frame from another.
     - Two tiles of one frame at different origins each find a face at window (40, 40). In tile coordinates
       the second face matches the first face's track, and nothing separates levels or frames.
     - serious
     - The start command carries the frame number, tile origin and pyramid level. Tracks match in level
       coordinates at the same level, age by frame number, and are invalidated at reset and at BIST start.
     - bench runs faces (tracks across frames, tiles and levels), bist and reset
   * - S3
     - One face can fill the 16-entry track table.
     - A face seen by 20 neighbouring survivor windows gives 16 face records and takes all 16 track entries,
       because nothing groups neighbouring survivors.
     - serious
     - Survivors within 10 in x and y of an accepted face are merged. At most 16 faces are accepted and the
       rest are counted in faces dropped, saturating at 255.
     - bench run faces
   * - S4
     - The next stage can read a half-updated bitmap word and revive a rejected window.
     - Stage s+1 reads a word after wave A has written its windows of it and before wave B has. B's windows
       still read as survivors, run stage s+1, and those that pass are written back as 1 even where B
       rejected them.
     - serious
     - Stage s+1 reads a bitmap word only after every stage-s window of it has written its pass bit.
     - bench runs bitmap and workload, bit-exact records
   * - S5
     - Error records have nowhere to go when the record queue is full.
     - A burst of packets for a busy copy arrives while its record queue is full of face records. The decoder
       must either hold the down-link buffer, which breaks pass-through, or lose the reports.
     - serious
     - A 16-bit saturating drop count with cause bits is held outside the queue. One error record is queued
       when there is room, and several drops may share it.
     - bench runs busy and murphi, by the sum of the counts
   * - D1
     - The up-link between two copies stays empty after every reset.
     - Copy A ends its reset at edge R and copy B below it at R+11. A's up-link receiver returned its 8 first
       credits after edges R+3 to R+10, which B sampled while still in reset and ignored, so B's counter
       stayed at 0 and no word of B or of the copies below ever reached the chip.
     - serious
     - The up-link receiver returns its first credits after edges R+14 to R+21, four cycles after the copy
       below leaves reset. The down-link receiver keeps R+3 to R+10.
     - bench runs reset and murphi (first credits on ``ul_in_credit`` after every reset),
       ``models/link_credit.m``
   * - P1
     - The power table of the release 1.2 plan did not add up.
     - The six classes summed to 78.2 mW, not 78.4, because the 0.2 mW of the 106 clock gates was missing, so the
       saving needed was unclear.
     - minor
     - The clock gates are listed. The bar, 70.5 mW, is 10% below the 78.4 mW total.
     - run 14 (power of release 1.0 by class and by unit)
   * - P2
     - The power bar named no corner and no netlist.
     - At the slow corner release 1.0 reads about 64 mW and passes with no gate. Pointed at the release 1.0
       build, the check fails however much release 1.2 saves.
     - minor
     - The bar is measured as release 1.0's was: the sign-off power check at the typical corner, with the
       workload's activity, on the routed and filled release 1.2 netlist.
     - the goal ``power_mw`` of ``signoff/fde-lowpower.toml``, runs 15 and 16
   * - P3
     - Freezing rtl/ alone does not keep release 1.0 buildable.
     - With inference turned on in the one synthesis script, release 1.0 is synthesized with gates and its
       database no longer matches the signed-off one.
     - minor
     - The release 1.0 synthesis script and flow settings stay. Release 1.2 takes its own, selected by its build
       folder.
     - the DEF sums of ``make final`` and ``make filled`` in the release run (run 16)
   * - P4
     - Enables that a patch adds leave mutants that no testbench can catch.
     - The mutant that holds an added enable high is release 1.0 for that group and passes the testbench in
       151,657 cycles.
     - minor
     - Such enables save only loads that nothing uses. The sign-off's mutant analysis replaces what it proves,
       and the rest stand as listed survivors with that reason.
     - the mutants check of ``signoff/fde-lowpower.toml`` (runs 15 and 16)
   * - P5
     - Ungated port registers can drift from the mean clock arrival (risk).
     - With about three quarters of the registers behind gates, the mean follows the gated branches, and an
       ungated port register moves toward its 100 ps edge.
     - risk
     - The tree is balanced for it, and port registers are judged at every corner.
     - own check clock_tree_check on the release 1.2 layout, run 15 (it was seen: 142 ps at the slow corner
       before the port clock step)
   * - P6
     - The bank arbiter's single-cycle grant may end at a gate's enable (risk).
     - A gate sees the clock earlier than its registers, so a grant that ends at its enable loses that
       difference at the slow corner.
     - risk
     - Those paths are read at the slow corner once the block is placed.
     - sign-off slack of the release 1.2 layout, ``make gate_enables`` (run 15)

Review of the release 1.3 plan
==============================

Rows S1 to S10 below come from the review of the release 1.3 plan (the 125 MHz speed grade of the release 1.2 block),
which showed no serious fault. They are numbered within that review and are not the rows S1 to S5 of the revised plan
above. The last column names the make targets and runs that cover each row; runs 17 to 21 are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 17 28 7 24 19

   * - Row
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Power could be measured on activity taken at 115 MHz.
     - A workload run clocked at 8.70 ns gives data toggle rates for 115 MHz while the clock pins are taken at
       8.00 ns, so up to about 3.4 mW of the 8.7% rise is missed, more than the 2.8 mW under the bar.
     - risk
     - The release 1.3 design description (``designs/fde-125.json``) states 8.00 ns, at which the sign-off bench
       runs; the run record shows the bench's clock line beside the power figure.
     - ``power_mw`` goal of ``signoff/fde-125.toml``; run records 19 and 21
   * - S2
     - The expected slacks are release 1.2's placement less 0.70 ns.
     - Layouts of this block differed by 0.19 ns on one group, and grounded fill cost 0.171 ns; a layout that lands
       like release 1.0 leaves the pick logic at about -0.01 ns with fill.
     - risk
     - The figures are stated as targets; the first layout at 8.00 ns is read against them by path group.
     - ``make path_groups`` on the placed, routed and filled layouts of 1.3 (run 18)
   * - S3
     - Useful skew draws on the 0.6 ns skew limit and on every SRAM input.
     - Moving an SRAM clock early takes setup from the model writes, bitmap masks and BIST ports as well as the
       arbiter's address, and counts against the skew over all sinks.
     - risk
     - Skew bounded by what the 0.6 ns limit leaves; every SRAM input read at both corners after a clock pin
       moves. Release 1.3 closed without moving an SRAM clock pin.
     - sign-off slack, own check ``clock_tree_check``, ``make sram_inputs`` at both corners (runs 18 and 19)
   * - S4
     - The SRAM's own cycle limits were not compared with 8.00 ns.
     - The plan checked only the read into the capture register.
     - minor
     - The models give a minimum pulse width of 0.4 ns and no minimum period, so the read is the binding limit
       that they state.
     - the SRAM models' figures and the block's worst pulse width check in run record 17; read slack at 8.00 ns
   * - S5
     - Retiming does not reach the named paths and would break the gates.
     - The pick logic and the gate enables are not lane arithmetic, and moving registers behind an inferred gate or
       with a reset value loses their enable and reset.
     - risk
     - Retiming only on lane arithmetic shown to limit, registers behind gates or with resets kept out;
       equivalence, scan and four-state on the retimed netlist. Release 1.3 needed no retiming, so its netlist
       is not retimed.
     - equivalence (``make equiv``), own checks ``scan_shift``, ``four_state_netlist`` (runs 20 and 21)
   * - S6
     - The worst path with fill was not named.
     - +0.881 ns in release 1.2 is neither a read nor a gate enable, and its group is unknown.
     - minor
     - Named from release 1.2's filled report before layout work.
     - ``make path_groups`` on release 1.2 at 8.00 ns (run 17)
   * - S7
     - Hold at the slow corner was left out of the kept targets.
     - The SRAM input hold of 0.85 to 1.05 ns binds at the slow corner.
     - minor
     - Hold met at the slow and fast corners, as before.
     - sign-off slack at both corners, own check ``slack_check`` with fill (runs 20 and 21)
   * - S8
     - The arbiter's address path had no figure.
     - Only the arbiter into gate enables (+1.4 ns) was given; the address path carries about 0.8 ns of hold
       cells.
     - minor
     - Its release 1.2 slack is read before any SRAM clock moves.
     - ``make sram_inputs`` on release 1.2 at 8.00 ns (run 17) and on release 1.3 (run 18)
   * - S9
     - The drop figure had no base.
     - About 0.11% implied a release 1.2 figure that the plan did not give.
     - minor
     - 0.099% at 62.3 mW, at most about 0.112% at the bar.
     - sign-off IR drop of release 1.3 (runs 19 and 21)
   * - S10
     - The grade needs the chip at 125 MHz.
     - The absolute port budgets hold only if the scaler's link ends close at 8.00 ns too.
     - risk
     - The integration notes state it; the constraints of both periods are handed off.
     - integration notes, section Release 1.3; ``make handoff`` writes ``fde_func.sdc`` (8.00 ns) and
       ``fde_func_115.sdc`` (8.70 ns)

Review of the release 1.4 plan
==============================

Rows T1 to T6 come from the review of the release 1.4 plan (spare cells, and the metal-only ECO of release 1.4.1 on
them), made in one pass against the requirements, the plan and the sign-off command's description of its checks.
T1 was raised as serious. Its failing case needs a register with a reset value behind the gate, and the gate's two
registers have none, so it is kept as a risk, and it still has a test. The other rows are risks and minor faults,
and all of them are fixed in the plan. Runs 23 to 25 are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 17 28 7 24 19

   * - Row
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The new enable holds the oldest-entry gate shut through a reset.
     - The first edge of a reset clears the valid bits, so the new enable stays low for the rest of the reset. A
       register behind the gate that needed a reset value would carry a stale value into the next search.
     - risk (the gate's registers take no reset value)
     - The plan states that the oldest entry and its age take no reset value. The valid bits change only at the
       decision after a search, at reset and at the clear when BIST starts, and the last two make the condition
       false.
     - ``make metal_eco_bench``, run track_reset on the RTL of releases 1.4 and 1.4.1: a full table, a reset in
       one search and a BIST request in another, an access in the first cycle after each, records bit-exact to
       the model
   * - T2
     - One island covers the change only if the all-valid net exists.
     - If synthesis folded the condition into the choice logic, an AND of 16 valid bits needs more gates than an
       island holds, and a longer wire ends at a gate enable.
     - risk
     - The net is found in the routed 1.4 netlist and named by the ECO stage. Without it the change spans two
       islands, and the enable's slack is read before the ECO is kept.
     - run 25: ``u_track_table._0325_`` found by its truth table, one spare AND gate, enable slack 2.435 ns
       (setup, slow) and 0.520 ns (hold, fast)
   * - T3
     - Equivalence has no entry for extra registers.
     - The spare flops (about 50 in the plan) stand in the final netlist and not in the synthesized one, and an
       unmatched register could fail the check.
     - risk
     - Settled on the first placed 1.4 netlist: the equivalence and RTL checks count the 8,614 registers of the
       synthesized netlist and leave the spare flops out, because nothing reads them. No island is added to the
       synthesized netlist.
     - CI equivalence step and the sign-off logic group on release 1.4 (runs 23 and 24)
   * - T4
     - Two start databases were named for the ECO.
     - One sentence put the change on the filled database, where the new wires would meet fill, and another on
       the unfilled one.
     - minor
     - The ECO starts from the routed, unfilled 1.4 database. The filled 1.4 layout is only the start of the
       frozen check.
     - frozen check of the release 1.4.1 sign-off (run 25)
   * - T5
     - The island figures were wrong.
     - The content is 14 cells and two ties. Sixty islands are 2.3% of the cells, and 50 islands add about 0.3
       points of utilization over the notched core, not half a point.
     - minor
     - Figures corrected, and the layout's own figures measured.
     - ``make spare_reach`` on the final and filled 1.4 DEFs (run 23): 62 islands, 1.88% of the cells, 0.361
       points, 208.7 to 217.3 um of reach against 247.12 um
   * - T6
     - The name pattern gave two cells one name.
     - The two NAND gates, NOR gates and inverters of an island each got the same name.
     - minor
     - ``spare_<island>_<kind>_<index>``
     - the ECO stage finds its cell by name (``spare_9_and2_0``, run 25), and the spare reach check reads every
       island by the pattern

Review of the release 1.5 plan
==============================

Rows U1 to U9 come from the review of the release 1.5 plan (the compact derivative) and its locked limits, made in
one pass against the requirements, the plan, the flow's floorplan, macro, spare and power scripts, the run records
of releases 1.4 and 1.4.1 and the SRAM abstracts. U1 was serious and was fixed in the plan and the limits before
the release was laid out. The others are risks and minor faults, all fixed in the plan. Runs 28 and 29 are in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 17 28 7 24 19

   * - Row
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The die area goal left no row of allowance.
     - The 65% rule rounds the core up to whole rows, and a goal of 3,080,000 um2 would fail on a fresh netlist
       about 0.5% larger, or on any deeper channel.
     - serious
     - The goal is at most 3,100,000 um2, two rows above the plan's 426 at this width.
     - the die area goal of ``signoff/fde-compact.toml`` (3,071,879 um2, run 29); the floorplan report of release
       1.5 (425 rows for its fresh netlist, 65.0%)
   * - U2
     - Ten rows above the notch would cost the north channel.
     - Centring the band on the notch needs rows 0 and 1 moved north by four rows, which cuts the north channel
       from 92 to 77 um, where run 08 needed about 169 tracks in its tightest gcell.
     - risk
     - The north channel keeps 90 um. The six rows above the notch are read in the global route, and a deeper
       south channel is allowed only within the goal's allowance.
     - run 28: no edge short of tracks in the 24.02 um above the notch in any trial, none in the north channel
       in the released placement
   * - U3
     - The IR check's feed points fit only the old die.
     - The shared design description puts VDD at y = 1,700 and VSS at y = 1,800 um, above a 1,614 um die, and some
       points fall in the moved notch.
     - risk
     - Release 1.5 has its own design description, with feed points written from its straps by
       ``make feed_points``, and the integration notes give the rule.
     - sign-off ir of release 1.5 (0.124% of drop, run 29); own check ``feed_points_check`` and its bad case
   * - U4
     - The floorplan check's placed bound fails at the planned density.
     - It holds placed utilization to 0.70, and the placed cells and macros over the compact core give 0.72.
     - risk
     - Release 1.5 gets its own bounds: 65% at the start within half a point, and the band's density bound (0.78)
       for the band and for the placed utilization over all rows.
     - own check ``utilization`` of release 1.5 (0.650 at the start, placed 0.724 of at most 0.817, band 0.739 of
       at most 0.78) and the bad case ``check_floorplan_compact_bad``
   * - U5
     - The island count was too low.
     - The shorter core has about 39 grid islands, and the channels keep their length and their added islands, so
       about 55, not 45 to 50.
     - minor
     - Figures corrected.
     - own check ``spare_reach`` of release 1.5: 54 islands (32 on the grid, 22 added), 864 cells, every kind
       within 216.7 um
   * - U6
     - The notch rows move.
     - The die's middle moves with the height, so a fixed notch allowance in a check no longer matches the
       floorplan's core area.
     - minor
     - The floorplan check takes the core notch from the layout's die and rows.
     - own check ``utilization`` of release 1.5: a core notch of 129 rows and 2,856,118 um2 of core, as the
       floorplan stage reports
   * - U7
     - The seam check assumed the old height.
     - The seam DRC joined two copies 1,961.82 um apart unless told otherwise.
     - minor
     - The seam DRC takes the die height from the GDS boundary.
     - own check ``seam_drc`` of release 1.5 (no marker at 1,614.06 um) and the bad case ``seam_drc_compact_bad``
   * - U8
     - The limits' wording.
     - The requirements fix 53% at the start, and the compact limits read as the specification's.
     - minor
     - The specification has a section for the derivative with its 65% rule, which the limits then state.
     - Alchiba-FDE specification, section Release 1.5: the compact derivative
   * - U9
     - The block's share of the drop.
     - The limits keep 3% per rail, while the integration notes give the block 2%.
     - minor
     - The limits keep 3%, as the requirements set it, and the 2% share stays a figure that the run records give.
     - sign-off ir of release 1.5: 0.124% of the supply, under both

Review of the release 1.6 plan
==============================

Rows V1 to V5 come from the review of the release 1.6 plan (the large-model derivative), made in one pass against
the requirements, the plan, the specification's memory map and floorplan, the interface document's model writes,
the locked limits and testbench, run 17's paths at 8.00 ns and the SRAM models, across ordinary operation, limits
and mode changes, and the budgets. V1 to V3 were serious, V4 is a risk and V5 is minor, and all five are fixed in
the plan. No limit changed. Run 31 laid out and signed off release 1.6, and the last column gives what covered
each row there.

.. list-table::
   :header-rows: 1
   :widths: 5 17 28 7 24 19

   * - Row
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A wrapping node store write lands elsewhere.
     - A write of 16 beats from word 1,016 with bit 12 at 0 wraps to words 0 to 7 in release 1.5, but a wrap at
       2,048 words would send it on to words 1,024 to 1,031, so the header and stages 0 to 3 keep old values and
       tree 48 is overwritten. No locked case crosses word 1,023, so the locked testbench would not see it.
     - serious
     - A node store write wraps inside the half of 1,024 words that header bit 12 selects: body beat k goes to
       word {M[12], (M[9:0] + k) mod 1,024}.
     - ``make large_bench``, the derivative cases of the release 1.6 testbench copy against the reference model:
       node store writes that wrap from 1,023 to 0 and from 2,047 to 1,024. Both pass on the 1.6 RTL and fail on
       release 1.4.1's (run 31).
   * - V2
     - The start utilization breaks the fixed outline's bound.
     - Release 1.4's cells and macros (1,856,800 um2) and 227,687 um2 of taller node store macros fill 59.3% of
       the notched core of 3.5166 mm2, and the floorplan check allows at most 0.55 at the start in a fixed
       outline.
     - serious
     - Release 1.6 gets bounds of its own in the floorplan check: at most 0.60 at the start, and a placed bound
       derived from the band's density. The specification states the departure from 53% and its reason, the
       drop-in footprint.
     - own check ``utilization`` of release 1.6 (the floorplan check with release 1.6's bounds) and its bad case
       ``check_floorplan_large_bad``. Start 0.593, band 0.538 at the end (run 31).
   * - V3
     - The testbench would need more than twelve runs.
     - The locked testbench has twelve runs and the sign-off allows twelve, while a fault in the upper half of a
       node store needs a BIST run of its own, because the locked BIST run injects its fault into tile bank 2.
     - serious
     - The copy keeps twelve runs and appends the derivative's cases to existing runs after their locked part.
       The locked testbench runs unchanged on the release 1.6 RTL as a run of its own.
     - sign-off design and bench of ``signoff/fde-large.toml`` (``fde-large``); the locked testbench on the
       release 1.6 RTL (``make large_bench``). Twelve runs in each, all passing (run 31).
   * - V4
     - The read margin came from the wrong path.
     - The plan took +0.38 ns from a tile bank read, but at 8.70 ns the worst SRAM read is node store 0's
       (+1.006 ns with the fill grounded in release 1.2, run 16), which leaves about +0.11 ns with the 1024-word
       macro.
     - risk
     - The node store read is read at every stage from the first placement and its clock arrival is traced.
       Useful skew of at most 0.2 ns on its 140 capture registers is the fallback. A second read cycle is not,
       because it would change the workload's cycles.
     - node store read slack of release 1.6 at placement, after routing and at sign-off, with and without fill:
       +0.444 ns at global placement, +0.430 ns routed, +0.418 ns at sign-off, +0.393 ns with the fill grounded.
       No useful skew was needed (run 31).
   * - V5
     - Rows off the grid.
     - Only row 0 grows. Moving rows 0 and 1 down by its growth of 145.12 um puts both 0.39 of a row off the
       3.78 um grid and leaves 13 whole rows above the notch.
     - minor
     - Row 1 at y = 1,319.22 um and row 0 at 1,530.90 um, a north channel of 90.68 um, a central band of
       851.94 um and 14 rows above the notch.
     - the floorplan report of release 1.6; own check ``utilization`` of release 1.6 (macro rows and notch
       clearance): every macro on the row grid, 14 rows above the notch (run 31).
