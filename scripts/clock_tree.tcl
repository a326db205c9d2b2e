# Clock arrival at every sink of the tree, and which registers serve ports, for scripts/clock_tree.py
source scripts/timing_setup.tcl

# sinks: register clock pins and every clock pin of a macro
set block [ord::get_db_block]
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
            lappend sinks $pin
        }
    }
}

# Port registers take an input port's data or drive an output port. The scan enable is held in this mode.
set port_cells {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
        dict set port_cells [get_full_name [$pin instance]] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
        dict set port_cells [get_full_name [$pin instance]] 1
    }
}

set out [open $::env(TIMING_OUT) w]
puts $out "corner $corner"
foreach pin $sinks {
    set cell [get_full_name [$pin instance]]
    set kind [expr {[[[$block findInst $cell] getMaster] isBlock] ? "macro" : "register"}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $out "sink [get_full_name $pin] $kind [dict exists $port_cells $cell] $early $late"
}
puts $out "end [llength $sinks] sinks, [dict size $port_cells] port registers"
close $out
