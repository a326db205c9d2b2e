# Extraction of the filled layout with the fill counted
read_db $::env(FILL_DATABASE)
set block [ord::get_db_block]

# The extractor reads only the wires of nets, so the fill is added to the ground net's special wiring. Grounded
# fill couples more than floating fill, so the figures bound the fill's effect from above.
set grounded [odb::dbSWire_create [$block findNet VSS] ROUTED]
set count 0
foreach fill [$block getFills] {
    set box [$fill getRect]
    odb::dbSBox_create $grounded [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    incr count
}
puts "extraction: $count fill boxes on VSS"

# the kit's extraction rules and via resistances, as sign-off takes them
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(FILL_SPEF)
