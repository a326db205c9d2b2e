Layout runs
===========

Each row is one layout run of the block, with scan flops, clock gates, 5% derates and 0.26 ns of setup
uncertainty. Runs 01 to 07 end at detailed placement with an ideal clock: their slack is that of the slow
corner in the functional mode, the hold column shows what hold repair after the clock tree must mend
(mostly the SRAM input hold times), and the overflow comes from a global route of the placed cells on
Metal2 to Metal5. From run 08 on the block is routed to GDS and judged by the sign-off command: WNS and
TNS are its setup slack over both modes and all corners, the hold column its worst hold slack, and the
DRC column counts the router's markers and the kit's deck together.

Runs 02 to 06 use one netlist of the RTL (54,172 cells, 9,235 registers, cell area 875,147 um2), so that
their figures compare. Run 07 is the flow of ``flow/flow.mk`` on the RTL as it stood at the end.

==== ======================= ========================== ======== ======== ======== ======== ====== ===== ===================
Run  Record                  Netlist                    Stage    WNS (ns) TNS (ns) Hold     Ovfl.  DRC   Area (um2, util.)
==== ======================= ========================== ======== ======== ======== ======== ====== ===== ===================
01   `01_standin`_           stand-in, 33,364 cells     placed   +0.115   0.000    -0.424   0      --    1,745,630 (53%)
02   `02_plan`_              RTL, 54,172 cells          placed   -2.316   -6.878   -0.610   0      --    2,166,985 (55%)
03   `03_capture_strips`_    RTL, 54,172 cells          placed   -0.272   -0.272   -0.647   0      --    2,164,697 (55%)
04   `04_wrapper_groups`_    RTL, 54,172 cells          placed   -0.967   -75.495  -0.538   0      --    2,154,745 (55%)
05   `05_register_strips`_   RTL, 54,172 cells          placed   +0.168   0.000    -0.605   0      --    2,157,903 (55%)
06   `06_views`_             RTL, 54,172 cells          placed   +0.011   0.000    -0.554   1      --    2,157,163 (55%)
07   `07_flow`_              RTL, 46,029 cells          placed   +0.160   0.000    -0.488   0      --    2,029,333 (55%)
08   `08_first_pass`_        RTL, 46,021 cells          GDS      +0.118   0.000    +0.032   0      0     2,055,760 (55%)
09   `09_port_buffers`_      RTL, 46,021 cells          ECO, GDS +0.118   0.000    +0.072   0      0     2,056,366 (55%)
10   `10_freeze`_            frozen RTL, 47,977 cells   ECO, GDS +0.818   0.000    +0.082   0      0     2,091,486 (56%)
11   `11_release`_           frozen RTL, 47,977 cells   ECO, GDS +0.818   0.000    +0.082   0      0     2,091,486 (56%)
12   `12_fill`_              frozen RTL, 47,977 cells   fill     +0.591   0.000    +0.090   0      211   2,091,486 (56%)
13   `13_release_1_1`_       frozen RTL, 47,977 cells   fill     +0.588   0.000    +0.091   0      1     2,091,486 (56%)
14   `14_power_1_0`_         frozen RTL, 47,977 cells   power    --       --       --       --     --    --
15   `15_gating`_            gated RTL, 42,148 cells    fill     +1.052   0.000    +0.053   0      1     2,057,926 (55%)
16   `16_release_1_2`_       gated RTL, 42,148 cells    fill     +1.052   0.000    +0.053   0      1     2,057,945 (55%)
17   `17_paths_8ns`_         gated RTL, 42,148 cells    timing   +0.342   0.000    +0.053   --     --    2,057,945 (55%)
18   `18_grade125_layout`_   gated RTL, 42,203 cells    fill     +0.507   0.000    +0.106   0      --    2,052,420 (55%)
19   `19_first_signoff`_     gated RTL, 42,203 cells    fill     --       --       --       --     --    2,052,420 (55%)
20   `20_three_lanes`_       gated RTL, 42,203 cells    fill     +0.466   0.000    +0.043   0      1     2,052,420 (55%)
21   `21_release_1_3`_       gated RTL, 42,203 cells    fill     +0.466   0.000    +0.043   0      1     2,052,420 (55%)
22   `22_findings_1_3`_      gated RTL, 42,203 cells    timing   +0.466   0.000    +0.043   --     --    2,052,420 (55%)
23   `23_spare_islands`_     gated RTL, 42,203 cells    fill     +0.472   0.000    +0.106   0      --    2,068,290 (56%)
24   `24_spare_signoff`_     gated RTL, 42,203 cells    fill     +0.372   0.000    +0.018   0      1     2,068,290 (56%)
25   `25_metal_eco`_         patched RTL, 42,203 cells  ECO      +0.372   0.000    +0.018   0      1     2,068,290 (56%)
26   `26_release_1_4_1`_     patched RTL, 42,203 cells  ECO      +0.372   0.000    +0.018   0      1     2,068,290 (56%)
27   `27_logic_cells`_       patched RTL, 42,203 cells  size     --       --       --       --     --    --
28   `28_compact_outline`_   patched RTL, 42,203 cells  groute   +0.584   0.000    +0.100   0      --    2,067,776 (72%)
29   `29_compact_signoff`_   patched RTL, 42,203 cells  fill     +0.397   0.000    +0.068   0      1     2,067,776 (72%)
30   `30_release_1_5`_       patched RTL, 42,203 cells  fill     +0.397   0.000    +0.068   0      1     2,067,776 (72%)
31   `31_large_model`_       1.6 RTL, 42,132 cells      fill     +0.418   0.000    +0.116   0      1     2,303,531 (62%)
32   `32_port_registers`_     1.6 RTL, 42,132 cells      fill     +0.422   0.000    +0.112   0      1     2,303,442 (62%)
33   `33_release_1_6`_       1.6 RTL, 42,132 cells      fill     +0.422   0.000    +0.112   0      1     2,303,442 (62%)
34   `34_limits`_            every release              limits   --       --       --       --     --    --
35   `35_signoff_limits`_    1.6 RTL, 42,132 cells      fill     +0.422   0.000    +0.112   0      1     2,303,442 (62%)
==== ======================= ========================== ======== ======== ======== ======== ====== ===== ===================

