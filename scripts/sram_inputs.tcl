# Every SRAM input at one corner, for the run records: the worst setup and hold slack of each SRAM's address,
# write data, bit mask, enables and BIST pins, then the bank arbiter's worst address path in full, setup and hold,
# with the delay cells on it counted, and the worst minimum pulse width check of the whole block (the SRAM models'
# clock pins ask 0.4 ns high and low, and state no minimum period)
source scripts/timing_setup.tcl

set block [ord::get_db_block]
set out [open $::env(TIMING_OUT) w]
puts $out "# corner $::env(TIMING_CORNER) constraints $::env(TIMING_SDC)"
set kinds {address A_ADDR* data A_DIN* mask A_BM* enables {A_MEN A_WEN A_REN} bist A_BIST*}
foreach inst [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]] {
    foreach {kind patterns} $kinds {
        set pins {}
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $inst/$pattern]
        }
        if {[llength $pins] == 0} {
            error "no $kind pins on $inst"
        }
        set line [format "SRAM %s %s %d pins" $inst $kind [llength $pins]]
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
            if {[llength $paths] == 0} {
                append line " $check untimed"
            } else {
                append line [format " %s %.4f" $check [sta::time_sta_ui [[lindex $paths 0] slack]]]
            }
        }
        puts $out $line
    }
}

# the bank arbiter's grant into the tile banks' addresses
set arbiter [get_cells -quiet u_bank_arbiter.*]
set addresses [get_pins -quiet u_tile_store.u_bank*.u_macro/A_ADDR*]
if {[llength $arbiter] == 0 || [llength $addresses] == 0} {
    error "no bank arbiter cells or tile bank address pins"
}
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $arbiter -to $addresses -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no path from the bank arbiter into a tile bank address"
    }
    set path [lindex $paths 0]
    set cells {}
    foreach point [$path points] {
        set pin [$point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            lappend cells [get_property [$pin instance] ref_name]
        }
    }
    set delays [llength [lsearch -all -glob $cells sg13g2_dlygate*]]
    set buffers [llength [lsearch -all -glob $cells sg13g2_buf_*]]
    puts $out [format "ARBITER %s %.4f %s -> %s, %d cells, %d delay cells, %d buffers" $check \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]] \
        [llength $cells] $delays $buffers]
}
close $out
report_check_types -min_pulse_width -verbose > $::env(TIMING_OUT).pulse
foreach {check delay} {setup max hold min} {
    report_checks -through $arbiter -to $addresses -path_delay $delay -format full_clock_expanded -digits 3 \
        >> $::env(TIMING_OUT).paths
}
