# Global routing, antenna repair and fill
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/rebuffer.tcl
source $::env(FLOW_DIR)/trunk_rule.tcl

open_stage $build/6_cts.odb 1
set block [ord::get_db_block]
apply_padding
assign_trunk_rule

# Layers and capacity
# Crowding Metal2 slows the detailed router, so Metal2 and Metal3 keep more
# headroom than the upper layers. Reserving 65% of Metal2 and 50% of Metal3
# sent nets around the macro rows, up to 0.35 pF on one net and -2.0 ns at
# the slow corner, so the reserve is smaller here. Clock nets above the leaf
# level stay on Metal4 and Metal5.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-$max_routing_layer $upper_adjustment

global_route -congestion_iterations 50 -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route

# Repair on routed wires
# Changed and new nets are routed again at the end of the round.
# The nets that the first repair and the chain removal changed are routed
# before timing reads global routes again: inside an open incremental
# session their routes could not be restored from the guides (GRT-0304),
# and repair_timing then stopped (RSZ-0074) on one of them.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $global_route_setup_margin -skip_last_gasp
remove_rebuffer_chains $global_route_setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $global_route_setup_margin -skip_buffering
repair_timing -hold -hold_margin $hold_slack_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing global_route_repaired

# Antennas
# Diodes go in beside the gates they protect, ignoring placement padding, so
# they are legalized again and their nets rerouted.
repair_antennas -iterations 5 -ratio_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_antennas -report_file $reports/global_route_antennas.txt

# Fill
# Plain fill only: decap cells break the kit's Metal1 spacing rule beside
# some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage 7_groute
