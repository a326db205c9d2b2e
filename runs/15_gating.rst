15: clock gating of release 1.2
===============================

Run 15 builds release 1.2 from the frozen RTL in its own build folder (``build/fde-lowpower``), with the settings
of ``flow/lowpower.mk`` and ``flow/lowpower.tcl`` over those of release 1.0, and decides how its gates, enables and
clock tree are made. Every trial below is a whole layout from synthesis to the final database in a folder of its
own (about three minutes), judged by the sign-off command's power check on the unfilled layout (``--only power``,
typical corner, the workload's activity) and by the own clock tree check. Release 1.0's stages and settings were
not touched: after every change to the make files, ``make final`` and ``make filled`` gave the release 1.0 and 1.1
DEFs again byte for byte (751bb363... and ff302ad9...).

Three attempts at the power
---------------------------

================================================ ======== ======== ================================================
Attempt                                          Gates    Power    What it showed
                                                 (inf.)   (mW)
================================================ ======== ======== ================================================
1.0, for comparison                              0        78.4     run 14
A: gates inferred from the load enables, groups  704      67.7     3,202 more bits behind gates, 319 bits in sets
of at least 4 bits                                                 too small for the tool's own cost rule
B: the same at 1 and at 2 bits                   718, 709 67.7,    35 and 13 bits more, within the spread that a
                                                          68.1     new layout brings: 4 bits kept
C: A with enables for the two idle groups of     733      62.3     the enables also quieten the SRAMs' write data
run 14 (``eco/lowpower``)                                          and address inputs and their hold buffers
================================================ ======== ======== ================================================

Attempt A alone met the bar of 70.5 mW. Attempt C takes the two idle groups that run 14 found among the registers
without an enable, and its saving, 5.4 mW, is far above their own 0.9 mW: the packet decoder's store write
registers fed the write data and address pins of all eight SRAMs and the 1,000 or so hold buffers in front of them,
and these toggled in every cycle though the SRAMs wrote in few. By class, from the power check of attempt C:

=============================================== ================ ================ ==========================
Class                                           1.0 (regs., mW)  1.2 (regs., mW)  Change (mW)
=============================================== ================ ================ ==========================
Registers behind a clock gate                   3,389, 2.3       6,732, 8.1       +5.9
Registers with a load enable, free clock        3,519, 17.3      317, 1.6         -15.8
Registers with neither                          1,706, 10.6      1,565, 9.6       -0.9
SRAM macros                                     28.0             25.1             -2.9
Clock buffers                                   8.7              7.9              -0.8
Clock gates                                     0.2 (106)        1.8 (839)        +1.6
Other logic                                     11.4             8.2              -3.2
Total                                           78.4             62.3             -16.2
=============================================== ================ ================ ==========================

The gating coverage rose from 39.3% to 78.2%. The 733 inferred gates cost 1.6 mW, about 2.2 uW each, and the
registers behind them draw a tenth of what they drew on a free clock. In ``u_record_out`` the 87 gates now draw
more than the 426 registers behind them (0.15 against 0.002 mW), which the group still pays for many times over.
``make gate_activity`` gives each gate's enable share on the workload: 0.129 over the inferred gates, weighted by
bits, and 0.032 over the hand-made ones. Twenty-three inferred gates over 106 bits in the links, the landmark unit
and the track table are open in 99% of cycles or more, so they save nothing and cost about 0.05 mW. They are left,
because the tool's width and enable choice cannot exclude them by their share without a list of register names,
which would then follow every synthesis.

The test enable of the inferred gates
-------------------------------------

Synthesis ties the test enable of every gate that it infers low. ``flow/gate_test_enable.tcl`` moves all 733 onto
``scan_en`` at the floorplan, as the hand-made gates have it, and stops the stage if any gate's test enable is on
another net. The own checks ``scan_shift`` and ``four_state`` (RTL and final netlist) passed on the release 1.2
layouts. The equivalence checker proved the final netlist of attempt C equal to its patched RTL in 14 s, reading
each gate as the enable that it came from (``clock_gates: as_enables``), and the sign-off command's own
equivalence check passed without any entry of ours.

Port registers against the mean clock arrival
---------------------------------------------

