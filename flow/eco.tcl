# Repair rounds on the routed database, then the final database, DEF and netlist
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl

# ECO_RESUME=1 takes the round's routed database, written before its antenna
# pass, and finishes from there: for a pass that stopped.
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) eq "1"}]
open_stage [expr {$resume ? "$build/9_eco_1_routed.odb" : "$build/8_route.odb"}] 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
apply_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer

# Round settings
set eco_rounds 1
set eco_setup_margin 0.02
# Setup repair on extracted parasitics resizes and swaps pins only. New nets
# would have no parasitics in this session (EST-0027), and the first closure
# pass, which let repair_design and repair_timing buffer here, lost 1.7 ns
# through buf_1 chains sized for wires they never saw.
set eco_setup_moves "sizeup,swap"
# SRAM pins: the Liberty limits are 0.595 ns of input slew at slow (0.38 at
# fast) and 64 fF on an output. A pin over these fractions of them gets a
# driver of its own beside it.
set macro_slew_target 0.40
set macro_load_target 0.040
set macro_pin_buffer sg13g2_buf_4
# Leaf size of the clock tree
set trunk_leaf_buffer sg13g2_buf_8
# Antenna passes on the round's own wires, at most
set antenna_passes 3

source $::env(FLOW_DIR)/eco_procs.tcl


set rounds_run 0
if {$resume} {
    set rounds_run 1
    puts "resumed from the routed database of round 1, without its antenna pass"
} else {
    read_extraction $build/8_route.odb $build/8_route.spef
    report_stage_timing routed
    set misses [round_misses routed]
}

# Repair rounds
for {set round 1} {!$resume && $round <= $eco_rounds} {incr round} {
    lassign $misses wns hold electrical antennas
    if {$wns >= 0 && $hold >= 0 && $electrical == 0 && $antennas == 0} break
    set before [cell_states]

    # Fill goes in again after routing.
    remove_fillers
    global_route -start_incremental
    repair_macro_pins
    leaf_buffer_trunk_registers
    repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves -skip_last_gasp -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_slack_margin -skip_buffer_removal
    legalize_changed $before
    global_route -end_incremental
    report_stage_timing eco_${round}_repaired

    # Diodes for the old wires go in beside their gates without padding, so
    # they are legalized once more.
    repair_antennas -iterations 3 -ratio_margin 30
    global_route -start_incremental
    legalize_changed $before
    global_route -end_incremental

    puts "round $round: [llength [changed_cells $before]] cells new, resized or moved"
    global_connect
    check_placement -verbose
    route_round eco_$round
    write_db $build/9_eco_${round}_routed.odb

    routed_antenna_passes eco_$round "rerun with ECO_RESUME=1 to finish from 9_eco_${round}_routed.odb"
    incr rounds_run
}

if {$rounds_run} {
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    write_db $build/9_eco_$rounds_run.odb
    read_extraction $build/9_eco_$rounds_run.odb $build/9_eco_$rounds_run.spef
    report_stage_timing eco_$rounds_run
    round_misses eco_$rounds_run
}
puts "repair rounds run: $rounds_run"

write_stage 9_final
write_def $build/9_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/9_final.v
if {$rounds_run} {
    file rename -force $build/9_eco_$rounds_run.spef $build/9_final.spef
} else {
    file copy -force $build/8_route.spef $build/9_final.spef
}
