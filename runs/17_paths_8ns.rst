17: release 1.2's paths at 8.00 ns
==================================

Run 17 times the routed release 1.2 layout of run 16 (final DEF 7773beeb..., filled DEF e4f37f02...) with the
functional constraints at 8.00 ns (``constraints/fde_func_125.sdc``), before any layout work on release 1.3. It is
timed twice: on the sign-off extraction of run 16 (no fill) and on our own extraction with the fill grounded. The
paths are sorted into groups by their start and end pins (``scripts/path_groups.py``, whose docstring defines the
groups). Commands, from the working tree with release 1.2 built::

    make path_groups sram_inputs slack_check FDE_BUILD=build/fde-lowpower MODE_SDC_func=constraints/fde_func_125.sdc \
        CHECK_BUILD=build/checks_1.2_8ns_signoff CHECK_SPEF_slow=.../slow_1p08V_125C.spef (and typ, fast)
    make path_groups sram_inputs slack_check FDE_BUILD=build/fde-lowpower CHECK_FINAL=build/fde-lowpower/filled \
        MODE_SDC_func=constraints/fde_func_125.sdc CHECK_BUILD=build/checks_1.2_8ns_fill

Each list holds the worst path into each of the 2,000 worst endpoints of a kind, so a group that has no endpoint
among them is left out of its table.

Setup by path group, functional mode, slow corner
-------------------------------------------------

========================= ========= ======== ========= ======== ==========================================================
Group                     Sign-off  Ends     With fill Ends     Worst path with fill
========================= ========= ======== ========= ======== ==========================================================
lane_pick                 +0.395    140      +0.181    145      ``gen_lane[0].entry_valid[0]`` to ``gen_lane[2].advance_memory_node[2]``
gate_enable               +0.511    82       +0.283    93       ``gen_lane[0].entry_valid[0]`` to the gate of ``gen_lane[2]`` entry 0
lane                      +0.559    679      +0.298    642      ``gen_lane[1]`` entry 0 ``by[0]`` to ``advance_memory_node[2]``
sram_read                 +0.342    512      +0.306    502      ``u_node_store.u_macro0`` read data bit 3 to its capture register
logic                     +0.744    551      +0.555    561      ``u_node_store.u_macro1.rdata[12]`` to ``u_landmark_unit.px_bx[2]``
sram_control              +1.585    3        +1.170    4        ``u_window_seq.state[1]`` to ``u_node_store.u_macro1`` A_MEN
sram_bist                 +1.704    17       +1.293    21       ``u_mbist.bist_data`` to the track table's BIST data
sram_address              +1.836    5        +1.413    13       ``u_packet_decoder.load_target[1]`` to ``u_node_store.u_macro0`` A_ADDR[7]
sram_mask                 +2.044    2        +1.579    8        ``u_packet_decoder.load_target[1]`` to ``u_node_store.u_macro0`` A_BM[22]
link                      +1.909    8        +1.749    10       ``u_dl_link.read_slot[4]`` to ``u_dl_link.head_data[15]``
sram_data                 +2.039    1        +1.780    1        ``u_window_seq.write_head[1]`` to ``u_node_store.u_macro1`` A_DIN[38]
ports in (slack check)    +2.854             +2.810             down-link and up-link inputs to their registers
ports out (slack check)   +2.405             +2.384             registers to the down-link and up-link outputs
========================= ========= ======== ========= ======== ==========================================================

S6: the worst path with fill, +0.881 ns at 8.70 ns and +0.181 ns at 8.00 ns, is in the group ``lane_pick``: the
lanes' shared pick logic, from lane 0's entry valid register into lane 2's advance memory. It is the same group
that limited release 1.0 (+0.865 ns without fill). On the sign-off extraction the worst is an SRAM read
(+0.342 ns), and the pick logic follows at +0.395 ns: the grounded fill costs the pick logic 0.214 ns, against
0.036 ns on the reads, whose capture registers sit at the SRAM pins.

