# Common OpenROAD session setup for the kdet stages
source $::env(FLOW_DIR)/settings.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
set design_top $::env(DESIGN_TOP)
file mkdir $reports
set_thread_count $::env(THREADS)

proc sram_masters_in_netlist {netlist} {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    set masters {}
    foreach {match name} [regexp -all -inline {\m(RM_IHPSG13_\w+)\M} $text] {
        if {$name ni $masters} { lappend masters $name }
    }
    return [lsort $masters]
}

proc sram_masters_in_block {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ni $masters} { lappend masters [$master getName] }
    }
    return [lsort $masters]
}

proc read_kit_lefs {masters} {
    global tech_lef cell_lef sram_dir
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $masters { read_lef $sram_dir/lef/$master.lef }
}

# Slow corner for setup, fast and typical corners for hold
proc read_kit_libs {masters} {
    global cell_lib sram_dir sram_corner corners
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_lib($corner)
        foreach master $masters {
            read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
        }
    }
}

proc read_flow_sdc {} {
    read_sdc $::env(FLOW_SDC)
}

# Wire estimates by corner
# The platform's layer values, with the capacitance scaled as sign-off scales
# its extraction. Via resistance is the technology LEF's. The platform's file
# gives 2 ohm a cut, and set_layer_rc writes that into the database, which
# then reaches the extraction too.
proc set_kit_rc {} {
    global corners rc_scale
    set layers {
        Metal1 8.54576E-03 1e-10
        Metal2 2.53519E-03 1.69121E-04
        Metal3 1.54329E-03 1.82832E-04
        Metal4 6.31424E-04 1.66454E-04
        Metal5 6.84051E-04 8.57431E-05
    }
    set vias {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}
    foreach corner $corners {
        set scale $rc_scale($corner)
        foreach {layer resistance capacitance} $layers {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        foreach {via resistance} $vias {
            set_layer_rc -corner $corner -via $via -resistance $resistance
        }
        set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
        set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
    }
}

# Clock wires at one layer's values, for every corner
proc set_clock_wire_layer {layer} {
    foreach corner $::corners {
        set_wire_rc -corner $corner -clock -layer $layer
    }
}

# Cut resistance of the technology LEF, for extraction
proc set_lef_cut_resistance {} {
    global tech_lef
    set handle [open $tech_lef]
    set tech [[ord::get_db] getTech]
    set layer ""
    set cut 0
    set count 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            incr count
            set cut 0
        } elseif {[regexp {^\s*END\s+(\w+)\s*$} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    close $handle
    if {$count == 0} { error "no cut resistance in $tech_lef" }
    return $count
}

# Extracted parasitics, one copy for each corner with its capacitance scale
proc read_stage_spef {spef} {
    global corners rc_scale
    if {[catch {exec grep -m1 -n {^\*C_UNIT} $spef} unit] || ![regexp {^(\d+):\*C_UNIT 1 PF$} $unit -> line]} {
        error "no capacitance unit of 1 PF in $spef"
    }
    foreach corner $corners {
        set scaled [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] kdet_[pid]_$corner.spef]
        exec sed -e "${line}s/.*/*C_UNIT $rc_scale($corner) PF/" $spef > $scaled
        read_spef -corner $corner $scaled
        file delete $scaled
    }
}

# Stage database with libraries, constraints and parasitic estimates
proc open_stage {odb {clock_tree_built 0}} {
    set ::clock_tree_built $clock_tree_built
    read_db $odb
    read_kit_libs [sram_masters_in_block]
    read_flow_sdc
    set_kit_rc
}

# Padding masters from the Liberty file
# Flops, clock gates and cells with five or more signal pins. Supply pins
# are pg_pin groups in the Liberty file, so counting pin groups leaves them out.
proc padding_masters {liberty} {
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    set masters {}
    set starts [regexp -all -indices -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text]
    set count [expr {[llength $starts] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $starts [expr {2 * $index}]] from
        lassign [lindex $starts [expr {2 * $index + 1}]] name_from name_to
        set name [string range $text $name_from $name_to]
        if {$index + 1 < $count} {
            set to [expr {[lindex $starts [expr {2 * $index + 2}] 0] - 1}]
        } else {
            set to [string length $text]
        }
        set body [string range $text $from $to]
        set pins [llength [regexp -all -inline -line {^\s*pin\s*\(} $body]]
        set flop [regexp -line {^\s*ff\s*\(} $body]
        set gate [regexp {clock_gating_integrated_cell} $body]
        if {$flop || $gate || $pins >= $::padding_min_signal_pins} { lappend masters $name }
    }
    return $masters
}

proc apply_padding {} {
    global cell_lib padding_sites
    set names [padding_masters $cell_lib(slow)]
    set masters {}
    foreach name $names {
        set master [[ord::get_db] findMaster $name]
        if {$master ne "NULL"} { lappend masters $name }
    }
    set_placement_padding -masters $masters -left $padding_sites -right $padding_sites
    return $masters
}

proc write_stage {name} {
    global build
    write_db $build/$name.odb
}

# Worst setup slack, total negative setup slack and worst hold slack, in ns
proc stage_slack {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

proc report_stage_timing {stage} {
    global reports
    set path $reports/${stage}_timing.txt
    report_checks -path_delay max -group_path_count 20 -format summary > $path
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $path
    set handle [open $path a]
    lassign [stage_slack] wns tns hold
    puts $handle [format "\nwns %.3f\ntns %.3f\nhold_wns %.3f" $wns $tns $hold]
    close $handle
    puts [format "%s wns %.3f tns %.3f hold_wns %.3f" $stage $wns $tns $hold]
}

proc save_picture {path} {
    if {[catch {
        gui::save_image $path
    } message]} {
        puts "picture not written: $message"
    }
}
