# Setup and hold of every input and the clock-to-output of every output against clk, with the port delays at 0
source scripts/timing_setup.tcl

# The numbers stand for the pins alone, so the margins and the outside delays are taken off.
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]
set clock [get_clocks clk]
set period [get_property $clock period]
set inputs [lsort [lmap port [all_inputs -no_clocks] { get_full_name $port }]]
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
set_input_delay 0.0 -clock clk [get_ports $inputs]
set_output_delay 0.0 -clock clk [get_ports $outputs]

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

set out [open $::env(TIMING_OUT) w]
puts $out "corner $corner"
foreach name $inputs {
    set port [get_ports $name]
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    set setup [expr {[finite $late] ? [format %.4f [expr {$period - $late}]] : "none"}]
    set hold [expr {[finite $early] ? [format %.4f [expr {-$early}]] : "none"}]
    puts $out "input $name $setup $hold"
}
foreach name $outputs {
    set port [get_ports $name]
    set late [tcl::mathfunc::max [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]]
    set early [tcl::mathfunc::min [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]]
    set latest [expr {[finite $late] ? [format %.4f $late] : "none"}]
    set earliest [expr {[finite $early] ? [format %.4f $early] : "none"}]
    puts $out "output $name $latest $earliest"
}
puts $out "end [llength $inputs] inputs [llength $outputs] outputs"
close $out
