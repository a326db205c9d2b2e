07: the flow on the RTL at the end of the layout work
=====================================================

``make detail_place`` with the include ``flow/flow.mk`` takes the RTL in ``rtl/`` through synthesis,
floorplan, power grid, global placement with scan stitching, and repair with detailed placement. Since
run 05 the global stage ends with a legalization, so that its checks (and the floorplan check, when CI
runs it on ``global.def``) see every cell on a row. The RTL was still being written while these runs were
made, so the figures move with it.

Figures
-------

=============================  ==============================================
Synthesis                      46,029 cells, 8,344 registers, 762,050 um2
                               of cells
Die                            1,903.2 x 1,961.82 um, notch 400 x 480 um
Central band                   1,026 um
Utilization                    0.530 from synthesis, 0.55 placed
Scan                           8 chains of 1,043 flops
WNS / TNS                      +0.160 / 0.000 ns
Worst hold (ideal clock)       -0.488 ns, all on SRAM data inputs
Global-route overflow          0, 18.5% of the tracks used
Slew, load, fan-out misses     0
Run time                       synthesis 10 s, layout stages 22 s
=============================  ==============================================

Worst endpoints by unit:

==========================  ==========  ======================
Unit                        Worst (ns)  Endpoints under 0.5 ns
==========================  ==========  ======================
u_node_store                +0.160      2
u_tile_store                +0.188      4
u_leaf_store                +0.214      1
gen_lane[0].u_tree_lane     +0.605      0
gen_lane[2].u_tree_lane     +0.992      0
==========================  ==========  ======================

The three SRAM rows are again the wrappers' BIST compares. The worst lane path runs from one lane's
``entry_need_b`` register to another lane's ``pick_buffer``, across the band.

Early sign-off
--------------

``signoff run signoff/fde.toml --early build/fde/placed.def`` gave (52 s)::

    PASS  lock         2 of 2 items passed
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL fde (not signed off)

Failing on purpose
------------------

Each stop that CI relies on was seen to work on a scratch copy: an SDC line naming a port that does not
exist stops the first layout stage (exit 2). Without the output delays of the test pins, 17 endpoints
are unconstrained, which stops the global stage. A macro moved off the grid and into the notch, and an
SRAM's VDDARRAY! pin taken off its net, fail ``flow/checks.tcl``. A grid without the SRAM straps fails
the grid check on 24 SRAM supply pins. ``scripts/check_floorplan.py --self-test`` fails its small bad
layout on exactly the four planted faults.

Not done at this stage: clock tree, hold repair, the fast corner, timing of the shift mode (its
constraints are checked), routing, DRC, IR drop.

.. image:: 07_flow.png

The power grid: TopMetal1 straps over the whole die except the notch, Metal5 straps over the SRAMs.

.. image:: 07_grid.png
