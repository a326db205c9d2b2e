# The scan enable as a buffer tree (release 1.5). In release 1.4 some scan enable pins hung on the net of the
# scan_en port buffer itself, with the earliest arrival of the block and only functional hold repair, which
# left shift hold at +0.018 ns at the fast corner. Here the port buffer drives one root buffer alone, and the
# repair of the limits that follows builds the fan-out below the root, so that every scan enable pin is at least
# two buffers from the pin and hold repair may add delay on any branch.
set port_net [[$block findInst port_buffer_scan_en] findITerm X]
set port_net [$port_net getNet]
set loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
}
set root_master [[ord::get_db] findMaster $scan_enable_root]
set root [odb::dbInst_create $block $root_master scan_enable_root]
set root_net [odb::dbNet_create $block scan_enable_root_net]
set sum_x 0
set sum_y 0
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
[$root findITerm A] connect $port_net
[$root findITerm X] connect $root_net
# at the loads' centre of gravity, for the legaliser to place on a row
$root setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
$root setPlacementStatus PLACED
global_connect
puts "scan enable: [llength $loads] loads moved from [$port_net getName] to the root buffer $scan_enable_root"
