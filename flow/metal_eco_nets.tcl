# The nets of the metal ECO, found by query: the oldest-entry gate's enable, and the net that is high exactly
# when all 16 track entries are valid (or its complement), by the truth table of every net whose cone holds
# only the valid registers
set eco_gate [$block findInst u_track_table.u_oldest_gate.u_cell]
if {$eco_gate eq "NULL"} {
    error "metal ECO: no u_track_table.u_oldest_gate.u_cell"
}
set eco_enable [[$eco_gate findITerm GATE] getNet]

# the valid registers by their bit, each an input variable of the table
set valid_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^u_track_table\.valid\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
        dict set valid_nets $bit [[$inst findITerm Q] getNet]
    }
}
if {[dict size $valid_nets] != 16} {
    error "metal ECO: [dict size $valid_nets] valid registers in the track table, 16 expected"
}

# A net's truth table is an integer of 2^16 bits, bit p its value when valid[i] is bit i of p.
set patterns 65536
set all_ones [expr {(1 << $patterns) - 1}]
set tables {}
for {set bit 0} {$bit < 16} {incr bit} {
    set run [expr {1 << $bit}]
    set block_bits [expr {((1 << $run) - 1) << $run}]
    set table 0
    for {set at 0} {$at < $patterns} {incr at [expr {2 * $run}]} {
        set table [expr {$table | ($block_bits << $at)}]
    }
    dict set tables [[dict get $valid_nets $bit] getName] $table
}

# Liberty functions as expressions on the tables
proc eco_function {inst output} {
    set pin [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/$output] 0]
    if {$pin eq ""} { return "" }
    return [get_property $pin function]
}

proc eco_evaluate {function values} {
    global all_ones
    set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]}]
    set expression [string map {* & + | ! ~} $expression]
    return [expr "([subst $expression]) & $all_ones"]
}

# Forward from the valid registers through combinational cells whose every input is known
set queue [dict values $valid_nets]
set seen {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        set output ""
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
                if {$output ne ""} { set output "" ; break }
                set output $other
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set function [eco_function $inst [[$output getMTerm] getName]]
        if {$function eq ""} continue
        set values {}
        set known 1
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            set input_net [$input getNet]
            if {$input_net eq "NULL" || ![dict exists $tables [$input_net getName]]} {
                set known 0
                break
            }
            dict set values [[$input getMTerm] getName] [dict get $tables [$input_net getName]]
        }
        if {!$known} continue
        dict set seen [$inst getName] 1
        set out_net [$output getNet]
        dict set tables [$out_net getName] [eco_evaluate $function $values]
        lappend queue $out_net
    }
}

# all valid, or its complement
set all_valid_table [expr {1 << ($patterns - 1)}]
set eco_all_valid ""
set eco_any_invalid ""
dict for {name table} $tables {
    if {$table == $all_valid_table && $eco_all_valid eq ""} {
        set eco_all_valid [$block findNet $name]
    } elseif {$table == ($all_ones ^ $all_valid_table) && $eco_any_invalid eq ""} {
        set eco_any_invalid [$block findNet $name]
    }
}
puts "metal ECO: gate enable [$eco_enable getName], [dict size $tables] nets of the valid registers alone,\
    all valid [expr {$eco_all_valid eq "" ? "none" : [$eco_all_valid getName]}],\
    any invalid [expr {$eco_any_invalid eq "" ? "none" : [$eco_any_invalid getName]}]"
