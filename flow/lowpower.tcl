# Settings of release 1.2 over those of flow/settings.tcl

# clock gates
set gate_cell sg13g2_slgcp_1

# Port registers further than these from the mean clock arrival on the routed layout, in ns, get a buffer in
# front of their clock pin or a stronger leaf driver. The fill adds a little to the spread.
set port_clock_early 0.06
set port_clock_late 0.06
set port_clock_buffer sg13g2_buf_1
set port_clock_late_drive 8
