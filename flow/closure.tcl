# Closure round, second part: repair on the extraction, port hold margin
# and new global routes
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

# Long-wire buffers
# In the fifth pass the paths that still missed after sizing ran through
# logic gates without a larger size that drive wires of 100 to 570 um across
# the label table: on the worst path a nand3_1 took 0.837 ns on 0.056 pF, and
# on the fourth pass's extraction 77 gates on paths under 0.1 ns of slack took
# 0.25 to 1.34 ns to drive their nets (runs/2026-12-25-closure-pass6.rst).
# A buffer beside the gate costs about the gate's delay into it plus its own,
# 0.25 to 0.35 ns, so only stages slower than long_wire_delay gain.
# Sizing cannot mend them, and the resizer's own buffering on this database
# builds its buffers for wires that new nets do not have (eco.tcl). Each such
# gate therefore gets one buffer beside it that drives the whole net, chosen
# from the extraction after the sizing: a logic gate (no buffer, inverter,
# flop or clock gate) on a path under long_wire_slack, whose stage takes more
# than long_wire_delay and whose farthest load lies long_wire_length or more
# away. The slack bound covers the loss of a full reroute against the sizing
# estimate (0.115 ns in the fifth pass, 0.282 ns in the fourth).
set long_wire_slack 0.30
set long_wire_delay 0.40
set long_wire_length 40.0
set long_wire_buffer sg13g2_buf_4
set long_wire_strong_buffer sg13g2_buf_8
set long_wire_strong_length 250.0

# Drivers of long wires on near-critical paths, from the present parasitics:
# a dict from the driver's pin name to {master stage_delay farthest_load_um}
proc long_wire_drivers {slack_bound min_delay min_length} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $slack_bound -sort_by_slack] {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set iterm [$block findITerm [get_full_name $pin]]
            if {$previous ne "" && $iterm ne "NULL" && [$iterm isOutputSignal] && $arrival - $previous > $min_delay} {
                set master [[[$iterm getInst] getMaster] getName]
                set net [$iterm getNet]
                if {![regexp {_(buf|inv|dly)|sdf|dfr|dll|lgcp} $master] && [llength [$net getBTerms]] == 0 && [$net getSigType] eq "SIGNAL"} {
                    lassign [$iterm getAvgXY] ok dx dy
                    set far 0.0
                    foreach other [$net getITerms] {
                        if {$other eq $iterm} continue
                        lassign [$other getAvgXY] ok lx ly
                        set far [expr {max($far, (abs($lx - $dx) + abs($ly - $dy)) / double($dbu))}]
                    }
                    set name [get_full_name $pin]
                    if {$far >= $min_length && ![dict exists $found $name]} {
                        dict set found $name [list $master [format %.3f [expr {$arrival - $previous}]] [format %.1f $far]]
                    }
                }
            }
            set previous $arrival
        }
    }
    return $found
}

# One buffer after each driver, placed on the driver's output pin for the
# legalizer to move to the nearest free sites
proc insert_long_wire_buffers {drivers} {
    global long_wire_buffer long_wire_strong_buffer long_wire_strong_length
    set block [ord::get_db_block]
    set before [llength [$block getInsts]]
    dict for {name info} $drivers {
        lassign $info master delay far
        set iterm [$block findITerm $name]
        lassign [$iterm getAvgXY] ok x y
        set cell [expr {$far >= $long_wire_strong_length ? $long_wire_strong_buffer : $long_wire_buffer}]
        insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -buffer_name longwire -net_name longwire
        # The driver's net now holds the driver and the new buffer alone.
        set inst "NULL"
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] ne [$iterm getInst]} { set inst [$other getInst] }
        }
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell || [llength [[$iterm getNet] getITerms]] != 2} {
            error "long-wire buffer after $name not found"
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts "long wire: $name $master stage $delay ns, farthest load $far um, $cell [$inst getName]"
    }
    return [expr {[llength [$block getInsts]] - $before}]
}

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
assign_trunk_rule
global_route -start_incremental
repair_timing -setup -setup_margin $closure_setup_margin -sequence $closure_setup_moves -skip_last_gasp -skip_buffer_removal
report_stage_timing closure_sized
set drivers [long_wire_drivers $long_wire_slack $long_wire_delay $long_wire_length]
set added [insert_long_wire_buffers $drivers]
if {$added != [dict size $drivers]} { error "long-wire buffers: $added cells added for [dict size $drivers] drivers" }
puts "long-wire buffers: $added"
repair_timing -hold -hold_margin $hold_slack_margin -skip_buffer_removal
legalize_changed $before
global_route -end_incremental
# The timing of the buffered nets is not known until the reroute; this
# report counts their old wires as well.
report_stage_timing closure_repaired

# Diodes for the old wires, legalized once more
repair_antennas -iterations 3 -ratio_margin 30
global_route -start_incremental
legalize_changed $before
global_route -end_incremental

puts "closure: [llength [changed_cells $before]] cells new, resized or moved"
global_connect
check_placement -verbose

# The trunk stage takes every wire away and routes the design again, so the
# round ends on its global routes. The final figures are timed on the
# functional constraints' own budgets.
set_input_delay {*}$core_outside -min 0.0 $hold_inputs
set_output_delay {*}$core_outside -min 0.0 $hold_outputs
estimate_parasitics -global_routing
report_stage_timing closure

write_stage 10_final
write_def $build/10_final.def
write_verilog $build/10_final.v
