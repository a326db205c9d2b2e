14: power of release 1.0, by class and by unit
==============================================

Run 14 reads the power of release 1.0 before anything is changed for release 1.2. The figures come from the
per-instance table of the sign-off command's power check on the release 1.0 layout (DEF sha256 751bb363...), at
the typical corner with the activity of the testbench's workload run: 78.4 mW in all. ``make power_classes``
(``scripts/power_classes.py``) splits that table. It traces the clock network of the routed DEF from ``clk``
through the clock buffers and gates to every register, SRAM and gate clock pin. A register is gated when a gate
lies on its clock path, and enabled when synthesis mapped it as a register with a load enable (``$_DFFE_`` in its
name). The script fails on a missing or unparsed table, a register whose clock it cannot trace, and totals that do
not add up, and it was seen to fail on each of those with damaged copies of the inputs.

By class
--------

========================================================= ========= =========
Class                                                     Registers mW
========================================================= ========= =========
Registers behind one of the 106 clock gates               3,389     2.3
Registers with a load enable and a free-running clock     3,519     17.3
Registers with neither                                    1,706     10.6
SRAM macros                                                         28.0
Clock buffers                                                       8.7
Clock gates                                                         0.2
Other logic                                                         11.4
Total                                                     8,614     78.4
========================================================= ========= =========

The gating coverage is 39.3% (3,389 of 8,614 registers). The figures quoted when release 1.2 was planned gave
3,087 gated registers (1.4 mW) and 2,008 with neither (11.4 mW). The difference is the 302 registers behind the
six entry gates of the lanes (``gen_entry[e].u_clock_gate``), which the trace finds behind their gates and which
draw more than the other gated registers because their entries are open in about a quarter of all cycles. The
other classes and the enabled groups agree.

A register on a free-running clock draws about 4.9 uW here, almost all of it in its clock pin, and one behind a
closed gate about 0.5 uW. So the enabled class, 17.3 mW, is what clock gating can recover, and the class with
neither is worth a look for groups that are idle.

By unit
-------

==================== ======== ====== ======== ====== ======== ====== ====== ===== ======== ====== ======
Unit                 Gated    mW     Enabled  mW     Neither  mW     SRAM   Gates Clock    Logic  Total
                                                                                  buffers
==================== ======== ====== ======== ====== ======== ====== ====== ===== ======== ====== ======
u_dl_link            0        0      547      3.09   145      1.39   0      0     0        0.13   4.61
each lane            214      0.29   332      1.51   257      1.61   0      10    0.08     0.94   4.46
u_landmark_unit      788      0.25   261      1.19   232      1.10   0      31    0        0.09   2.68
u_ul_link            0        0      279      1.50   75       0.51   0      0     0        0.08   2.08
u_record_out         0        0      432      1.98   3        0.01   0      0     0        0      1.99
u_tile_store         0        0      256      1.66   24       0.13   22.56  0     0        0.32   24.66
u_window_seq         128      0.07   334      1.42   60       0.29   0      2     0.01     0.08   1.88
u_pixel_xbar         0        0      8        0.04   204      1.10   0      0     0        0      1.14
u_node_file          1,592    1.05   0        0      0        0      0      38    0.04     0.01   1.16
u_packet_decoder     0        0      66       0.32   81       0.61   0      0     0        0      0.93
u_track_table        239      0.01   115      0.55   37       0.18   0.03   5     0        0      0.78
u_node_store         0        0      128      0.61   14       0.07   4.20   0     0        0.07   4.95
u_leaf_store         0        0      64       0.28   6        0.03   1.26   0     0        0.01   1.58
u_mbist              0        0      29       0.14   18       0.09   0      0     0        0      0.23
u_bank_arbiter       0        0      1        0      32       0.22   0      0     0        0.01   0.24
u_reset_ctrl         0        0      3        0.02   4        0.02   0      0     0        0      0.04
clock tree                                                                        8.36              8.36
top level                                                                                  7.75     7.75
==================== ======== ====== ======== ====== ======== ====== ====== ===== ======== ====== ======

