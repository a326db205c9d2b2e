# Liberty model of the block at one corner into TIMING_VIEWS, and at the slow corner its abstract beside the log
source scripts/timing_setup.tcl

write_timing_model -library_name fde_$corner -cell_name fde $::env(TIMING_VIEWS)/fde_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file rootname $::env(TIMING_OUT)].lef
}
