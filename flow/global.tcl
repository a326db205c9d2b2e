# Global placement: a first one for wire length, the scan chains and port buffers by it, then one for
# timing
set_routing_layers -signal $signal_layers -clock $signal_layers

global_placement -density $place_density -overflow $place_overflow

source flow/scan_stitch.tcl
source flow/port_buffers.tcl

global_placement -timing_driven -skip_initial_place -density $place_density -overflow $place_overflow

# Legal places, so that the stage's checks and pictures see every cell on a row, none in the notch.
detailed_placement
set cells_legal 1
