# Clock gate enables of one mode at one corner: the worst setup and hold at the hand-made and the inferred gates,
# the bank arbiter's paths into any gate, and the ten worst gate enables in full
source scripts/timing_setup.tcl

set hand_made {}
set inferred {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ne "sg13g2_slgcp_1"} continue
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == GATE"]
    if {[string match *clockgate* [get_full_name $inst]]} {
        lappend inferred $pin
    } else {
        lappend hand_made $pin
    }
}
if {![llength $hand_made] || ![llength $inferred]} {
    error "gates: [llength $hand_made] hand-made and [llength $inferred] inferred enables found"
}

proc worst {delay pins args} {
    set paths [find_timing_paths -path_delay $delay -to $pins {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

set out [open $::env(TIMING_OUT) w]
puts $out "gates hand_made [llength $hand_made] inferred [llength $inferred]"
foreach {kind pins} [list hand_made $hand_made inferred $inferred] {
    puts $out "setup $kind [worst max $pins]"
    puts $out "hold $kind [worst min $pins]"
}
set arbiter [get_cells -hierarchical u_bank_arbiter.*]
puts $out "setup arbiter_to_gates [worst max [concat $hand_made $inferred] -from $arbiter]"
puts $out "hold arbiter_to_gates [worst min [concat $hand_made $inferred] -from $arbiter]"
puts $out ""
foreach path [find_timing_paths -path_delay max -to [concat $hand_made $inferred] -group_path_count 10 -endpoint_path_count 1] {
    puts $out [format "%8.3f  %s -> %s" [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $out