Every group meets 8.00 ns on the routed release 1.2 layout, with and without fill. The plan's targets (release 1.2
less 0.70 ns) are met too: reads +0.306 ns with fill (target +0.31), the worst path +0.181 ns (target +0.18), gate
enables +0.283 ns (target +0.28).

The twenty worst setup endpoints
--------------------------------

With fill (own extraction), functional mode, slow corner::

    +0.181  lane_pick     gen_lane[0].u_tree_lane.entry_valid[0] -> gen_lane[2].u_tree_lane.advance_memory_node[2]
    +0.250  lane_pick     gen_lane[1].u_tree_lane.gen_entry[0].by[0] -> gen_lane[2].u_tree_lane.advance_memory_upper[3]
    +0.273  lane_pick     gen_lane[1].u_tree_lane.gen_entry[0].by[0] -> gen_lane[2].u_tree_lane.advance_memory_upper[1]
    +0.280  lane_pick     gen_lane[1].u_tree_lane.gen_entry[0].by[0] -> gen_lane[2].u_tree_lane.advance_memory_upper[0]
    +0.282  lane_pick     gen_lane[0].u_tree_lane.entry_valid[0] -> gen_lane[2].u_tree_lane.advance_memory_node[0]
    +0.283  gate_enable   gen_lane[0].u_tree_lane.entry_valid[0] -> gen_lane[2].u_tree_lane.gen_entry[0].u_clock_gate.u_cell/GATE
    +0.298  lane          gen_lane[1].u_tree_lane.gen_entry[0].by[0] -> gen_lane[1].u_tree_lane.advance_memory_node[2]
    +0.300  gate_enable   gen_lane[1].u_tree_lane.gen_entry[0].by[0] -> gen_lane[0].u_tree_lane.gen_entry[1].u_clock_gate.u_cell/GATE
    +0.306  sram_read     u_node_store.u_macro0.u_macro/A_DOUT[3] -> u_node_store.u_macro0.rdata[3]
    +0.307  sram_read     u_node_store.u_macro0.u_macro/A_DOUT[4] -> u_node_store.u_macro0.rdata[4]
    +0.328  lane_pick     gen_lane[1].u_tree_lane.gen_entry[0].by[0] -> gen_lane[2].u_tree_lane.advance_memory_slot[0]
    +0.334  lane          gen_lane[1].u_tree_lane.gen_entry[0].by[0] -> gen_lane[1].u_tree_lane.advance_memory_node[1]
    +0.334  lane          gen_lane[1].u_tree_lane.gen_entry[0].by[0] -> gen_lane[1].u_tree_lane.advance_memory_node[0]
    +0.338  lane          gen_lane[1].u_tree_lane.gen_entry[0].by[0] -> gen_lane[1].u_tree_lane.advance_memory_node[3]
    +0.351  lane_pick     gen_lane[1].u_tree_lane.gen_entry[0].by[0] -> gen_lane[2].u_tree_lane.store_memory_a
    +0.356  gate_enable   gen_lane[0].u_tree_lane.entry_valid[0] -> gen_lane[2].u_tree_lane.gen_entry[1].u_clock_gate.u_cell/GATE
    +0.357  lane          gen_lane[1].u_tree_lane.gen_entry[0].by[0] -> gen_lane[1].u_tree_lane.advance_memory_slot[2]
    +0.358  lane_pick     gen_lane[1].u_tree_lane.gen_entry[0].by[0] -> gen_lane[2].u_tree_lane.advance_memory_upper[4]
    +0.368  lane          gen_lane[1].u_tree_lane.gen_entry[0].by[0] -> gen_lane[1].u_tree_lane.advance_memory_slot[1]
    +0.369  lane          gen_lane[1].u_tree_lane.gen_entry[0].by[0] -> gen_lane[1].u_tree_lane.advance_memory_slot[0]