"Each lane" is the mean of the three lanes (4.40 to 4.50 mW). Clock buffers behind a gate count with the gate's
unit, and the free-running tree is the row "clock tree". "Top level" holds the cells that carry no unit's name:
the hold buffers on the SRAM inputs, repair and port buffers, and tie cells.

Enable shares on the workload
-----------------------------

How much a gate saves depends on how often its enable is high. ``make gate_activity`` runs the testbench's
workload on a synthesized netlist with a probe bound into it that counts, for every clock gate, the cycles after
reset in which its enable is high (156,876 cycles, 12 s). On the netlist with the gates inferred from the RTL's
load enables, which open exactly when release 1.0 loads these registers, the groups with an enable give:

==================== ======== ======= =========== ======== ============================================
Unit                 Enabled  mW      Inferred    Enable   Decision
                     regs.    (1.0)   gates, bits share
==================== ======== ======= =========== ======== ============================================
u_dl_link            547      3.09    117, 546    0.125    gate: buffer slots written one beat at a time
u_record_out         432      1.98    87, 426     0.000    gate: no record leaves in the workload
each lane            332      1.51    65, 282     0.13     gate
u_ul_link            279      1.50    62, 278     0.115    gate
u_window_seq         334      1.42    65, 284     0.078    gate
u_landmark_unit      261      1.19    61, 261     0.017    gate
u_tile_store         256      1.66    52, 256     0.63     gate: pays from 3 bits at this share
u_node_store         128      0.61    26, 128     0.153    gate
u_track_table        115      0.55    19, 92      0.044    gate
u_packet_decoder     66       0.32    30, 135     0.019    gate, with the patch below
u_leaf_store         64       0.28    13, 64      0.077    gate
u_mbist              29       0.14    4, 19       0.000    gate
==================== ======== ======= =========== ======== ============================================

The expected saving of a group is its mW times one minus its share, less about 2.2 uW for each gate (the mean
that run 15 measured for the inferred gates). For every group above that is positive, from 0.13 mW (u_mbist)
up to 2.4 mW (u_dl_link), about 13 mW in all.

Minimum group width
-------------------

A gate costs its own clock pin and latch in every cycle and its output in every open cycle. From the kit's
typical library, the gate's clock pin takes about 0.018 pJ a cycle and its output about 0.017 pJ an open cycle,
with about 0.005 pJ for the enable's logic. A register's clock pin takes about 0.035 pJ a cycle on a free-running
clock. A gate over n bits with enable share d pays when n (1 - d) 0.035 pJ is more than 0.023 + 0.017 d pJ. Two
bits pay up to a share of 0.55, four bits up to 0.72 and eight up to 0.86. All measured unit shares lie below
0.65, so four bits, the width that pays up to 0.72, was taken as the minimum (``FDE_GATE_MIN_BITS``). Run 15 shows
that one or two bits change the total by less than the layout's own spread.

Registers with neither
----------------------

For the registers with no enable, the sign-off activity gives how often each register's output changes. Those
that change in under 5% of cycles, or that load values which nothing reads in most cycles, are idle for the
workload. The largest such groups:

=================================== ==== ======= ============= ==============================================
Group                               Bits mW      Output change Decision
                                                 per cycle
=================================== ==== ======= ============= ==============================================
u_packet_decoder.load_data, addr,   77   0.59    0.50 (data)   enable added: the stores read them only in the
target                                                         cycle that load_valid marks
u_landmark_unit.scan_mask           64   0.31    0.000         enable added: once empty it only reloads zero
u_dl_link.in_data_q, dl_out_data    128  1.28    0.50          left: port registers, whose value in idle cycles
                                                               the pins show
u_ul_link.in_data_q, ul_out_data    64   0.45    0.50, 0       left: port registers
u_pixel_xbar.replay_memory, cross   120  0.61    0.12          left: the stage has no valid of its own
lane compare and leaf pipelines     771  4.82    0.24          left: busy whenever the lane evaluates
=================================== ==== ======= ============= ==============================================

The two patches are in ``eco/lowpower``, each with its figures as its reason. Neither changes what the block does
at its pins in any cycle. The patched store write registers also stop the SRAMs' write data and address inputs,
and the hold buffers in front of them, from toggling in every cycle, which the figures above do not count and run
15 measures.
