10: the frozen RTL in the fixed outline
=======================================

Run 10 is the first layout of the frozen RTL (commit 0428342) in the outline fixed at 1,903.20 x 1,961.82 um.
Four changes separate it from run 09, each for a finding of the earlier runs:

1. The BIST compare moved behind the SRAM capture register. Run 09's worst path went from the read data of the
   leaf store macro through the wrapper's 64-bit compare to ``bist_error`` (+0.118 ns). Now nothing follows an
   ``A_DOUT`` pin but its capture register, and ``bist_done`` comes one cycle later (5,125 cycles).
2. Every scan chain ends on a register that the RTL resets, a down-link credit count next to the ``scan_out``
   pins. In run 09 chains 2 to 6 ended on SRAM capture registers and node file words, so the netlist's
   ``scan_out[6:2]`` was unknown after reset, and the worst port register (a leaf store capture register) was one
   of those ends.
3. The track table reports the landmark motion of a matched face, so its stored landmarks are read. This and the
   BIST change added 1,956 cells.
4. The port buffers come from placement. Every signal pin but ``clk`` gets its ``sg13g2_buf_4`` right after scan
   stitching, and the buffer and its pin's net are held against repair. The first build put hold cells between
   five ``ul_in_data`` pins and their buffers, which the ECO stage's port check caught, and holding the port net
   cured it. The ECO stage is left with repair on the extracted wires.

``make signoff`` ran in the working tree of commit 494070c, whose RTL, constraints and flow are those of the
frozen block. It took 35 minutes: the layout 58 s, the sign-off command 26.5 minutes (nearly all of it the kit's DRC deck,
which runs beside the other checks), the own checks under 2 minutes and the density deck the rest::

    PASS  slack        30 of 30 items passed, 124 s
    PASS  clocks       10 of 10 items passed, 221 s
    PASS  gatesim      24 of 24 items passed, 373 s
    PASS  mutants      2 of 2 items passed, 470 s
            note: survivor 7 (all): rtl/track_table.sv:263: 'state == STATE_FETCH' stuck at 1, in the logic of u_track_table.mem_cs
            note: survivor 18 (all): rtl/tile_store.sv:34: u_tile_store.select[1] stuck at 1
    PASS  ir           2 of 2 items passed, 502 s
    PASS  lvs          11 of 11 items passed, 540 s
    PASS  drc          3 of 3 items passed, 1590 s
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks' self-tests: all of 11 passed
    own checks: all of 9 passed
    density: 0 misses

Before and after
----------------

========================================== ========================= =========================
Figure                                     Run 09                    Run 10
========================================== ========================= =========================
Standard cells (synthesis), registers      46,021, 8,344             47,977, 8,614
Start utilization in the fixed outline     0.530                     0.538
Setup slack, func, slow                    +0.118 ns                 +0.818 ns
Hold slack, worst of both modes            +0.072 ns (fast)          +0.082 ns (fast)
Port registers from the mean, sign-off     94 / 40 / 28 ps           88 / 66 / 61 ps
(slow / typical / fast)
Port registers, own check (same RC)        102 ps slow (layout RC)   88 / 66 / 61 ps
Clock insertion delay, skew, all sinks     1.67 ns, 0.20 ns          1.83 ns, 0.24 ns
(slow)
Ports with their own buffer                66 by ECO                 235 from placement
``scan_out`` after reset (netlist)         ``[6:2]`` unknown         known
Liberty models against the block           within 3 ps               within 5.3 ps
Two abutted copies, seam hold (fast)       +0.415 ns                 +0.448 ns
Cell area                                  955,160 um2               990,280 um2
Wire length                                4,350,540 um              4,623,320 um
Static drop VDD, VSS                       0.085%, 0.082%            0.152%, 0.110%
Power (workload, typical)                  76.8 mW                   78.4 mW
DRC, LVS, antennas, routing                clean                     clean
Verdict                                    PASS, own checks not run  PASS, all own checks pass
========================================== ========================= =========================

The port registers of the typical and fast corners moved further from the mean (66 and 61 ps) although the slow
corner improved. The worst of them at both corners is the BIST compare register of node store 1, which is now a
port register because chain 6 starts on it, and which sits in the north capture strip, late on the tree. It still
has 34 ps to the 100 ps rule.

Worst paths
-----------

The ten worst setup endpoints of the functional mode at the slow corner, on the sign-off extraction
(``make worst_paths CHECK_PARASITICS=signoff``)::

       0.815  u_tile_store.u_bank0.u_macro/A_DOUT[31] -> u_tile_store.u_bank0.rdata[31]$_DFFE_PP_/D
       0.852  u_tile_store.u_bank0.u_macro/A_DOUT[12] -> u_tile_store.u_bank0.rdata[12]$_DFFE_PP_/D
       0.865  gen_lane[1].u_tree_lane.gen_entry[1].by[0]$_DFF_P_/Q -> gen_lane[0].u_tree_lane.pick_x[3]$_DFFE_PP_/D
       0.871  gen_lane[1].u_tree_lane.gen_entry[1].by[0]$_DFF_P_/Q -> gen_lane[0].u_tree_lane.pick_x[4]$_DFFE_PP_/D
       0.871  u_tile_store.u_bank0.u_macro/A_DOUT[30] -> u_tile_store.u_bank0.rdata[30]$_DFFE_PP_/D
       0.883  gen_lane[1].u_tree_lane.gen_entry[1].by[0]$_DFF_P_/Q -> gen_lane[1].u_tree_lane.advance_memory_upper[5]$_DFF_P_/D
       0.884  u_tile_store.u_bank0.u_macro/A_DOUT[50] -> u_tile_store.u_bank0.rdata[50]$_DFFE_PP_/D
       0.885  u_tile_store.u_bank0.u_macro/A_DOUT[48] -> u_tile_store.u_bank0.rdata[48]$_DFFE_PP_/D
       0.885  gen_lane[1].u_tree_lane.gen_entry[1].by[0]$_DFF_P_/Q -> gen_lane[0].u_tree_lane.entry_need_b[0]$_DFFE_PP_/D
       0.889  gen_lane[1].u_tree_lane.gen_entry[1].by[0]$_DFF_P_/Q -> gen_lane[1].u_tree_lane.advance_memory_upper[3]$_DFF_P_/D

The SRAM read into the capture register now binds (the 6.4 ns read of the 512x64 macro at the slow corner plus
the wire to the strip), as the timing budget of the specification expects, with a lane's slot selection next.
Nothing limits the block below 0.8 ns of margin.

Density
-------

``make density`` ran the kit's density deck on the final GDS. Every metal lies under the kit's minimum over the
block (Metal1 26.4%, Metal2 16.6%, Metal3 19.8%, Metal4 21.4%, Metal5 10.4%, TopMetal1 9.0%, Activ 31.3%), since
the block draws no fill. The integration notes give the chip's fill the task.

Not checked here
----------------

The run was not made from a clean checkout (that is run 11). The monitors bound inside the design ran only in the
simulator (``bench_monitors``), because the sign-off bench may not reach inside the design, so sign-off still
counts their two mutants as survivors. Timing with metal fill was not run. The layout picture is
``runs/10_layout.png``.
