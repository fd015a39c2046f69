# Trunk layer pass on the routed database: trunks alone on Metal4 and Metal5
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/trunk_layers.tcl

# The router stops (DRT-0155) on a guide above the signal range. Other
# nets, all fixed in this pass, have some guides on TopMetal1 (105 on the
# sixth pass), so those are held back for this pass and written again after
# it, and the range ends at Metal5. With the range up to TopMetal1, the
# first trial left 11 trunk segments on TopMetal1.
read_db $build/10_final.odb
set block [ord::get_db_block]
set trunks [trunk_nets {clk reg_clk}]
set start [clock seconds]

# The trunks' via stacks can short fixed neighbours that this pass cannot
# move, so it stops after a few iterations and the cleanup pass mends the rest.
set others [routed_nets_except $trunks]
foreach net $trunks { odb::dbWire_destroy [$net getWire] }
foreach net $others { set_wire_type $net FIXED }
set held_guides [hold_guides_above [concat $others $trunks] $clock_max_layer]
puts "trunk layers: $clock_min_layer-$clock_max_layer for [llength $trunks] nets, [llength $others] nets fixed, [llength $held_guides] guides held back, [expr {[clock seconds] - $start}] s"
set_routing_layers -signal $clock_min_layer-$clock_max_layer
detailed_route -no_pin_access -droute_end_iter 3 -verbose 1 -output_drc $reports/trunk_layers_drc.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
foreach net $others { set_wire_type $net ROUTED }
restore_guides $held_guides

puts "trunk layers pass: [expr {[clock seconds] - $start}] s"
write_db $build/11_trunk_layers.odb
