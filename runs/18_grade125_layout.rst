18: the layout of release 1.3 at 8.00 ns
========================================

Run 18 lays out release 1.3 in its own build folder (``build/fde-125``, settings ``flow/grade125.mk`` and
``flow/grade125.tcl`` over those of release 1.2) and decides how its port registers are brought to the mean clock
arrival. Every trial is a whole layout from synthesis to the final database in a folder of its own
(``build/fde-125-*``, about one minute), then the fill ECO and our own extraction with the fill grounded (about
three minutes), judged by the own clock tree check on both. The trials ran at the layout tool's pinned eight
threads; the last one and the layout of ``make grade125`` are the same files byte for byte (final DEF
28f80c79..., filled DEF 9221e8dc...). After the make files changed, ``make final filled`` of release 1.0 and
``make final filled FDE_BUILD=build/fde-lowpower`` gave 751bb363..., ff302ad9..., 9c9300e2... and 7773beeb...,
e4f37f02..., 7d05442b... again.

The first layout at 8.00 ns
---------------------------

The first layout had release 1.2's steps and settings with the functional constraints at 8.00 ns for synthesis and
every repair. The placed stage (ideal clock, estimated wires) showed +0.633 ns of setup; after the ECO, on the
layout's own extraction without fill, +0.507 ns of setup and +0.106 ns of hold. It met every group of run 17's
plan, so no placement change, no useful skew on the SRAM clocks and no retiming was tried, and no RTL changed. The
groups of the final layout (the one below, whose tree differs only in the port leaves):

======================== =================== ================== ================================ ==================
Group, setup, func, slow Plan at 8.00 ns     Own, no fill       With fill (grounded)             Sign-off (run 21)
======================== =================== ================== ================================ ==================
SRAM reads               about +0.31         +0.507             +0.486                           +0.466
Pick logic (lane_pick)   about +0.18         +0.725             +0.301                           +0.566
Inside a lane (lane)     --                  +0.741             +0.249                           +0.545
Gate enables             about +0.28         +0.853             +0.373                           +0.674
Other logic              --                  +1.126             +0.343                           +0.633
Arbiter into addresses   not given           +2.2 or more       +1.8 or more (slow); hold +0.3   +2.17 or more
Link hops (link)         --                  +2.050             +1.536                           +1.821
======================== =================== ================== ================================ ==================

(``make path_groups`` on ``build/fde-125/final`` and on ``build/fde-125/filled``.) The grounded fill costs the paths
inside a lane 0.49 ns here, more than the 0.21 ns it cost the pick logic of release 1.2: on the worst of them
(``gen_lane[0]`` entry 1 ``ay[0]`` into ``advance_memory_node[2]``) the fill slows the data by 0.47 ns and the launch
clock, which passes a gate, by 0.33 ns, against 0.30 ns on the capture clock. With fill every group keeps at least
+0.249 ns. The sign-off extraction (last column, from the sign-off run of run 21 and ``make path_groups`` with
``CHECK_PARASITICS=signoff``) reads the lane paths 0.20 ns slower than the layout's own extraction without fill, so
against it the grounded fill costs them 0.30 ns.

Port registers: five ways to the mean
-------------------------------------

Release 1.2's single-pin step (``flow/port_clocks.tcl``, window -40/+15 ps) left the first layout's port registers
at -112 to +60 ps against the mean at the slow corner, before fill: the link registers by the west pins sit at the
ends of long trunks and come out early, 75 to 137 ps, and too many to move one by one. Each trial below builds the
structure differently; the figures are the worst port register at slow, typical and fast, with the fill and
without.

================================================ ================= =============== ===================================
Trial                                            With fill (ps)    Without (ps)    What it showed
================================================ ================= =============== ===================================
A: leaves moved as a whole at the clock tree     not filled        -102 to +63     the placement's estimate put the
stage, on the placement's estimate                                 at slow, before link registers 60 ps later against
                                                                   the trim        the mean than the routed layout:
                                                                                   it prices the long trunks at up to
                                                                                   four times their routed delay
B: the same on the first global route            not filled        -115 to +37     two leaves came out 131 ps earlier
                                                                   at slow, before routed than the global route
                                                                   the trim        showed; not used
C: the same on the routed database, extracted,   81 / 69 / 58      50 / 36 / 28    the link registers within -48 to
ahead of the trim; delay stage or larger driver                                    +58 ps; the worst is a scan chain's
                                                                                   head behind a clock gate
D: C with the delay stage and the driver's size  81 / 69 / 58      50 / 36 / 28    finer steps for the link leaves; the
chosen together                                                                    gated head is unchanged
E: D judged with a fill allowance, late gates    83 / 80 / 67      45 / 33 / 33    a register moved from early to late
sized or raised, registers moved to twin gates                                     by a twin gate came out +83 ps with
                                                                                   fill: the new wire is judged
                                                                                   without its resistance
F: E with twin gates for late registers only     80 / 71 / 62      45 / 33 / 27    kept
================================================ ================= =============== ===================================

Trial A also failed once on an illegal placement: a driver sized up in place overlapped its locked neighbours; the
step now leaves resized drivers free in its legalization.

The fill's effect on each port register was measured on trial D: against the mean, the fill moves port registers by
-25 to +77 ps at the slow corner, -12 to +54 ps at typical and -5 to +35 ps at fast. The same layout timed without
fill but with every capacitance times 1.15 or 1.3 foretold each register's shift at the typical corner with a slope
of 1.77 and 0.94 and a scatter of 7.5 and 7.6 ps (correlation 0.6). So the step judges with the slow corner's
capacitance times 1.12 (sign-off's scale) and times 1.15, half the fill's effect, and the layouts with and without
fill fall on either side of its window. The trim judges the same way in a window of 30 ps either side.

What holds the port registers
-----------------------------

``flow/port_tree.tcl`` runs on the routed database ahead of the trim. Of the 235 port registers on 46 leaves it
moved, on the layout of ``make grade125``:

- 26 leaves got a delay stage in front of their driver (``sg13g2_buf_1`` to ``_16``), the link leaves by the west
  pins among them, and 14 drivers were set to another size, with the delay stage or alone;
- one register, ``u_node_store.u_macro0.rdata[59]``, the head of a scan chain behind an inferred gate, moved to the
  twin gate beside it (``clockgate$_13`` for ``clockgate$_12``, the same enable ``read_q`` and test enable);
- no gate's clock was raised: on the one late gate it tried, the higher net's slower edge made the gate later.

The trim then moved one pin and removed the leaf that this emptied. Judged by the step, the port registers lie at
-26 to +55 ps. By the own clock tree check (run 21 repeats it), the worst port register is +79.5 ps at slow,
+71 ps at typical and +62 ps at fast with the fill grounded, and 45 / 33 / 27 ps without fill: 20.5 ps of margin
to the 100 ps rule at the slow corner with fill, and at least 29 ps at the others. The next worst at slow with fill
is +48 ps (``u_dl_link.dl_out_data[25]``).

What limits it is the gated scan heads in the node store's capture rows: ``rdata[59]`` is clocked by a weak
``sg13g2_slgcp_1`` in the north channel, which takes about 0.27 ns from its clock pin to its registers at slow, and
the fill there adds 38 ps more to it. No buffer in front of the gate is left to size (it is already ``sg13g2_buf_16``), raising the gate's clock
made it later, and no twin gate nearby is earlier. The margin holds as long as a later ECO does not load that gate
further.

Skew over all sinks with fill is 0.272 ns (0.6 ns limit) and insertion delay 2.062 ns (2.7 ns): the delay stages
sit on leaves that were early, so neither grew.
