09: port buffers by ECO, and the first sign-off that passes
===========================================================

Run 08 failed sign-off's electrical check on 27 ports that met a register or inner logic with no buffer
between. The ECO stage (``flow/eco.tcl``) now works on the routed database of run 08: it gives 66 ports a
buffer of their own (sg13g2_buf_4) next to the pin, repairs slew, setup and hold on the extracted wires,
legalizes the new and resized cells with every other cell locked, and routes the changed nets again.
The database before the ECO is the same as in run 08, so the figures below differ from it only by the ECO.

========================================  =========================  =========================
Figure                                    Run 08 (no port buffers)   Run 09 (ECO)
========================================  =========================  =========================
Ports that meet logic without a buffer    27                         0
Setup slack, func, slow                   +0.118 ns                  +0.118 ns
Hold slack, func, fast                    +0.072 ns                  +0.072 ns
Worst hold slack, both modes              +0.032 ns (shift, fast)    +0.072 ns
Cell area                                 954,554 um2                955,160 um2
Wire length                               4,347,074 um               4,350,540 um
Router violations, DRC, LVS, antennas     0                          0
Static drop (VDD, VSS)                    0.085%, 0.082%             0.085%, 0.082%
Power (workload, typical)                 76.7 mW                    76.8 mW
Verdict                                   FAIL (electrical, record)  PASS
========================================  =========================  =========================

The worst hold in the shift mode, on ``scan_en`` into the SCE pins, improved because ``scan_en`` now
enters through its own buffer. ``signoff run signoff/fde.toml --record`` took 34 minutes (29 in the DRC
deck) and wrote the main figures to ``runs/signoff.csv``::

    PASS  electrical   19 of 19 items passed, 120 s
    PASS  slack        30 of 30 items passed, 125 s
    PASS  clocks       10 of 10 items passed, 205 s
    PASS  routing      6 of 6 items passed, 409 s
    PASS  ir           2 of 2 items passed, 530 s
    PASS  lvs          11 of 11 items passed, 650 s
    PASS  drc          3 of 3 items passed, 1744 s
            note: density was not checked
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's clock check puts the 234 port registers of the functional mode within 94 ps of the mean
arrival at the slow corner (1.478 ns), 40 ps at the typical and 28 ps at the fast one. The worst is a
leaf store capture register (rdata[9]), so the margin to the specification's 100 ps is small. From the
flow's own timing at the global route, the SRAM clock pins arrive between 1.40 and 1.48 ns at the slow
corner, and the capture registers of each SRAM within 116 ps of its clock pin, all of them later.

After the run the flow scripts were tidied without a change of function, and ``make final`` from the
floorplan on gave a DEF equal, line for line, to the one that was signed off.

Not checked here: metal density and metal fill, the insertion delay and skew over all sinks with the SRAM
pins, the 100 ps rule at every corner as the specification states it, and the block's 2% share of the
static drop. These are for the project's own scripts, which were not run with this layout.