Area is that of all cells and macros after repair, with the utilization of the core. The overflow is the
number of global-route edges short of tracks after the router's own extra passes. Runs 12 and 13 add fill to the
layout of run 11 and change nothing else. Their WNS and hold are timed with our own extraction, which counts the
fill (grounded), because the sign-off extraction leaves it out and gives the figures of run 11. Their DRC column
counts the kit's deck on the filled GDS: run 12 is trial C, and the one marker of run 13 is the TopMetal2 density
minimum, which is left to the chip. Run 14 reads the power of release 1.0 and lays nothing out. Runs 15 and 16 are
release 1.2, the RTL with its two patches and inferred clock gates ("gated RTL"). Their WNS and hold are the
sign-off run's, without fill: run 15 that of the first whole sign-off of attempt C, before the last port clock step,
and run 16 that of the release run. The one DRC marker is again the TopMetal2 density minimum.

Runs 17 to 21 belong to release 1.3, the 125 MHz grade (8.00 ns); from run 17 on the WNS column is at 8.00 ns.
Run 17 lays nothing out: it times the routed layout of run 16 at 8.00 ns, and its WNS and hold are on run 16's
sign-off extraction. Run 18 is the layout of release 1.3; its WNS and hold are on the layout's own extraction
without fill, since its sign-off came later. Run 19, the first sign-off of release 1.3, was cut off with the
machine and its figures were lost but for power and drop. Runs 20 and 21 are release runs of all four releases
(run 20 failed on memory); their WNS and hold are the sign-off run's of release 1.3, without fill.

Runs 22 to 26 belong to releases 1.4 and 1.4.1. Run 22 lays nothing out: it traces three findings of release
1.3 on the layout of run 21. Run 23 is the layout of release 1.4, release 1.3 with 62 islands of spare cells; its
WNS and hold are the flow's own, without fill. Runs 24 and 25 are the first sign-offs of release 1.4 and of the
metal-only ECO of release 1.4.1 on it ("patched RTL": release 1.3's RTL and the patch in ``eco/metal_eco``), with
the sign-off run's figures without fill. Run 26 is the release run of all six releases; its figures are release
1.4.1's, equal to run 25's. The shift hold of +0.018 ns is a scan enable on the port buffer's own net
(run 24).

Runs 27 to 30 belong to release 1.5, the compact derivative. Run 27 lays nothing out: it reads the sign-off's logic
cell count of releases 1.4 and 1.4.1. Run 28 is the placement of release 1.5 in the 425-row outline, judged at the
global route: its row is trial F, with the global route's own slack and hold, and the utilization is over the compact
core. Run 29 is release 1.5's sign-off (three whole runs, the first two failing on the fill's window and width rules),
with the sign-off run's figures without fill. The one DRC marker is again the TopMetal2 minimum. Run 30 is the release
run of all seven releases from a clean checkout; its figures are release 1.5's, equal to run 29's. Run 31 is release
1.6, the large-model derivative at 8.70 ns in the outline of releases 1.0 to 1.4.1, with its second sign-off's
figures; its one DRC marker is the TopMetal2 minimum. Run 32 is release 1.6 again with the port registers' clock
branch fixed at the tree stage, with its sign-off's figures. Run 33 is the release run of all eight releases from a
clean checkout; its figures are release 1.6's, equal to run 32's. Run 34 lays nothing out: it runs the sign-off's size
and static-drop checks of every release against the limits of 60,000 cells and 2%. Run 35 signs off releases 1.0, 1.1,
1.3, 1.5 and 1.6 whole with those limits; its figures are release 1.6's.

The sign-off extraction was tried on the fill at each release (the ``fill_extraction`` row of
``signoff/pending``). Each try compared the sign-off parasitics of the filled layout with those of the same layout
without fill, at every corner, and found them equal byte for byte apart from the date line.

