# Worst setup and hold of two abutted copies, flat: over all, inside each copy, and across the seam by link
source scripts/timing_setup.tcl

proc worst_path {check args} {
    set delay [dict get {setup max hold min} $check]
    set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return "none"
    }
    set path [lindex $paths 0]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    return "[format %.4f [get_property $path slack]] $from $to"
}

set out [open $::env(TIMING_OUT) w]
puts $out "corner $corner"
foreach check {setup hold} {
    puts $out "pair $check [worst_path $check]"
}

# Paths inside a copy start and end at its own registers and macros.
set clocked [all_registers -cells]
foreach copy {u_north u_south} {
    set own {}
    foreach cell $clocked {
        if {[string match $copy/* [get_full_name $cell]]} {
            lappend own $cell
        }
    }
    foreach check {setup hold} {
        puts $out "copy $copy $check [worst_path $check -from $own -to $own]"
    }
}

# Every path across the seam passes a south pin of the north copy: the down-link and the reset chain
# southward with the down-link credit northward, the up-link northward with its credit southward, and the
# scan chains southward.
set links {downlink {dl_out_*} uplink {ul_in_*} reset {rst_n_out} scan {scan_out*}}
dict for {link pattern} $links {
    set crossing [get_pins -quiet u_north/$pattern]
    if {![llength $crossing]} {
        continue
    }
    foreach check {setup hold} {
        puts $out "seam $link $check [worst_path $check -through $crossing]"
    }
}
puts $out "end"
close $out
