# Closure round, second part: repair on global routes and a full reroute
# The repair round of eco.tcl times the extracted database, where a new net
# has no parasitics, so it only sizes cells and swaps pins. On its final
# database of the fourth closure pass the remaining setup misses (-0.261 ns,
# all in the label table) ran through long single-load wires driven by cells
# that have no larger size: a nand3b_1 on 0.094 pF took 1.10 ns and an
# a21oi_2 on 0.128 pF 1.02 ns (runs/2026-12-25-closure-pass4.rst). Only a
# repeater mends such a wire. This round times global routes, where new
# nets get wires as they are made, repairs setup with buffering to a margin
# and hold at every corner, and routes the whole design again.
#
# Global routes read more pessimistic than the extraction of the detailed
# routes: the worst slack was 0.118 ns better after routing than after the
# global-route repair in the fourth pass (-0.832 to -0.714 ns) and 0.239 ns
# in the third (-0.821 to -0.582). On 9_final the global routes read the
# same worst slack as its extraction (-0.261 ns). A margin of 0.15 ns here
# is meant to leave positive slack after routing.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/eco_procs.tcl

set closure_setup_margin 0.15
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
set port_hold_margin 0.5

open_stage $build/10_prepared.odb 1
set block [ord::get_db_block]
apply_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-$max_routing_layer $upper_adjustment

# The functional constraints' port budgets with the hold margin: inputs may
# change that much earlier, and outputs must hold that much longer.
set core_outside [at_mean_arrival clk]
set hold_inputs [get_ports {sen_rgb_* sen_trc_* sen_prf_* rpt_ready}]
set hold_outputs [get_ports {map_valid map_sol map_data[*] rpt_valid rpt_data[*]}]
set_input_delay {*}$core_outside -min [expr {-$port_hold_margin}] $hold_inputs
set_output_delay {*}$core_outside -min [expr {-$port_hold_margin}] $hold_outputs
puts "port hold margin $port_hold_margin ns on [llength $hold_inputs] inputs and [llength $hold_outputs] outputs"

# The old wires go; global routes are made again
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "closure: $unrouted nets unrouted"
global_route -congestion_iterations 50 -congestion_report_file $reports/closure_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing closure_global_route

# Repair on global routes
# Every wire is made again, so every cell may move in legalization. In a
# first try, which locked the cells that the repair left alone as eco.tcl
# does, the new buffers went to free sites up to 240 um away in the padded
# moments area, and the repair's +0.029 ns became -1.366 ns once the moved
# cells were routed again (pick_rebased into acc_record). That try also ran
# repair_design first, whose fan-out buffering of the pick nets read
# -1.675 ns: sign-off's electrical checks passed on 9_final, so it is left
# out. Rounds repeat, a bounded number of times, while the global routes
# miss the margin.
set closure_repair_rounds 3
set before [cell_states]
for {set round 1} {$round <= $closure_repair_rounds} {incr round} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $closure_setup_margin -repair_tns 100 -skip_last_gasp
    repair_timing -hold -hold_margin $hold_slack_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_stage_timing closure_repaired_$round
    lassign [stage_slack] wns tns hold
    if {$wns >= $closure_setup_margin && $hold >= 0} break
}

# Chains of rebuffer cells are counted, not removed: the clock stage's
# removal times by placement, which lost the global-route repair's gain in
# the fourth pass (-0.187 ns before it, -0.832 ns after).
set chained 0
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} { incr chained }
}
puts "closure: rebuffer cells driving only another rebuffer cell: $chained"

# Diodes for the global routes, legalized once more
repair_antennas -iterations 3 -ratio_margin 30
global_route -start_incremental
detailed_placement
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
