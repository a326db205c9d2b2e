# Picture of a layout from its DEF: FLOW_DEF to FLOW_PICTURE
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_lef $views/lef/$sram.lef
}
read_def $::env(FLOW_DEF)

# Without a window the display can't be set, so the supply wires are dropped to show the cells.
if {[info exists ::env(FLOW_CELLS_ONLY)]} {
    foreach net [[ord::get_db_block] getNets] {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -resolution [expr {[info exists ::env(FLOW_RESOLUTION)] ? $::env(FLOW_RESOLUTION) : 2.5}] $::env(FLOW_PICTURE)
