# Placement at the slow corner with scan chains, padding and timing repair
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/rebuffer.tcl

open_stage $build/4_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]

# Padding masters
set padded [apply_padding]
set handle [open $reports/padding_masters.txt w]
puts $handle [join $padded \n]
close $handle

# Target density
# The free area is the core less the macros and their keep-outs, and the
# padded cell area over it sets the density the placer aims at.
proc placement_density {} {
    global block square padding_sites site_width place_density_margin padded
    set core [$block getCoreArea]
    set free [expr {[$core dx] * double([$core dy]) / $square}]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set free [expr {$free - [$box getDX] * double([$box getDY]) / $square}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set width [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}]
        if {[$master getName] in $padded} { set width [expr {$width + 2 * $padding_sites * $site_width}] }
        set cells [expr {$cells + $width * [$master getHeight] / double([$block getDbUnitsPerMicron])}]
    }
    return [list [expr {$cells / $free}] $free]
}
lassign [placement_density] free_utilization free_area
set density [expr {min(0.95, $free_utilization + $place_density_margin)}]
puts [format "free area %.0f um2, padded utilization %.3f, density %.3f" $free_area $free_utilization $density]

# Placement without pins, then pins and chains
global_placement -skip_io -density $density
source $build/2_floorplan_pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
source $::env(FLOW_DIR)/scan_stitch.tcl

# Port buffers
# Sign-off asks for a buffer or pad at each port that switches. Each such
# port gets a sg13g2_buf_4 of its own, between the pin and the register or
# gate behind it, so a chip-level driver or load meets one known cell.
# buffer_ports leaves the clock ports out; their root buffers sit at the
# pins after the clock stage. It follows the scan stitch, which connects
# scan_in and scan_out.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Global placement
# Timing-driven placement is left off: with every scan flop on one scan_en
# net its virtual repair buffers the enable tree on each pass.
global_placement -density $density -routability_driven

# Electrical repair
estimate_parasitics -placement
repair_design

# Reset distribution
# repair_timing leaves recovery checks alone, so the buffers that
# repair_design hung on the two reset nets stay weak. Every buffer between a
# reset synchronizer and the RESET_B pins is sized up here instead.
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set pending {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "RESET_B" && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}
set visited [dict create]
set resized 0
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        if {[[$driver getMaster] getName] ne "sg13g2_buf_8"} {
            $driver swapMaster $strong
            incr resized
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
        }
    }
}
puts "reset tree buffers sized up: $resized"
detailed_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_slack_margin
detailed_placement

remove_rebuffer_chains $setup_slack_margin
optimize_mirroring
check_placement -verbose

# Supplies of the placed cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
estimate_parasitics -placement
report_stage_timing place
set handle [open $reports/place_summary.txt w]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $square}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $square}]
puts $handle [format "instances %d" [llength [$block getInsts]]]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "utilization %.4f" [expr {$cell_area / ($core_area - $macro_area)}]]
lassign [stage_slack] wns tns hold
puts $handle [format "wns %.3f" $wns]
puts $handle [format "tns %.3f" $tns]
close $handle
report_design_area
puts [exec cat $reports/place_summary.txt]

write_stage 5_place
write_def $build/5_place.def
