# Global placement: a first one for wire length, the scan chains and port buffers by it, then one for
# timing
set_routing_layers -signal $signal_layers -clock $signal_layers

# Release 1.5 holds the placer to a lower density in the channels (flow/channels.tcl).
if {[info exists channel_density]} {
    source flow/channels.tcl
}

global_placement -density $place_density -overflow $place_overflow

source flow/scan_stitch.tcl
source flow/port_buffers.tcl

global_placement -timing_driven -skip_initial_place -density $place_density -overflow $place_overflow

# The channel blockages guide global placement only: the legaliser and the stage's checks take any blockage as
# a place where no cell may stand, and the spare islands stand in the channels.
if {[info exists channel_blockages]} {
    foreach blockage $channel_blockages {
        odb::dbBlockage_destroy $blockage
    }
}

# Legal places, so that the stage's checks and pictures see every cell on a row, none in the notch.
detailed_placement
set cells_legal 1

# the read that binds a release's clock, where its settings name one, on the ideal clock
if {[info exists watch_node_store_read]} {
    estimate_parasitics -placement
    source flow/node_store_read.tcl
}
