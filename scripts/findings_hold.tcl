# One register's hold check from a port in full, with its clock arrival against the mean and its neighbours:
# TIMING_REGISTER names the register (without its suffix), TIMING_PIN its data pin.
source scripts/timing_setup.tcl

set block [ord::get_db_block]
set prefix $::env(TIMING_REGISTER)
set register ""
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first $prefix $name] == 0 && [string index $name [string length $prefix]] eq "\$"} {
        set register $inst
    }
}
if {$register eq ""} {
    error "no register $prefix"
}

proc pin_of {inst pin} {
    get_pins [$inst getName]/$pin
}
proc micron {value} {
    format %.1f [expr {$value / 1000.0}]
}
proc location {inst} {
    set box [$inst getBBox]
    list [micron [$box xMin]] [micron [$box yMin]]
}
proc arrival {pin kind} {
    set value [get_property $pin $kind]
    expr {[string is double -strict $value] ? [format %.4f $value] : "none"}
}

set out [open $::env(TIMING_OUT) w]
puts $out "corner $corner register [$register getName] [[$register getMaster] getName] at [location $register]"

# the hold path with both clock paths
set data_pin [pin_of $register $::env(TIMING_PIN)]
set clock_pin [pin_of $register CLK]
with_output_to_variable report {
    report_checks -path_delay min -to $data_pin -format full_clock_expanded -fields {slew cap input_pins fanout} \
        -digits 4 -no_line_splits
}
puts $out $report

# clock arrival against the mean of the tree's registers
set mean [mean_clock_arrival clk]
set early [arrival $clock_pin arrival_min_rise]
set late [arrival $clock_pin arrival_max_rise]
puts $out [format "MEAN %.4f" $mean]
puts $out [format "ARRIVAL %s %s %s %+.4f" [get_full_name $clock_pin] $early $late [expr {($early + $late) / 2 - $mean}]]

# every register on the same leaf, and every register within 60 um
set leaf [[[$register findITerm CLK] getNet] getName]
set driver [[[$register findITerm CLK] getNet] getFirstOutput]
puts $out "LEAF $leaf [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] at [location [$driver getInst]]"
set origin [location $register]
foreach inst [$block getInsts] {
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set place [location $inst]
    set distance [expr {abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1])}]
    set same [expr {[[$term getNet] getName] eq $leaf}]
    if {!$same && $distance > 60} continue
    set pin [pin_of $inst CLK]
    set scan [$inst findITerm SCE]
    set scan_slack none
    if {$scan ne "NULL"} {
        set scan_slack [arrival [pin_of $inst SCE] slack_min]
    }
    puts $out [format "NEIGHBOUR %s %s %s %.1f %s %s %s %s" [$inst getName] [[$inst getMaster] getName] [[$term getNet] getName] \
        $distance [arrival $pin arrival_min_rise] [arrival $pin arrival_max_rise] $same $scan_slack]
}

# every load of the net that drives the data pin, with its arrival and hold slack
set data_net [[$register findITerm $::env(TIMING_PIN)] getNet]
puts $out "DATA_NET [$data_net getName] [[[$data_net getFirstOutput] getInst] getName]"
foreach term [$data_net getITerms] {
    if {[$term isOutputSignal]} continue
    set pin [pin_of [$term getInst] [[$term getMTerm] getName]]
    puts $out [format "LOAD %s %s %s %s" [get_full_name $pin] [location [$term getInst]] [arrival $pin arrival_min_rise] \
        [arrival $pin slack_min]]
}

# the scan enable's arrival at every register, for where this branch stands
set arrivals {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL"} continue
    set value [arrival [pin_of $inst SCE] arrival_min_rise]
    if {$value ne "none"} {
        lappend arrivals $value
    }
}
set arrivals [lsort -real $arrivals]
puts $out [format "SCAN_ENABLE %d pins, earliest %.4f, median %.4f, latest %.4f" [llength $arrivals] [lindex $arrivals 0] \
    [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $arrivals end]]
puts $out "END"
close $out
