# Closure round, second part: repair on the extraction, port hold margin
# and a full reroute
# This round takes the clock fixes of closure_prepare.tcl and the port hold
# margin below through a repair round like eco.tcl's: sizing and pin swaps on
# the extraction of 9_final, hold repair at every corner, and the whole
# design routed again from the global routes.
#
# A first version repaired on new global routes instead, where new nets get
# wires, with buffering to a margin of 0.15 ns (runs/2026-12-25-closure-pass5.rst).
# It did not converge: the global routes put the worst paths into the moments
# unit's operand picks (pick_rebased into acc_sv_top, -0.261 ns) where the
# extraction has the label table, the repair reached +0.029 ns, and once its
# buffers were legalized and routed the picks read -1.366 ns with the other
# cells locked and -1.050 ns with every cell free, through new chains of
# buf_1 rebuffer cells. Its second and third rounds did not recover.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/eco_procs.tcl

# Sizing and pin swaps only, on the extraction, as eco.tcl does (eco.tcl
# gives the reason), to a margin for the reroute
set closure_setup_margin 0.10
set closure_setup_moves "sizeup,swap"
set antenna_passes 3

# Port hold margin
# The timing views give the chip one clock tree delay for the whole block,
# so a port's hold check at the top can be off by the spread of the tree
# between the registers behind the ports (make view-check). On the fourth
# pass's views that spread was 0.472 ns at fast and 0.904 ns at slow, and
# 46 port checks at slow and 150 at fast had less hold slack than it, worst
# rpt_data at 0.355 ns at fast. The data ports of clk therefore get this
# much more hold requirement here than the functional constraints give.
# Delay cells take about twice as long at slow as at fast, so the fast
# figure serves both corners. Their setup budgets keep over 3 ns of slack.
# The fifth pass left out the scan ports of clk, and scan_out[2] then
# missed by 0.038 ns at fast, so they take the margin too.
set port_hold_margin 0.5

open_stage $build/10_prepared.odb 1
set block [ord::get_db_block]
apply_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
# The functional constraints' port budgets with the hold margin: inputs may
# change that much earlier, and outputs must hold that much longer.
set core_outside [at_mean_arrival clk]
set hold_inputs [get_ports {sen_rgb_* sen_trc_* sen_prf_* rpt_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set hold_outputs [get_ports {map_valid map_sol map_data[*] rpt_valid rpt_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -min [expr {-$port_hold_margin}] $hold_inputs
set_output_delay {*}$core_outside -min [expr {-$port_hold_margin}] $hold_outputs
puts "port hold margin $port_hold_margin ns on [llength $hold_inputs] inputs and [llength $hold_outputs] outputs"

read_stage_spef $build/9_final.spef
report_stage_timing closure_start

# Repair on the extraction
set before [cell_states]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $closure_setup_margin -sequence $closure_setup_moves -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $hold_slack_margin -skip_buffer_removal
legalize_changed $before
global_route -end_incremental
report_stage_timing closure_repaired

# Diodes for the old wires, legalized once more
repair_antennas -iterations 3 -ratio_margin 30
global_route -start_incremental
legalize_changed $before
global_route -end_incremental

puts "closure: [llength [changed_cells $before]] cells new, resized or moved"
global_connect
check_placement -verbose
route_round closure
write_db $build/10_closure_routed.odb
routed_antenna_passes closure "the routed database is 10_closure_routed.odb"

filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build/10_closure.odb
# The final figures are timed on the functional constraints' own budgets.
set_input_delay {*}$core_outside -min 0.0 $hold_inputs
set_output_delay {*}$core_outside -min 0.0 $hold_outputs
read_extraction $build/10_closure.odb $build/10_closure.spef
report_stage_timing closure
round_misses closure

write_stage 10_final
write_def $build/10_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/10_final.v
file rename -force $build/10_closure.spef $build/10_final.spef
