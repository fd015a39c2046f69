# Closure round, first part: clock tree fixes on the extracted database
# The final database of the repair round (9_final) is timed here with its
# own extraction, as make clock-tree times it. This part mends what the
# project's own checks found on it in the fourth closure pass
# (runs/2026-12-25-closure-pass4.rst), and closure.tcl then repairs setup
# and hold on global routes and routes the design again.
#  - Three leaf buffers of the macro clock advance were left without loads
#    (clkbuf_macro_1 to 3), so their nets had no wires: they go.
#  - The clk insertion delay was 2.760 ns against 2.7 on that pass, and the
#    trunk stage later adds to it. The buffers on the clock path of the
#    latest sink get the next drive strength where that brings the tail
#    earlier.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/eco_procs.tcl

# The sinks' target leaves room for the trunk stage, which routes every
# clock trunk again on Metal4 and Metal5 alone: on the tenth pass that made
# the latest sink 0.176 ns later, 0.129 ns of it in the top three stages of
# the register tree (runs/2026-12-26-trunk-antennas.rst), and a routing moves
# the tail by up to 0.06 ns more (runs/2026-12-25-closure-pass5.rst).
# 2.7 - 0.176 - 0.06 = 2.46 ns.
set insertion_target 2.46
set insertion_passes 12
set stronger_buffer {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

open_stage $build/9_final.odb 1
set block [ord::get_db_block]
apply_padding
read_stage_spef $build/9_final.spef
report_stage_timing closure_start
round_misses closure_start
remove_fillers
set before [cell_states]

# Clock buffers without loads
set removed {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    set loads 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        incr loads [llength [$net getBTerms]]
    }
    if {$loads == 0} { lappend removed [list $inst $net] }
}
foreach entry $removed {
    lassign $entry inst net
    puts "clock buffer without loads removed: [$inst getName]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
puts "clock buffers without loads: [llength $removed]"

# Clock sink pins of clk, and their slow-corner arrival, latest first
proc clk_sink_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match sg13g2_*df* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {$pin_name ne "CLK" && ![string match {[AB]_CLK} $pin_name]} continue
            if {[$iterm getNet] eq "NULL"} continue
            set pin [get_pins "[$inst getName]/$pin_name"]
            if {[lsearch -exact [get_property [get_property $pin clocks] full_name] clk] < 0} continue
            lappend pins $pin $iterm
        }
    }
    return $pins
}
set sink_pins [clk_sink_pins]

proc clk_sink_arrivals {} {
    set arrivals {}
    foreach {pin iterm} $::sink_pins {
        lappend arrivals [list [get_property $pin arrival_max_rise] $iterm]
    }
    return [lsort -real -decreasing -index 0 $arrivals]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The next drive strength of a clock buffer, or "" at the strongest
proc stronger {master} {
    global stronger_buffer
    set index [lsearch -exact $stronger_buffer $master]
    if {$index < 0 || $index + 1 >= [llength $stronger_buffer]} { return "" }
    return [lindex $stronger_buffer [expr {$index + 1}]]
}

# Buffers on the clock path of a sink, from the sink up to the clock's root,
# through the clock gates (which keep their cells)
proc path_buffers {iterm} {
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend buffers $driver
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $buffers
}

# Each pass tries every buffer on the latest sink's path at its next drive
# strength and keeps the one trial that brings the latest sink of the whole
# clock earliest, since a stronger buffer also loads its own driver (on the
# fifth pass leaf buffers at buf_16 made the tail 10 ps later). On the
# extraction a trial reads as a new extraction of the changed database
# does (2.601 ns both, for clkbuf_1_0_3_clk_regs at buf_16 on route-9).
# The earlier version tried only the three buffers nearest the sink; the
# upper tree's buf_8 cells that drive 0.17 to 0.22 pF set most of the tail
# (runs/2026-12-29-insertion.rst).
proc latest_arrival {} {
    return [lindex [clk_sink_arrivals] 0]
}

lassign [latest_arrival] latest latest_iterm
puts [format "insertion: latest clk sink %.3f ns at %s/%s" $latest \
    [[$latest_iterm getInst] getName] [[$latest_iterm getMTerm] getName]]
for {set pass 1} {$pass <= $insertion_passes && $latest > $insertion_target} {incr pass} {
    set best ""
    set best_latest [expr {$latest - 0.001}]
    foreach inst [path_buffers $latest_iterm] {
        set old [[$inst getMaster] getName]
        set new [stronger $old]
        if {$new eq ""} continue
        replace_cell [$inst getName] $new
        lassign [latest_arrival] trial
        replace_cell [$inst getName] $old
        puts [format "insertion pass %d: %s %s -> %s tried, latest %.3f ns" $pass [$inst getName] $old $new $trial]
        if {$trial < $best_latest} {
            set best [list $inst $old $new]
            set best_latest $trial
        }
    }
    if {$best eq ""} {
        puts "insertion pass $pass: no stronger buffer above [[$latest_iterm getInst] getName] brings the tail earlier"
        break
    }
    lassign $best inst old new
    replace_cell [$inst getName] $new
    lassign [latest_arrival] trial latest_iterm
    puts [format "insertion pass %d: %s %s -> %s kept, latest %.3f to %.3f ns" $pass [$inst getName] $old $new $latest $trial]
    set latest $trial
}
set arrivals [clk_sink_arrivals]
puts [format "clk insertion after the passes: latest %.3f ns, earliest %.3f ns" [lindex $arrivals 0 0] [lindex $arrivals end 0]]

legalize_changed $before
puts "closure prepare: [llength [changed_cells $before]] cells new, resized or moved"
report_stage_timing closure_prepared
write_stage 10_prepared