==== ========= ================================================ =========
Run  Release   Filled layout against                            Command
==== ========= ================================================ =========
12   1.1       release 1.0's sign-off parasitics (run 11)       1.6d
15   1.2       release 1.2's unfilled layout                    1.6d
20   1.3       release 1.3's final DEF (``--only parasitics``)  1.6d
24   1.4       release 1.4's final DEF (``--only parasitics``)  1.6d
29   1.5       release 1.5's final DEF (``--only parasitics``)  1.6d
30   1.1       release 1.0's unfilled layout                    1.6d
33   1.6       release 1.6's final DEF (``--only parasitics``)  1.6d
34   1.6       release 1.6's final DEF (``--only parasitics``)  1.6d
==== ========= ================================================ =========

.. _01_standin: 01_standin.rst
.. _02_plan: 02_plan.rst
.. _03_capture_strips: 03_capture_strips.rst
.. _04_wrapper_groups: 04_wrapper_groups.rst
.. _05_register_strips: 05_register_strips.rst
.. _06_views: 06_views.rst
.. _07_flow: 07_flow.rst
.. _08_first_pass: 08_first_pass.rst
.. _09_port_buffers: 09_port_buffers.rst
.. _10_freeze: 10_freeze.rst
.. _11_release: 11_release.rst
.. _12_fill: 12_fill.rst
.. _13_release_1_1: 13_release_1_1.rst
.. _14_power_1_0: 14_power_1_0.rst
.. _15_gating: 15_gating.rst
.. _16_release_1_2: 16_release_1_2.rst
.. _17_paths_8ns: 17_paths_8ns.rst
.. _18_grade125_layout: 18_grade125_layout.rst
.. _19_first_signoff: 19_first_signoff.rst
.. _20_three_lanes: 20_three_lanes.rst
.. _21_release_1_3: 21_release_1_3.rst
.. _22_findings_1_3: 22_findings_1_3.rst
.. _23_spare_islands: 23_spare_islands.rst
.. _24_spare_signoff: 24_spare_signoff.rst
.. _25_metal_eco: 25_metal_eco.rst
.. _26_release_1_4_1: 26_release_1_4_1.rst
.. _27_logic_cells: 27_logic_cells.rst
.. _28_compact_outline: 28_compact_outline.rst
.. _29_compact_signoff: 29_compact_signoff.rst
.. _30_release_1_5: 30_release_1_5.rst
.. _31_large_model: 31_large_model.rst
.. _32_port_registers: 32_port_registers.rst
.. _33_release_1_6: 33_release_1_6.rst
.. _34_limits: 34_limits.rst
.. _35_signoff_limits: 35_signoff_limits.rst

Floorplan
---------

Up to run 09 the die followed from the measured area of synthesis, as ``flow/floorplan.tcl`` derived and
printed it. From run 10 the outline is fixed at 1,903.20 x 1,961.82 um, and the script prints the utilization of
the netlist in it (0.538 for the frozen netlist). For the netlist of runs 02 to 06 the derivation gave:

================================  ==============  ==================================================
Figure                            Value           Derivation
================================  ==============  ==================================================
Core width                        1,899.36 um     110 link channel + 10 halo + 784.48 + 200 centre
                                                  channel + 784.48 + 10 halo, up to whole sites
Cells (synthesis)                 875,147 um2     before the scan swap
Macros                            1,101,206 um2   seven 512x64 and one 64x64
Core notch                        400.32 x        the die notch with the core margin around it,
                                  487.62 um       on whole sites and rows
Core height                       2,067.66 um     ((cells + macros) / 0.53 + notch) / width, up to
                                                  whole rows
Die                               1,903.2 x       core plus 1.92 um each side and 3.78 um (one row)
                                  2,075.22 um     north and south
Utilization                       0.530           over the core without its notch
Central band                      1,139 um        between tile banks 0/1 and 2/3
================================  ==============  ==================================================

The plan expected about 1,900 x 1,820 um with 0.63 mm2 of cells. The RTL brings 0.875 mm2, which makes
the die about 250 um taller and the central band about 250 um wider than planned. North and south of the
macros a 60 um channel holds the capture registers of the SRAMs whose pins face the edge. From run 08 on
the north channel is 90 um deep, because the node store buses run along it (run 08).

Cells by unit
-------------

Synthesis keeps the units as groups and reports their cells (``build/fde/synth/cells_by_module.txt``).
For the netlist of runs 02 to 06 (54,172 cells with the eight macros), before the scan swap:

==================  ========  ==================  ========
Unit                Cells     Unit                Cells
==================  ========  ==================  ========
tree_lane (x4)      27,668    node_file           1,771
landmark_unit       6,574     ul_link             1,410
top level           4,147     track_table         584
window_seq          2,769     sram_64x64          453
sram_512x64 (x7)    2,643     packet_decoder      391
dl_link             2,556     node_store          375
record_out          1,988     others              703
==================  ========  ==================  ========

The cells of the top level are the buffers and gates that optimization moved across the unit borders.
The modules of the report add up to 54,032 cells, and it does not say where the other 140 of the netlist
belong. The four lanes are half of the design, and the netlist is 1.8 times the 30,000 cells of the
estimate, within the ceiling of 60,000.
