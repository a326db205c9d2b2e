01: stand-in netlist through detailed placement
===============================================

Before the RTL existed we ran the whole flow on a stand-in with the contract's ports, the eight SRAM
wrappers at their final instance paths, clock gates and about 5,500 registers of lane-like logic
(33,364 cells after synthesis). The stand-in itself is not kept. The run shook out the floorplan, pin,
grid and scan scripts, and it showed the first timing limit of the plan: the BIST compare inside each
SRAM wrapper.

Figures
-------

==========================  ==========================
Die                         1,903.2 x 1,738.8 um
Central band                803 um
Scan                        8 chains of 683 or 684 flops
WNS / TNS                   +0.115 / 0.000 ns
Worst hold (ideal clock)    -0.424 ns
Global-route overflow       0 (16.3% of the tracks used)
==========================  ==========================

The worst path is the wrapper's BIST compare, from the SRAM read data through a 64-bit compare to
``bist_error``::

    0.000   ^ u_tile_store.u_bank2.u_macro/A_CLK
    6.648   v u_tile_store.u_bank2.u_macro/A_DOUT[1] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    7.165   v u_tile_store.u_bank2._568_/X (sg13g2_or3_1)
    7.970   v u_tile_store.u_bank2.bist_error$_DFF_P_/D (sg13g2_sdfrbpq_2)
    8.085     data required time
    0.115     slack

Notes
-----

The first pass of this stand-in, with the kit's technology LEF and without the capture strips of run 05,
ended at -0.840 ns on the same compare, which is how we found it. The compare reads ``A_DOUT`` directly,
so the 6.65 ns read, a reduction tree spread over the 763 um of the macro's pin edge and a flop setup
share one cycle. Its slack at placement stays near zero in every later run, and it is the first path for
the clock tree to watch.

.. image:: 01_standin.png
