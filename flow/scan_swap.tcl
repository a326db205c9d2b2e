# Scan twins for every flop, their enables on scan_en
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_dfrbp(q?)_([0-9])$} [[$inst getMaster] getName] -> q drive]} continue

    # The twin has two pins more, so the flop is made anew under its own name.
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp${q}_$drive] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

# Any flop left without a twin would break the chains.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(dfrbp|dlh|dll)} $master]} {
        error "[$inst getName] of $master has no scan twin"
    }
}
