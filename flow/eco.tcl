# Timing ECO round on the routed database
# The round reads extracted parasitics, repairs, legalizes only what moved,
# and reroutes the touched nets incrementally.
source $::env(FLOW_DIR)/setup.tcl

open_stage $build/7_route.odb 1
set block [ord::get_db_block]
apply_padding
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

# Unchanged cells stay where they are
set before {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        dict set before [$inst getName] [$inst getMaster]
        $inst setPlacementStatus LOCKED
    }
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_slack_margin
repair_timing -hold -hold_margin $hold_slack_margin
detailed_placement
global_route -end_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
    -output_drc $reports/eco_drc.rpt -verbose 1

write_stage 8_eco
