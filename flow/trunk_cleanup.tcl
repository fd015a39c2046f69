# Trunk cleanup pass: neighbours mended with the trunks fixed, then antennas
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/trunk_layers.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
set antenna_passes 3

read_db $build/11_trunk_layers.odb
set block [ord::get_db_block]
set trunks [trunk_nets {clk reg_clk}]
set start [clock seconds]

proc router_markers {report} {
    set handle [open $report]
    set markers [regexp -all -line -nocase {^\s*violation type} [read $handle]]
    close $handle
    return $markers
}

foreach net $trunks { set_wire_type $net FIXED }
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
detailed_route -no_pin_access -droute_end_iter 64 -verbose 1 -output_drc $reports/trunk_cleanup_drc.rpt
set markers [router_markers $reports/trunk_cleanup_drc.rpt]
if {$markers} { error "$markers router violations after the trunk cleanup pass" }
puts "trunk cleanup pass: [expr {[clock seconds] - $start}] s"

# Antennas
# Neighbours moved by the cleanup can take long wires onto a gate (on the
# sixth pass, one net at 209.6 against 200 on Metal4). Diodes go in with the
# fill taken out, in this session, which still holds the router's design.
# The trunks stay FIXED until the antenna passes are done: marked ROUTED
# before them, they lost their wires in the antenna pass's routing.
apply_padding
remove_fillers
set remaining [routed_antenna_passes trunk "the cleanup pass stopped in its antenna passes"]
if {$remaining} { error "$remaining antenna nets after the trunk cleanup pass" }
foreach report [glob -nocomplain $reports/trunk*_antenna_drc.rpt] {
    set markers [router_markers $report]
    if {$markers} { error "$markers router violations in [file tail $report]" }
}
foreach net $trunks { set_wire_type $net ROUTED }
if {![$block designIsRouted 1]} { error "unrouted nets after the trunk passes" }

filler_placement $fill_cells
global_connect
check_placement -verbose
puts "trunk cleanup and antennas: [expr {[clock seconds] - $start}] s"
write_db $build/11_trunk.odb
