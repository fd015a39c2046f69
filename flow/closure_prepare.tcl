# Closure round, first part: clock tree fixes on the extracted database
# The final database of the repair round (9_final) is timed here with its
# own extraction, as make clock-tree times it. This part mends what the
# project's own checks found on it in the fourth closure pass
# (runs/2026-12-25-closure-pass4.rst), and closure.tcl then repairs setup
# and hold on global routes and routes the design again.
#  - Three leaf buffers of the macro clock advance were left without loads
#    (clkbuf_macro_1 to 3), so their nets had no wires: they go.
#  - The clk insertion delay was 2.760 ns against 2.7. Only 12 registers
#    were over 2.7 ns and 41 over 2.62 ns, all below the six leaf buffers
#    of one parent buffer that drives 0.21 pF with 0.14 ns of transition.
#    The buffers above the latest sinks get the next drive strength where
#    that brings the tail earlier.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/eco_procs.tcl

# The sinks' target leaves room for the new wires of the full reroute in
# closure.tcl: the tail moved by up to 60 ps between one routing and the next
# in the earlier passes (cts estimate 2.718 ns, routed 2.760 ns).
set insertion_target 2.64
set insertion_passes 6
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

# Clock sinks of clk with their slow-corner arrival, latest first
proc clk_sink_arrivals {} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match sg13g2_*df* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {$pin_name ne "CLK" && ![string match {[AB]_CLK} $pin_name]} continue
            if {[$iterm getNet] eq "NULL"} continue
            set pin [get_pins "[$inst getName]/$pin_name"]
            if {[lsearch -exact [get_property [get_property $pin clocks] full_name] clk] < 0} continue
            lappend arrivals [list [get_property $pin arrival_max_rise] $iterm]
        }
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

# Each pass takes the latest sink and tries the buffers above it, nearest
# first up to three levels, each at the next drive strength. A trial is kept
# only if the latest sink of the whole clock comes earlier, since a stronger
# buffer also loads its own driver: on this database the late leaf buffers
# made the tail later once their parent was at buf_16 (2.694 to 2.704 ns).
proc latest_arrival {} {
    return [lindex [clk_sink_arrivals] 0]
}

set insertion_levels 3
lassign [latest_arrival] latest latest_iterm
puts [format "insertion: latest clk sink %.3f ns at %s/%s" $latest \
    [[$latest_iterm getInst] getName] [[$latest_iterm getMTerm] getName]]
for {set pass 1} {$pass <= $insertion_passes && $latest > $insertion_target} {incr pass} {
    set buffers {}
    set net [$latest_iterm getNet]
    for {set level 0} {$level < $insertion_levels} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} break
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    set kept 0
    foreach inst $buffers {
        set old [[$inst getMaster] getName]
        set new [stronger $old]
        if {$new eq ""} continue
        replace_cell [$inst getName] $new
        lassign [latest_arrival] trial trial_iterm
        if {$trial < $latest - 0.001} {
            puts [format "insertion pass %d: %s %s -> %s, latest %.3f to %.3f ns" $pass [$inst getName] $old $new $latest $trial]
            set latest $trial
            set latest_iterm $trial_iterm
            set kept 1
            break
        }
        puts [format "insertion pass %d: %s %s -> %s tried, latest %.3f ns, undone" $pass [$inst getName] $old $new $trial]
        replace_cell [$inst getName] $old
    }
    if {!$kept} {
        puts "insertion pass $pass: no stronger buffer above [[$latest_iterm getInst] getName] brings the tail earlier"
        break
    }
}
set arrivals [clk_sink_arrivals]
puts [format "clk insertion after the passes: latest %.3f ns, earliest %.3f ns" [lindex $arrivals 0 0] [lindex $arrivals end 0]]

legalize_changed $before
puts "closure prepare: [llength [changed_cells $before]] cells new, resized or moved"
report_stage_timing closure_prepared
write_stage 10_prepared
