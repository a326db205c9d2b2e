04: whole wrappers as groups, one round of repair
=================================================

Our first version of the strips put every cell of a wrapper into its group, and ran ``repair_timing``
once after ``repair_design``. On an earlier state of the RTL this ended at -5.983 ns (TNS -322.8 ns) in
the landmark unit, and the logs of that run were not kept. On the netlist of runs 02 to 06 it ends as below.

======================  ==========================================
WNS / TNS (ns)          -0.967 / -75.495
Failing endpoints       110, all in u_landmark_unit
Largest legalizing      677 um
move
Slew and load misses    6
======================  ==========================================

::

    0.351   v u_landmark_unit.ls_slot2[1]$_DFF_P_/Q
    1.876   v remap18319/Y (sg13g2_nand2_1)          0.095 pF
    4.595   v remap18457/Y (sg13g2_a22oi_1)          0.182 pF, 1.74 ns slew
    ...
    9.001   v u_landmark_unit.gen_walk[2].y[6]$_DFF_P_/D

Cause
-----

Three effects stack up. Gates of the wrappers that feed the rest of the design, and every buffer that
repair puts on a wrapper's nets (repair adds each one to the group of the cell it serves), are dragged
into the strips by legalization, up to a millimetre from their nets. Global placement with an overflow of
0.1 leaves some cells on top of the SRAMs, and repair places new cells there too. Legalization then moves
them out over the macro, 200 to 250 um away. Landmark logic that sits near the bank 2 strip suffered most.

Fix
---

Only the wrapper registers belong to the groups, and repair buffers are taken out of the groups before
each legalization. Global placement ends at an overflow of 0.05, and a second round of ``repair_design``
and ``repair_timing`` follows the first legalization to mend the wires it stretched. That is run 05.

.. image:: 04_wrapper_groups.png
