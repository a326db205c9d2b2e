05: register strips, setup repair in two rounds
===============================================

This is the flow as ``flow/flow.mk`` ran it at the time: the wrapper registers in strips at the pin
edges, global placement to an overflow of 0.05, scan stitching, timing-driven global placement, then twice
``repair_design``, ``repair_timing`` and detailed placement.

=====================  ==========  ==========  ==========
Figure                 Run 03      Run 04      Run 05
=====================  ==========  ==========  ==========
WNS (ns)               -0.272      -0.967      +0.168
TNS (ns)               -0.272      -75.495     0.000
Worst hold (ns)        -0.647      -0.538      -0.605
Largest move (um)      243         677         213
Overflow               0           0           0
Area (um2)             2,164,697   2,154,745   2,157,903
=====================  ==========  ==========  ==========

The worst endpoints by unit (``build/fde/reports/placed/slack_by_unit.txt``):

==========================  ==========  ======================
Unit                        Worst (ns)  Endpoints under 0.5 ns
==========================  ==========  ======================
u_node_store                +0.168      2
u_tile_store                +0.169      4
u_leaf_store                +0.178      1
u_track_table               +0.677      0
gen_lane[0].u_tree_lane     +0.815      0
==========================  ==========  ======================

All the worst paths are still the BIST compares of the wrappers. The lanes, the landmark unit and the
crossbar have at least 0.8 ns in hand at placement, before the clock tree.

On this netlist the second round of repair changes nothing (a run with one round also gives +0.168 ns).
On the netlist of an earlier RTL it took WNS from -0.096 to +0.012 ns, so it stays.

Congestion
----------

Metal2 to Metal5 carry 19.0% of their tracks. The tightest global-route cell, at 127% of what detailed
routing can fill, is at the north mouth of the centre channel beside node store 0 (864 to 893 um in x,
2,016 to 2,045 um in y), where the node store's read data turns into the channel, and 0.8% of the die is
above 100%. We expect it to route, but this is the first place to look at detailed routing.

What is not checked here: hold (after the tree), the fast corner, the shift mode's timing (only its
constraints are checked), routing and DRC.

.. image:: 05_register_strips.png
