# Global and detailed routing up to TopMetal1
source $::env(FLOW_DIR)/setup.tcl

open_stage $build/6_cts.odb 1
set block [ord::get_db_block]
apply_padding

# Layers and capacity
# Crowding Metal2 slows the detailed router, so Metal2 and Metal3 keep more
# headroom than the upper layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route

# Antennas and fill
repair_antennas -iterations 5 -ratio_margin 30
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
    -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

write_stage 7_route
write_def $build/7_route.def