The first layout of attempt A passed timing in the flow (setup +1.117 ns, hold +0.101 ns), but the clock tree
check found the port registers of the links up to 142 ps from the mean arrival at the slow corner, against 100::

    MISS port registers slow: 235 port registers, mean arrival 1.520 ns, worst -142 ps at
         u_dl_link.credits_owed[2]$_DFF_P_/CLK, limit 100 ps

With three quarters of the registers behind gates, the mean follows the gated branches (design review, P5). The
tree builder took the gated branches into its balance, but the link channel's free-running leaves, near the clock
pin, came out early. We tried, in order:

======================================================= ============ =========== =========================
Change                                                  Slow, no     Slow, with  Why kept or dropped
                                                        fill         fill
======================================================= ============ =========== =========================
None (attempt A)                                        142 ps       --          misses
Tree builder's skew bound 0.06 and 0.03 ns              --           --          the same tree; no effect
Buffer or stronger leaf on the placement's estimate,    92, 99 ps    --          the estimate did not
at the clock tree stage, windows 40 and 25 ps                                    predict the routed tree
The same on the routed layout, nominal extraction       69 ps        122 ps      missed once filled
Tree builder's slew bound 0.15 and 0.12 ns, no step     80, 108 ps   --          no steady gain
Routed layout at sign-off's slow capacitance, pins      62 ps        102 ps      a buffer took one
moved to nearby leaves, buffers, window of 40 ps                                 register past the mean
The same, window -40 to +15 ps, no change taken past    --           96 ps       kept
the far edge of the window
======================================================= ============ =========== =========================

"Slow, no fill" is the own check on the flow's own extraction of the final layout, nominal in the first rows and
times 1.12 in the row that first scales the slow corner, and "with fill" the own check with our own extraction of
the filled layout (fill grounded). The slew bound of 0.15 ns with the step of the row above it gave 105 ps with
fill.
Two things decided the step. The sign-off command times the slow corner with the kit's nominal extraction times
1.12, and the flow's own timing did not, so the step now scales its slow corner the same way. The fill then moves
each port register by -27 to +62 ps against the mean (mean +15 ps), more where a long clock leaf runs under or
over filled layers in the link channel, so the window leans early.

The step (``flow/port_clocks.tcl``, ahead of the ECO) moves the clock pin of a port register outside the window,
or of its gate, to one of the eight nearest leaves of the same branch and clock sense within 150 um, then tries a
buffer in front of an early one and a stronger driver for a late one's leaf. Each change is timed at once and kept
only where it brings the register nearer the window without pushing the leaf's other port registers out or taking
the register past the far edge. In the release 1.2 layout it moved 21 clock pins and sized up one leaf driver, and
left 32 port registers outside the window, the worst ``u_dl_link.in_valid_q`` at -96 ps, for which no leaf in
reach and no buffer helped.

Gate enables and the bank arbiter
---------------------------------

``make gate_enables`` times the enables of the hand-made and the inferred gates in both modes at the slow and fast
corners (design review, P6), on our own extraction with the fill:

=================================== ============ ============ ============ ============
Worst slack (ns)                    func, slow   func, fast   shift, slow  shift, fast
=================================== ============ ============ ============ ============
Setup at the 106 hand-made gates    +0.983       +5.516       +19.546      +26.091
Setup at the 733 inferred gates     +1.111       +5.599       +17.429      +25.321
Hold at the hand-made gates         +1.170       +0.432       +1.170       +0.432
Hold at the inferred gates          +0.771       +0.231       +0.771       +0.231
Bank arbiter into any gate, setup   +1.400       +5.698       +32.700      +36.998
Bank arbiter into any gate, hold    +2.434       +0.905       +2.434       +0.905
=================================== ============ ============ ============ ============

The worst enable is that of the lanes' entry gates (hand-made), fed from ``entry_valid`` of lane 0 through the
crossbar, +0.983 ns at the slow corner. The head gate of the window sequencer, release 1.0's thinnest enable at
+0.588 ns with fill, is no longer among the ten worst. The bank arbiter reaches gate enables with 1.4 ns to spare,
so its single-cycle grant did not lose its margin to the earlier clock of a gate.

Not done
--------

The inferred gates that are open nearly always were not taken out (above). The enable shares were measured on the
synthesized netlist from power-up with the kit's cell models and no delays, so glitches on the enables are not
counted, as in the sign-off power check. The port register step is tuned against the fill's effect on one layout;
a layout with another tree may need the window again.
