# Settings of release 1.3 over those of flow/settings.tcl and flow/lowpower.tcl

# Port registers by the tree's structure (flow/port_tree.tcl, on the routed database): each leaf that clocks port
# registers is moved as a whole until they lie in this window around the mean arrival at the slow corner, in ns,
# with up to this many changes, each a delay stage of one of these cells, its driver at another size, or a late
# gate's clock one level up, as long as the skew over all sinks stays within the bound, in ns. A late register
# behind a gate may then move to a twin gate within the trim's reach.
set port_tree_window {-0.02 0.02}
set port_tree_stages 3
set port_tree_delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set port_tree_max_skew 0.45

# The registers are judged on the extraction with its capacitance times sign-off's 1.12 for the slow corner and
# times 1.15 for half the fill's effect: capacitance times 1.3 foretold the fill's shift of each port register at
# the typical corner with a slope of 0.94 and 7.6 ps of scatter (run 18). The trim after it (flow/port_clocks.tcl)
# judges the same way, in a window around the mean rather than one that leans early.
set port_tree_slow_capacitance [expr {1.12 * 1.15}]
set port_clock_slow_capacitance $port_tree_slow_capacitance
set port_clock_window {-0.03 0.03}
