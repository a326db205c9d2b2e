# Power grid: rails on Metal1, Metal5 straps east to west, TopMetal1 straps north to south as the block's pins

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# Metal5 runs parallel to the rails, so the grid builder can't tie straps of its own to them there: the
# rails join the TopMetal1 straps through via stacks, and Metal5 straps are laid over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 4}] -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAMs' supply pins are Metal4 stripes: VDD! beside the pins, VDDARRAY! over the array and VSS! along
# the whole height. Metal5 straps, closer than the shortest of these, cross each of them.
define_pdn_grid -name sram -macro -cells $srams \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}] -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
