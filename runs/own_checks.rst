Own checks: first results
=========================

This record keeps the first results of the project's own checks, on the layout of run 08. Their results on the
frozen layout are in run 10 (``10_freeze.rst``), where every check passes. The checks stand in
``scripts/checks.mk``. ``make own_checks`` now builds the hand-off views into ``build/fde/handoff``
(``make handoff``) and then runs every check on ``build/fde/final``, and
``make own_checks_self_test`` runs each check on its bad input in ``tests/cases``, where it must miss exactly
the planted faults. We built them on the placed database with a scratch clock tree and ran them on the first
final layout once it existed. This record gives those first results.

Checks
------

======================  ===============================================================================
Target                  What it holds
======================  ===============================================================================
``scan_shift``          the simulator shifts a pseudo-random sequence through each of the eight chains of
                        the netlist from X, with ``scan_en`` high; every chain passes it unchanged, the
                        chains are within one flop, and their lengths add up to the netlist's scan flops
``four_state``          from X, with every input known and ``rst_n`` low for four edges, no control output
                        is unknown from the fourth edge after reset is first sampled, for 300 cycles (RTL;
                        ``four_state_netlist`` on the final netlist)
``passthrough``         the testbench's passthrough run on the final netlist passes, and the least
                        latency of both links is exactly 3 edges
``clock_tree_check``    insertion delay at most 2.7 ns and skew of the late arrivals at most 0.6 ns over
                        all 8,360 sinks (SRAM clock pins included) at the slow corner; every port
                        register within 100 ps of the mean arrival of the registers at each corner
``views_check``         each model, timed in a wrapper with the block's constraints, gives every port's
                        setup, hold and clock-to-output within 50 ps of the block timed flat; the abstract
                        has the die's notched outline, every pin, nothing in the notch or on TopMetal2
``abutment``            two copies joined pin to pin with no logic, slow and fast corner, both modes:
                        setup and hold slack not negative; the worst paths across the seam are reported
``utilization``         the floorplan check on a copy of the final layout without fill cells and wires
======================  ===============================================================================

The port registers are those whose data comes from an input or whose output reaches an output in the
functional mode, so the first and last flop of every chain count. The arrival of a register is taken midway
between its early and late arrival, as the port budgets count it.

Results
-------

The placed column is the placed database with a clock tree built in scratch (no repair after it). The
final column is ``build/fde/final`` with its one extraction at every corner. The last column is the layout
and the per-corner extraction of the sign-off run that started on the first final layout.

============================  ======================  ======================  ======================
Figure                        Placed, scratch tree    Final                   Sign-off's extraction
============================  ======================  ======================  ======================
scan chains                   8 x 1,043, pass         8 x 1,043, pass         not run
four-state, RTL               pass                    pass                    not run
four-state, netlist           scan_out unknown        scan_out[6:2] unknown   not run
pass-through latency          3 and 3 edges           3 and 3 edges           not run
insertion delay (slow)        1.761 ns                1.551 ns                1.667 ns
skew (slow)                   0.321 ns                0.193 ns                0.200 ns
port registers slow/typ/fast  43 / 68 / 81 ps         **102** / 59 / 32 ps    94 / 41 / 28 ps
model against block           3 ps                    1 ps                    2 ps
abutment setup, func slow     +0.294 ns               +0.151 ns               +0.112 ns
abutment hold, func fast      **-0.118 ns**           +0.080 ns               +0.053 ns
seam hold, func fast          +0.194 ns               +0.429 ns               +0.436 ns
utilization (start / placed)  not run                 0.530 / 0.585           not run
============================  ======================  ======================  ======================

The scratch tree had no hold repair, so its negative hold is inside each copy, not across the seam. On the
final layouts the tightest path across the seam at the fast corner runs from the north copy's
``u_dl_link.dl_out_data`` register to the south copy's ``u_dl_link.in_data_q`` register, which is the case of
finding R5 of the Alchiba-FDE design review, with 0.43 ns to spare. The worst hold of the pair (+0.053 ns) is
inside a copy.

Misses
------

The netlist's ``scan_out[6:2]`` stay unknown in the functional mode after reset, because chains 2 to 6 end on
registers without a reset: SRAM read-data capture registers of the leaf store and the track table and words of
the node file. The RTL ties ``scan_out`` low, so only the netlist shows it. Ending each chain on a register
with a reset would cure it.

On the final layout one port register misses the 100 ps at the slow corner: the last flop of chain 2,
``u_leaf_store.u_macro.rdata[9]``, at +102 ps. On the sign-off run's layout with its own extraction of the
slow corner the same register is at +94 ps. The two layouts differ, so the figure is near the limit on both.

The floorplan check read wiring points of the routed DEF as pins and stopped in its chain tracing, and it
counts fill cells as logic (0.951 placed utilization). The ``utilization`` target therefore gives it a copy
without fill cells and wires.

Not checked
-----------

The final layout writes one extraction, which the timing checks take at all three corners. Sign-off
extracts each corner with its own RC, and ``CHECK_PARASITICS=signoff`` takes those files, which match only
the layout of that sign-off run. The four-state run holds every input at a known value and sends no traffic.
The scan run checks shifting only, not capture.
