# Link pins at the west end of the north and south edges, clock and test pins on the west edge

# North pins and their south partners, west to east, on one x offset each.
set pairs {}
foreach {north south width} {
    dl_in_valid  dl_out_valid  1
    dl_in_type   dl_out_type   2
    dl_in_data   dl_out_data   64
    dl_in_credit dl_out_credit 1
    ul_out_valid ul_in_valid   1
    ul_out_data  ul_in_data    32
    ul_out_credit ul_in_credit 1
    rst_n        rst_n_out     1
    scan_in      scan_out      8
} {
    if {$width == 1} {
        lappend pairs $north $south
    } else {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend pairs "$north\[$bit\]" "$south\[$bit\]"
        }
    }
}

set pin_width 0.26
set x [expr {$core_left + $pin_step / 2}]
set index 0
set pin_columns {}
foreach {north south} $pairs {
    set layer [lindex $north_south_layers [expr {$index % 2}]]
    place_pin -pin_name $north -layer $layer -location [list $x [expr {$die_height - $pin_length / 2}]] \
        -pin_size [list $pin_width $pin_length]
    place_pin -pin_name $south -layer $layer -location [list $x [expr {$pin_length / 2}]] \
        -pin_size [list $pin_width $pin_length]
    lappend pin_columns $x $layer
    set x [expr {$x + $pin_step}]
    incr index
}
if {$x > $core_left + $link_channel} {
    error "link pins run to x = $x, past the link channel"
}

# west pins around the middle of the edge, on the horizontal tracks
set middle [expr {round($die_height / 2 / 0.42) * 0.42}]
set west {bist_fail[0] bist_fail[1] bist_fail[2] bist_fail[3] bist_done bist_en scan_en clk
    copy_id[0] copy_id[1] bist_fail[4] bist_fail[5] bist_fail[6] bist_fail[7]}
set index [expr {-[lsearch $west clk]}]
foreach name $west {
    set layer [lindex $west_layers [expr {$index % 2 != 0}]]
    place_pin -pin_name $name -layer $layer -location [list [expr {$pin_length / 2}] [expr {$middle + $index * 0.84}]] \
        -pin_size [list $pin_length $pin_width]
    incr index
}

# Keep-out along the north and south edges, opened only over the pins, so that a twin's metal stays at
# legal spacing.
set gap 0.48
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set from 0.0
    foreach {x pin_layer} $pin_columns {
        if {$pin_layer ne $layer} continue
        foreach {bottom top} [list 0 $edge_keepout [expr {$die_height - $edge_keepout}] $die_height] {
            create_obstruction -region [list $from $bottom [expr {$x - $gap}] $top] -layer $layer
        }
        set from [expr {$x + $gap}]
    }
    foreach {bottom top} [list 0 $edge_keepout [expr {$die_height - $edge_keepout}] $die_height] {
        create_obstruction -region [list $from $bottom $die_width $top] -layer $layer
    }
}
