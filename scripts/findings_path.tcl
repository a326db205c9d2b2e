# The worst setup path between two registers in full, with every net's load, for scripts/findings_nets.py:
# TIMING_FROM and TIMING_TO name the registers (without their suffixes).
source scripts/timing_setup.tcl

set block [ord::get_db_block]
proc register {prefix} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string first $prefix $name] == 0 && [string index $name [string length $prefix]] eq "\$"} {
            return [get_cells [$inst getName]]
        }
    }
    error "no register $prefix"
}

set out [open $::env(TIMING_OUT) w]
puts $out "# corner $corner parasitics $::env(TIMING_SPEF)"
with_output_to_variable report {
    report_checks -path_delay max -from [register $::env(TIMING_FROM)] -to [register $::env(TIMING_TO)] \
        -format full_clock_expanded -fields {cap slew input_pins fanout net} -digits 4 -no_line_splits
}
puts $out $report
puts $out "END"
close $out
