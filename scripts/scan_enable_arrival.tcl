# Arrival of scan_en at every scan flop's scan enable, for scripts/scan_enable_trace.py
source scripts/timing_setup.tcl

proc arrivals {object} {
    lmap property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
        format %.4f [get_property $object $property]
    }
}

set out [open $::env(TIMING_OUT) w]
puts $out "corner $corner"
puts $out "port scan_en [arrivals [get_ports scan_en]]"

# the scan enable pins that scan_en reaches, and the clock pin of the same flop
set count 0
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    set cell [$pin instance]
    if {[get_property $pin lib_pin_name] ne "SCE" || ![string match sg13g2_sdf* [get_property $cell ref_name]]} continue
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set clock [lmap property {arrival_min_rise arrival_max_rise} { format %.4f [get_property $clock_pin $property] }]
    puts $out "pin [get_full_name $pin] [arrivals $pin] $clock"
    incr count
}
puts $out "end $count pins"
close $out