On the sign-off extraction the list is eighteen SRAM reads (node store 0 and 1, tile bank 3, +0.342 to
+0.439 ns) and two pick-logic paths (+0.395 and +0.438 ns). Register names are shown without their ``$_DFF``
suffixes.

The bank arbiter into the SRAM address (S8)
-------------------------------------------

``make sram_inputs`` reads every SRAM input at both corners, and the bank arbiter's worst paths into the tile banks'
address pins in full:

======================= ============================================================ ============ ============
Path                    From, to, cells on the path                                  Sign-off     With fill
======================= ============================================================ ============ ============
Setup, slow             ``u_bank_arbiter.older_q[24]`` to bank 1 A_ADDR[5], 19 cells  +2.234       +1.855
                        (5 buffers, no delay cell)
Hold, slow              ``u_bank_arbiter.landmark_a_done`` to bank 2 A_ADDR[0],       +0.868       +1.042
                        8 cells (bank 0 A_ADDR[8] with fill)
Hold, fast              the same path, 8 cells, no delay cell                         +0.279       +0.333
======================= ============================================================ ============ ============

The plan expected about 0.8 ns of hold cells on this path against a setup of -0.74 ns. The layout holds the SRAM
address hold with the path's own logic (the bank select, an or-and-or tree and two inverters of repair), with no
delay cell on the worst path, and leaves 2.234 ns of setup at 8.00 ns. No SRAM clock pin needs to move for it. The
other SRAM inputs at 8.00 ns, slow corner, sign-off extraction: address +1.836 ns or more, write data +2.039 ns,
masks +2.044 ns (the tile banks' and the track table's masks are tied and untimed), enables +1.585 ns, BIST pins
+1.704 ns; hold at the slow corner +0.339 ns (tile bank 0 write data) or more, and at the fast one +0.096 ns.

The SRAM models' own limits (S4)
--------------------------------

The Liberty views of both SRAMs (512x64 and 64x64, every corner) give a ``min_pulse_width`` of 0.4 ns on the rising
and falling clock at ``A_CLK`` and ``A_BIST_CLK``, and no ``minimum_period``. At 8.00 ns the clock is high and low
for about 4.0 ns, so the read into the capture register (+0.342 ns) is the binding SRAM limit that the models state.
The block's worst pulse width check of all, at the slow corner on release 1.3, is a clock gate's (0.49 ns asked,
3.96 ns given); ``make sram_inputs`` writes the report beside its lists.

Ports, link hops and hold
-------------------------

The ports meet their absolute budgets at 8.00 ns by 2.8 ns (inputs) and 2.4 ns (outputs) at the slow corner. The
link hops (``link``: between the link units' registers) keep +1.749 ns with fill. Hold does not depend on the
period: +0.323 / +0.084 ns (functional, slow / fast, sign-off) and +0.053 ns in shift at the fast corner, as in run 16.

The shift-mode hold path at the fast corner (+0.052 ns with fill, +0.053 ns on the sign-off extraction) is
``scan_en`` into the scan enable of ``u_packet_decoder.copy_id_q[1]``. ``scan_en`` arrives with its minimum input
delay of 0 at the mean clock arrival (0.744 ns), passes its port buffer (``port_buffer_scan_en``, 66 ps) and reaches
the register at 0.816 ns; the register sits near the pin, is clocked at 0.813 ns, 69 ps after the mean, and needs
the 50 ps hold uncertainty on top. What holds it is the port buffer's delay against that register's lateness: the
scan enable's first stage reaches every register near the pin in one buffer, so a register of that stage clocked
later than the mean eats into it.

Decision
--------

The routed release 1.2 layout already meets 8.00 ns in every group, with fill, so release 1.3 needs no useful skew
on the SRAM clocks and no retiming, and no RTL change. It is laid out afresh with the functional constraints at
8.00 ns, so that synthesis and every repair work toward the grade's clock (run 18), and its groups are read again
there against the same targets. The port registers are built by the tree's structure (run 18).
