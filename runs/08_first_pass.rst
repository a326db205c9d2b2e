08: first pass to GDS and the first whole sign-off
==================================================

``make final`` now takes the placed block through the clock tree, repair at the slow and fast corners,
global and detailed routing, an ECO stage, fill and the GDS merge. Each stage saves its database under
``build/fde/`` and reruns only when the content of its inputs changes. On 8 threads the stages from the
clock tree to the final views take about 40 s together, and the GDS merge 20 s. The netlist is the RTL at
this point (46,021 cells, 8,344 registers).

Clock tree
----------

The first tree was built for timing, with the skew bound at 0.25 ns. It clocked the SRAMs early to give
their read paths time, so over all sinks the slow corner read::

    network latency u_tile_store.u_bank2.u_macro/A_CLK            0.584
    network latency u_node_file.gen_buffer[1]...word[14]/CLK     1.772
    skew                                                          1.188

That breaks the skew limit of 0.6 ns, which counts the SRAM clock pins too. The tree is now built without
timing, with the skew bound at 0.12 ns and a slew target of 0.2 ns at the slow corner. The slew target
comes from sign-off, which holds clock pins to 150 ps at the typical corner. The SRAM pins then sit
inside the register band (1.40 to 1.48 ns against a mean of 1.48 ns, slow corner), and the SRAM read path
still meets setup, because each capture register is next to its macro.

North channel
-------------

The first global route behind the tree, with layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2
to Metal5, overflowed on 1,146 gcell edges, and with 0.4, 0.3, 0.15 and 0.15 still on 562::

    Metal3          513788        142988           27.83%             5 /  0 / 314
    Metal5          863032        178160           20.64%             3 /  0 / 225
    [INFO GRT-9011] Tightest area (878.4, 1900.8) (907.2, 1929.6) um: 118% of what detailed
    routing can fill

Almost all of it lay in the north channel, between x = 700 and 1,200 um. The node store macros face
north, and their 348 signal pins are spread over the whole 784 um of the macro edge. The read data
leaves the capture registers, and the write data, masks and addresses arrive, along the channel to the
centre channel, on Metal3 and Metal5 only, since Metal2 and Metal4 can't turn down over the macros. A
60 um channel has about 143 horizontal tracks a layer. The north channel is now 90 um deep (rows 0 and
1 move south by 30 um, and the central band shrinks from 1,026 to 996 um), while the south channel stays
at 60 um. The global route then ends with no overflow, and the detailed route with no violation.

Figures by stage
----------------

Slack comes from the flow's own timing (estimated wires up to the global route, extraction with the
platform's rules after it), at the slow corner for setup and at the worse of the two corners for hold.

===========================  ========  ======  ==========  ========  =====  ==============
Stage                        WNS (ns)  TNS     Hold (ns)   Overflow  DRC    Area (um2)
===========================  ========  ======  ==========  ========  =====  ==============
detailed placement           +0.175    0.000   -0.554      0         --     2,029,614
repair behind the tree       +0.157    0.000   +0.098      --        --     2,050,389
global route and repair      +0.184    0.000   +0.100      0         --     2,054,844
detailed route               +0.153    0.000   +0.006      --        0      2,054,871
ECO (repair only)            +0.151    0.000   +0.092      --        0      2,055,760
===========================  ========  ======  ==========  ========  =====  ==============

Hold fell to +6 ps at the fast corner once the wires were extracted, and the ECO's hold repair on the
extracted wires (77 cells) brought it back to +92 ps. Hold repair adds 407 cells in all, 231 of them in
chains that end at SRAM inputs.

Sign-off
--------

``signoff run signoff/fde.toml`` on this layout took 38 minutes, 31 of them in the kit's full DRC deck::

    FAIL  electrical   18 of 19 items passed, 129 s
            fail port_buffers: 27 ports meet logic with no buffer or pad between: dl_in_credit,
            dl_out_data[12], dl_out_data[13], dl_out_data[15], dl_out_data[16] and 22 more
    PASS  slack        30 of 30 items passed, 139 s
    PASS  ir           2 of 2 items passed, 628 s
    PASS  lvs          11 of 11 items passed, 799 s
    PASS  drc          3 of 3 items passed, 1840 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fde: run once with --record, and commit it
    SIGNOFF FAIL fde (not signed off): 28 passed; failed: electrical, record

================================  ===========================================================
Figure                            Sign-off value
================================  ===========================================================
Setup slack                       +0.118 ns (func, slow), leaf store read into its BIST compare
Hold slack                        +0.072 ns (func, fast), +0.262 ns (func, slow),
                                  +0.032 ns (shift, fast, on ``scan_en``)
Port registers from the mean      94 ps (slow), 40 ps (typical), 28 ps (fast), 234 registers
Clock latency and skew            1.478 ns mean, 0.191 ns skew (slow)
Clock slew at the typical corner  122 ps
Static drop                       0.085% (VDD), 0.082% (VSS) at 76.7 mW, fed only at the 215
                                  and 210 assumed TopMetal2 crossings
Routing                           0 router violations, 0 opens, 0 shorts, nothing above Metal5
Antennas, DRC, LVS                0 violations
================================  ===========================================================

The output ports of the down-link and ``dl_in_credit`` are driven straight from their registers, whose
outputs also feed the next scan flop, so the chip would see a scan flop's output pin at the seam. The
ECO stage (``flow/eco.tcl``) now gives every port that lacks one a buffer of its own next to its pin: the
port's net keeps its name and the cells behind the buffer move to a new net. It buffers 66 ports (every
output whose driver is a register or also drives logic inside, the inputs whose load is a register, and
``scan_en``), places the buffers by legalizing with every other cell locked, and routes the changed nets
again. The routed layout after it: WNS +0.151 ns, hold +0.092 ns, 0 router violations, 0 antenna
violations. Run 09 is the sign-off run on that layout.

Not checked
-----------

Metal density was not checked (``[decks] density`` is off), so no metal fill was drawn. The SPEF in
``build/fde/final`` is one extraction with the platform's nominal rules, while sign-off scales it by 1.12
and 0.88 for its slow and fast corners. The insertion delay and skew over all sinks with the SRAM pins,
the 100 ps rule for port registers at every corner and the block's 2% share of the static drop are left
to the project's own scripts. The sign-off configuration can't tighten the drop limit to 2%, since the
locked limits already set it to 3%.

.. image:: 08_first_pass.png

The routed block with its TopMetal1 straps: the empty notch in the east, the north channel at 90 um.
