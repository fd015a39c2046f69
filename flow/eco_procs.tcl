# Procedures of the repair rounds on a routed database (eco.tcl, closure.tcl)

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

# SRAM pins
# Tied SRAM inputs share one tie cell, whose wire then breaks the SRAM's slew
# limit (0.69 ns against 0.595 at slow on the BIST address of u_moment0).
# Each such pin gets a tie cell of its own beside it. A driven input over the
# slew target gets a buffer beside it, and an output whose net is over the
# load target a buffer that takes all its loads.
proc pin_location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc net_load {net_name} {
    sta::redirect_string_begin
    report_net -digits 4 $net_name
    set text [sta::redirect_string_end]
    # One figure, or the range over the loads' rise and fall capacitance
    if {![regexp {Total capacitance: ([\d.]+)(-([\d.]+))?} $text -> low range high]} {
        error "no total capacitance for net $net_name in: $text"
    }
    return [expr {$range eq "" ? $low : $high}]
}

proc repair_macro_pins {} {
    global macro_slew_target macro_load_target macro_pin_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ties 0
    set inputs 0
    set outputs 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[$iterm isInputSignal]} {
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver $other }
                }
                if {[get_property $pin slew_max] <= $macro_slew_target} continue
                if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    lassign [pin_location $iterm] x y
                    set name "macro_tie_[incr ::macro_ties]"
                    set tie [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
                    set tie_net [odb::dbNet_create $block ${name}_net]
                    [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
                    $iterm disconnect
                    $iterm connect $tie_net
                    $tie setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
                    $tie setPlacementStatus PLACED
                    incr ties
                } else {
                    insert_buffer -buffer_cell $macro_pin_buffer -load_pins $pin \
                        -buffer_name macro_slew_[incr ::macro_buffers] -location [pin_location $iterm]
                    incr inputs
                }
            } elseif {[$iterm isOutputSignal]} {
                if {[net_load [get_full_name [get_nets -of_objects $pin]]] <= $macro_load_target} continue
                set loads {}
                foreach other [$net getITerms] {
                    if {$other ne $iterm} {
                        lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
                    }
                }
                insert_buffer -buffer_cell $macro_pin_buffer -load_pins $loads \
                    -buffer_name macro_load_[incr ::macro_buffers] -location [pin_location $iterm]
                incr outputs
            }
        }
    }
    puts "SRAM pins: $ties tie cells of their own, $inputs input buffers, $outputs output buffers"
}
set macro_ties 0
set macro_buffers 0

source $::env(FLOW_DIR)/trunk_rule.tcl

# Registers still on trunk nets
# The clock stage moves registers off trunk nets onto a leaf net with room;
# where every leaf net nearby was full, a register stays on the trunk
# (six in the second closure pass), and a long trunk wire then breaks the
# clock pin slew limit. Each such register gets a leaf buffer of its own, of
# the tree's leaf size, beside it.
proc leaf_buffer_trunk_registers {} {
    global trunk_leaf_buffer
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set trunk 0
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match clkbuf_* [$inst getName]]} { set trunk 1 }
            if {[string match sg13g2_*df* $master]} { lappend registers $iterm }
        }
        if {!$trunk} continue
        foreach iterm $registers {
            set inst [$iterm getInst]
            insert_buffer -buffer_cell $trunk_leaf_buffer -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
                -buffer_name trunk_leaf_[incr ::trunk_leaves] -location [pin_location $iterm]
            [$iterm getNet] setSigType CLOCK
            incr count
        }
    }
    puts "registers on trunk nets given a leaf buffer: $count"
    assign_trunk_rule
}
set trunk_leaves 0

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

# Antenna pass on the round's own wires
# Diodes chosen on the old wires before the reroute left 42 nets over the
# ratio on the new ones in the first closure pass, so the round checks its
# new wires, adds diodes and jumpers for them and routes the changed nets in
# the same session, as the router still holds the design.
proc antenna_pass {name} {
    global reports
    set before [cell_states]
    repair_antennas -iterations 1 -ratio_margin 10
    legalize_changed $before
    puts "$name antenna pass: [llength [changed_cells $before]] cells new or moved"
    detailed_route -output_drc $reports/${name}_antenna_drc.rpt -droute_end_iter 64 -verbose 1
}

# Antenna passes on a routed round
# One antenna pass left 6 of 49 nets in the third closure pass, as each
# pass's own jumpers and diodes move wires: passes repeat, a bounded
# number of times, while nets remain.
proc routed_antenna_passes {name resume_hint} {
    global reports antenna_passes
    check_antennas -report_file $reports/${name}_routed_antennas.txt
    set routed_antennas [ant::antenna_violation_count]
    puts "$name routed: antenna nets $routed_antennas"
    for {set pass 1} {$routed_antennas > 0 && $pass <= $antenna_passes} {incr pass} {
        set pass_name [expr {$pass == 1 ? $name : "${name}_$pass"}]
        if {[catch {antenna_pass $pass_name} message]} {
            puts "$pass_name antenna pass stopped: $message"
            puts $resume_hint
            exit 1
        }
        check_antennas -report_file $reports/${pass_name}_antenna_check.txt
        set routed_antennas [ant::antenna_violation_count]
        puts "$pass_name antenna pass $pass: antenna nets $routed_antennas"
    }
    return $routed_antennas
}
