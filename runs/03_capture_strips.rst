03: capture registers in strips along the pin edges
===================================================

Each SRAM wrapper's registers (the 64 read capture flops, ``read_q`` and the BIST compare flops) now
form a group that stays inside a 30.24 um strip along its macro's pin edge, beyond the 10 um halo. The
strip faces the central band for the tile banks and the north or south channel for the other four
macros. The gates of the wrappers are left free and follow by wire length.

========================  =========  =========
Figure                    Run 02     Run 03
========================  =========  =========
WNS (ns)                  -2.316     -0.272
TNS (ns)                  -6.878     -0.272
Failing endpoints         14         1
Overflow                  0          0
========================  =========  =========

The one path left is again the BIST compare, now with short wires::

    6.762   ^ u_tile_store.u_bank1.u_macro/A_DOUT[63]
    7.817   v u_tile_store.u_bank1._625_/Y (sg13g2_nand4_1)
    8.350   v u_tile_store.u_bank1.bist_error$_DFF_P_/D
    8.078     data required time
   -0.272     slack

The rest of the 0.27 ns is sizing, which ``repair_design`` does not attempt. Run 05 adds setup repair.

.. image:: 03_capture_strips.png
