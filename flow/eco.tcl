# Repair rounds on the routed database, then the final database, DEF and netlist
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl

open_stage $build/8_route.odb 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
apply_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer

# Round settings
set eco_rounds 1
set eco_setup_margin 0.02
set eco_slew_margin 10
set eco_cap_margin 10

# Extraction of a written database, in a session of its own
proc read_extraction {odb spef} {
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_splash -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
    read_stage_spef $spef
}

# Misses that a round repairs
proc round_misses {name} {
    global reports
    lassign [stage_slack] wns tns hold
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt
    set handle [open $reports/${name}_electrical.txt]
    set electrical [llength [regexp -all -inline -line {\(VIOLATED\)} [read $handle]]]
    close $handle
    check_antennas -report_file $reports/${name}_antennas.txt
    set antennas [ant::antenna_violation_count]
    puts [format "%s: setup %.3f ns, total %.3f ns, hold %.3f ns, electrical %d, antenna nets %d" \
        $name $wns $tns $hold $electrical $antennas]
    return [list $wns $hold $electrical $antennas]
}

# Cells as they were before a round
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}

proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        lappend changed $inst
    }
    return $changed
}

# Only new and resized cells move
proc legalize_changed {before} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}

# Detailed routing of a round
# Incremental routing stopped in every trial, because the router gives no
# access point to the pins of nets that kept their wires and a worker that
# rips up such a net then stops with DRT-1231 or DRT-0206
# (runs/2026-12-24-eco-access.rst). Every signal net therefore loses its
# wires, and the whole design is routed again from the updated global routes.
proc route_round {name} {
    global reports
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "$name: $count nets unrouted"
    detailed_route -output_drc $reports/${name}_drc.rpt -droute_end_iter 64 -verbose 1
}

read_extraction $build/8_route.odb $build/8_route.spef
report_stage_timing routed
set misses [round_misses routed]

# Repair rounds
set rounds_run 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    lassign $misses wns hold electrical antennas
    if {$wns >= 0 && $hold >= 0 && $electrical == 0 && $antennas == 0} break
    set before [cell_states]

    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_slack_margin -skip_buffer_removal
    legalize_changed $before
    global_route -end_incremental

    # Diodes go in beside their gates without padding, so they are
    # legalized once more.
    repair_antennas -iterations 3 -ratio_margin 30
    global_route -start_incremental
    legalize_changed $before
    global_route -end_incremental

    puts "round $round: [llength [changed_cells $before]] cells new, resized or moved"
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    route_round eco_$round

    write_db $build/9_eco_$round.odb
    read_extraction $build/9_eco_$round.odb $build/9_eco_$round.spef
    report_stage_timing eco_$round
    set misses [round_misses eco_$round]
    incr rounds_run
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
