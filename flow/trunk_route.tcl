# Trunk layer passes on the routed database (TRUNK_PASS = layers or cleanup)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/trunk_layers.tcl
set pass $::env(TRUNK_PASS)

# The router stops (DRT-0155) on a guide above the signal range, and other
# nets have guides on TopMetal1, so the trunk pass's range reaches it. The
# trunks' own guides lie on Metal4 and Metal5.
set trunk_top_guide_layer TopMetal1

read_db $::env(TRUNK_FROM)
set block [ord::get_db_block]
set trunks [trunk_nets {clk reg_clk}]
puts "trunk nets: [llength $trunks]"
set start [clock seconds]

switch $pass {
    layers {
        # The trunks' via stacks can short fixed neighbours that this pass
        # cannot move, so it stops after a few iterations and the cleanup
        # pass mends the rest.
        set others [routed_nets_except $trunks]
        foreach net $trunks { odb::dbWire_destroy [$net getWire] }
        foreach net $others { set_wire_type $net FIXED }
        puts "trunk layers: $clock_min_layer-$clock_max_layer for [llength $trunks] nets, [llength $others] nets fixed, [expr {[clock seconds] - $start}] s"
        set_routing_layers -signal $clock_min_layer-$trunk_top_guide_layer
        detailed_route -no_pin_access -droute_end_iter 3 -verbose 1 -output_drc $reports/trunk_layers_drc.rpt
        set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
        foreach net $others { set_wire_type $net ROUTED }
    }
    cleanup {
        foreach net $trunks { set_wire_type $net FIXED }
        set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
        detailed_route -no_pin_access -droute_end_iter 64 -verbose 1 -output_drc $reports/trunk_cleanup_drc.rpt
        foreach net $trunks { set_wire_type $net ROUTED }
        if {![$block designIsRouted 1]} { error "unrouted nets after the trunk passes" }
        set handle [open $reports/trunk_cleanup_drc.rpt]
        set markers [regexp -all -line -nocase {^\s*violation type} [read $handle]]
        close $handle
        if {$markers} { error "$markers router violations after the trunk passes" }
    }
    default { error "unknown trunk pass $pass" }
}
puts "trunk $pass pass: [expr {[clock seconds] - $start}] s"
write_db $::env(TRUNK_TO)
