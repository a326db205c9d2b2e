# Settings of release 1.2 over those of flow/settings.tcl

# clock gates
set gate_cell sg13g2_slgcp_1

# A port register outside this window around the mean clock arrival on the routed layout, in ns, is brought into
# it: its clock pin moves to one of the nearest leaves of the tree within reach, in um, or gets a buffer in front,
# or its leaf driver is sized up. The fill then moves port registers by -27 to +62 ps against the mean at the slow
# corner (run 15), so the window leans early to keep them inside the 100 ps of the specification. The slow corner
# is timed with the capacitance scale that sign-off gives the kit's nominal extraction.
set port_clock_window {-0.04 0.015}
set port_clock_reach 150.0
set port_clock_tries 8
set port_clock_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set port_clock_late_drive 8
set port_clock_slow_capacitance 1.12
