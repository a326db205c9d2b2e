06: which copies of the kit's views the flow reads
==================================================

The kit's views exist twice on the machine: in the kit itself and in the flow platform's folder, which
is what the sign-off command reads. The two copies differ in ways that broke two things.

Technology LEF
--------------

The first placed DEF was written with the kit's technology LEF. Its early sign-off run stopped before
any check, because the kit's LEF names its TopVia1 via rule ``viaTop1Array`` and the platform's copy
names the same rule ``viagen56``::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The two files also differ in the TopMetal1 pitch (3.28 against 2.28 um) and a spacing table of
TopMetal2. The flow and synthesis now read the platform's LEF files, and the early sign-off run on
``build/fde/placed.def`` passes its constraint checks (run 07).

SRAM Liberty
------------

The platform's SRAM Liberty files give the read data pins ``max_capacitance : "6.4e-14"``, a value in
farads in a library counted in picofarads, so every ``A_DOUT`` pin reads as overloaded. Repair then puts
a buffer right at each of the 512 pins, on the path that has the least time to spare. The sign-off
command corrects that line in a copy of its own (0.064 pF), which is also the value in the kit's own
folder. Apart from that line the two files are the same. The flow and synthesis now take the SRAM
Liberty from the kit's folder and the cells' Liberty from the platform, like sign-off.

========================  =====================  =====================
Figure (netlist of 02)    Platform SRAM views    Kit SRAM views
========================  =====================  =====================
WNS (ns)                  +0.011                 +0.168
Pins over a limit         512 (all A_DOUT)       0
Overflow                  1                      0
========================  =====================  =====================

A diff of the six SRAM Liberty files (two macros, three corners) shows that sign-off's corrected copies
are byte for byte the kit's own.
