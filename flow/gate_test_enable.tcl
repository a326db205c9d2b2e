# Test enable of the inferred clock gates
# Synthesis ties the test enable of the gates that it infers low. Each is moved onto scan_en, as the hand-made
# gates are, so that every gate is open in shift and every chain shifts on a free-running clock.
set scan_enable [[$block findBTerm scan_en] getNet]
set moved 0
set old_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_cell} continue
    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} {
        lappend old_nets $net
    }
    $pin disconnect
    $pin connect $scan_enable
    incr moved
}

# tie cells and their buffers that nothing reads now
set removed 0
while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[$net getBTerms] ne "" || [llength [$net getITerms]] != 1} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^sg13g2_(tielo|buf_[0-9]+)$} [[$driver getMaster] getName]]} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && $input ne $net && [$iterm isInputSignal]} {
            lappend old_nets $input
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}
puts "gates: $moved inferred clock gates take scan_en as test enable, $removed tie and buffer cells removed"

# every gate, hand-made or inferred, opens in shift
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_cell && [[$inst findITerm SCE] getNet] ne $scan_enable} {
        error "[$inst getName]: test enable not on scan_en"
    }
}
