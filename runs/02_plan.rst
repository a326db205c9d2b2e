02: the plan's placement on the RTL
===================================

This run places the RTL exactly as the plan lists the steps: timing-driven global placement,
``repair_design`` and detailed placement, with the SRAMs, pins and grid of the floorplan and nothing that
holds the capture registers at the macros.

Result
------

WNS -2.316 ns, TNS -6.878 ns, 14 failing endpoints, all in the SRAM wrappers:

==================  ==========  =========
Unit                Worst (ns)  Failing
==================  ==========  =========
u_leaf_store        -2.316      8
u_track_table       -2.061      1
u_node_store        -0.106      2
u_tile_store        -0.074      3
==================  ==========  =========

The lanes follow with +0.53 ns and the landmark unit with +0.97 ns.

::

    6.810   ^ u_leaf_store.u_macro.u_macro/A_DOUT[29] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    8.298   v u_leaf_store.u_macro._525_/Y (sg13g2_nand2_1)        0.196 pF, 1.83 ns slew
    9.432   ^ load_slew16992/X (sg13g2_buf_4)                      0.195 pF
   10.380   v u_leaf_store.u_macro.bist_error$_DFF_P_/D
    8.065     data required time

Cause
-----

The placer pulls the wrapper's registers toward the logic that reads them, hundreds of microns from the
macro, and the read (6.8 ns of the 8.7 ns period) has no room for that wire. The plan says that the
capture registers sit along the pin edge, and the placer has to be told so. Run 03 does that.

Global routing finds no overflow. The tightest spot is the north mouth of the centre channel beside node
store 0, at 128% of what detailed routing can fill.

.. image:: 02_plan.png
