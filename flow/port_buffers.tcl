# Every port gets a buffer of its own, so that the chip sees the same cell behind each pin. A port that
# meets a register, or a net that also runs inside, gets one between them. Diodes stay on the port's net.
# Buffer and port net are held, because hold repair would otherwise put its delay cells between the two.
proc is_repeater {master} {
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}
}
set buffer_master [[ord::get_db] findMaster $port_buffer]
set core [$block getCoreArea]
set buffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set cells {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
            lappend cells $iterm
        }
    }
    if {[llength $cells] == 1 && [is_repeater [[[lindex $cells 0] getInst] getMaster]]} continue
    if {[llength $cells] == 0} continue

    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[regsub -all {[][]} $name _]"]
    set inner [odb::dbNet_create $block "port_net_[regsub -all {[][]} $name _]"]
    foreach iterm $cells {
        $iterm disconnect
        $iterm connect $inner
    }
    # The port's net keeps its name, and the cells behind the buffer move to the inner net.
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }

    # next to the pin, inside the core
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    lappend buffered $name
}
global_connect
set file [open $reports/port_buffers.txt w]
puts $file "[llength $buffered] ports buffered"
foreach name $buffered {
    puts $file "  $name"
}
close $file

