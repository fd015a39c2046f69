# Trunk stage, last step, in an openroad process of its own: the trunks
# ROUTED again, every net routed and no antenna net, then fill
# Started by flow/trunk_cleanup.tcl with TRUNK_FINISH_IN, the database read.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/trunk_layers.tcl

read_db $build/$::env(TRUNK_FINISH_IN).odb
set block [ord::get_db_block]
foreach net [trunk_nets {clk reg_clk}] { set_wire_type $net ROUTED }
if {![$block designIsRouted 1]} { error "unrouted nets at the end of the trunk stage" }
check_antennas -report_file $reports/trunk_finish_antennas.txt
set antennas [ant::antenna_violation_count]
if {$antennas} { error "$antennas antenna nets at the end of the trunk stage" }

filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build/11_trunk.odb
