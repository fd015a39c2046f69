# Detailed routing up to TopMetal1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/trunk_rule.tcl

open_stage $build/7_groute.odb 1
set block [ord::get_db_block]
assign_trunk_rule

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
detailed_route -output_drc $reports/detail_route_drc.rpt -droute_end_iter 64 -verbose 1

check_antennas -report_file $reports/detail_route_antennas.txt
estimate_parasitics -placement
report_stage_timing detail_route

write_stage 8_route
