# Metal fill into the routed database of release 1.0, with nothing else changed
read_db $::env(FILL_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layers($name) [$tech findLayer $name]
}

# fill boxes, one a line: layer x1 y1 x2 y2 in database units
set count 0
set handle [open $::env(FILL_BOXES)]
while {[gets $handle line] >= 0} {
    lassign $line name x1 y1 x2 y2
    odb::dbFill_create $block 0 0 $layers($name) $x1 $y1 $x2 $y2
    incr count
}
close $handle
puts "fill: $count boxes in the database"

write_db $::env(FILL_OUTPUT).odb
write_def $::env(FILL_OUTPUT).def
write_verilog $::env(FILL_OUTPUT).v
