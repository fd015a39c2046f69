# Floorplan: outline from the netlist's cell area, macro rows, tracks and pins
source $::env(FLOW_DIR)/setup.tcl

set netlist $build/1_synth.v
set masters [sram_masters_in_netlist $netlist]
read_kit_lefs $masters
read_kit_libs $masters
read_verilog $netlist
link_design $design_top
read_flow_sdc
set block [ord::get_db_block]

# Ties and ABC buffers
repair_tie_fanout -separation 0 [lindex [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]] 0]
remove_buffers

# Shared ties
# repair_tie_fanout gives every load its own tie: each flop without a reset
# and each macro BIST or mask pin. Loads share a tie again, up to the Liberty
# fanout limit of eight, grouped by name so that a tie serves one register
# or one macro.
proc share_ties {} {
    set block [ord::get_db_block]
    set groups {}
    foreach inst [$block getInsts] {
        set kind [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $kind]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        if {$output eq ""} continue
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                dict lappend groups $kind [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm $inst $net]
            }
        }
    }
    set removed 0
    dict for {kind members} $groups {
        set members [lsort -dictionary -index 0 $members]
        for {set first 0} {$first < [llength $members]} {incr first $::tie_fanout} {
            set keeper [lindex $members $first 3]
            foreach member [lrange $members [expr {$first + 1}] [expr {$first + $::tie_fanout - 1}]] {
                lassign $member name iterm tie net
                $iterm disconnect
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                $iterm connect $keeper
                incr removed
            }
        }
    }
    puts "shared ties: $removed removed"
}
share_ties

# Cell and macro area
# Flops are counted at the area of their scan twin, because the scan stage
# swaps them before placement and the utilization is that of the placed netlist.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set twin [$db findMaster [regsub {^sg13g2_(df)} [$master getName] {sg13g2_s\1}]]
    if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
        set area [expr {[$twin getWidth] * [$twin getHeight] / $square}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Outline
# The core is the one fixed at RTL freeze. The outline the netlist asks for
# today is reported beside it.
set sized_core_area [expr {$macro_area + $cell_area / $target_utilization}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_x1 $core_margin_x
set core_y1 $core_margin_y
set core_x2 [expr {$core_margin_x + $core_width}]
set core_y2 [expr {$core_margin_y + $core_height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$core_x1 $core_y1 $core_x2 $core_y2" -site $site

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro rows
# Listed north to south. R0 faces the pin edge south, MX north, so each row
# faces the street of the logic that reads it: the line memories street A,
# the moment memories street B.
set rows {
    {R0 {*rgb_line0* *rgb_line1*}}
    {MX {*trc_line* *prev_line* *equiv*}}
    {R0 {*moment2*}}
    {MX {*moment0* *moment1*}}
}

proc find_macro {pattern} {
    set found {}
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Active pins are those whose net reaches a cell other than a tie.
proc active_pins {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                incr count
                break
            }
        }
    }
    return $count
}

set row_insts {}
set row_halos {}
set row_heights {}
set row_lengths {}
set placed {}
foreach row $rows {
    lassign $row orientation patterns
    set insts {}
    set height 0.0
    set length [expr {-2 * $side_halo}]
    set row_halo $pin_halo_minimum
    foreach pattern $patterns {
        set inst [find_macro $pattern]
        lappend insts $inst
        lappend placed $inst
        set macro_halo [expr {ceil([active_pins $inst] * $track_pitch_y / 4)}]
        set row_halo [expr {max($row_halo, $macro_halo)}]
        set master [$inst getMaster]
        set height [expr {max($height, [$master getHeight] / double($dbu))}]
        set length [expr {$length + [$master getWidth] / double($dbu) + 2 * $side_halo}]
    }
    if {$length > $core_width} {
        error "macro row [join $patterns] needs $length um, the core is $core_width um wide"
    }
    lappend row_insts $insts
    lappend row_halos $row_halo
    lappend row_heights $height
    lappend row_lengths $length
}
foreach inst $macros {
    if {$inst ni $placed} { error "macro [$inst getName] has no place in the rows" }
}

# Street sizes
# Street A lies between rows 1 and 2, street B between rows 3 and 4. Each
# gets the height that gives both the same density, counting the open east
# ends of its two rows. A unit's cells are found by its instance name.
set street_units(A) {input registration fusion labeler label_table}
set street_units(B) {moments classifier report mul_lane}
set street_cells(A) 0.0
set street_cells(B) 0.0
set street_cells(free) 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set unit [lindex [split [$inst getName] .] 0]
    set street free
    foreach name {A B} {
        foreach word $street_units($name) {
            if {[regexp "(^|_)${word}(\[0-9\]*|_\[0-9\]+)?$" $unit]} { set street $name }
        }
    }
    set street_cells($street) [expr {$street_cells($street) + [$master getWidth] * [$master getHeight] / $square}]
}
set street_cells(A) [expr {$street_cells(A) + $street_cells(free) / 2}]
set street_cells(B) [expr {$street_cells(B) + $street_cells(free) / 2}]

set back_to_back [expr {2 * $side_halo}]
set street_total [expr {$core_height - [tcl::mathop::+ {*}$row_heights] - $back_to_back}]
set east_area {}
foreach height $row_heights length $row_lengths {
    lappend east_area [expr {max(0.0, $core_width - $length - $side_halo) * $height}]
}
set east(A) [expr {[lindex $east_area 0] + [lindex $east_area 1]}]
set east(B) [expr {[lindex $east_area 2] + [lindex $east_area 3]}]
set halo(A) [expr {[lindex $row_halos 0] + [lindex $row_halos 1]}]
set halo(B) [expr {[lindex $row_halos 2] + [lindex $row_halos 3]}]
set placeable [expr {$core_width * ($street_total - $halo(A) - $halo(B)) + $east(A) + $east(B)}]
set share [expr {$street_cells(A) / ($street_cells(A) + $street_cells(B))}]
set street_a [expr {($share * $placeable - $east(A)) / $core_width + $halo(A)}]
set street_a [expr {round($street_a / $row_height) * $row_height}]
set street_a [expr {min(max($street_a, $halo(A) + 10 * $row_height), $street_total - $halo(B) - 10 * $row_height)}]
set street_b [expr {$street_total - $street_a}]
if {$street_b < $halo(B) + 10 * $row_height} {
    error "streets of $street_a and $street_b um leave no room between the macro rows"
}

# Row heights are snapped down to the Metal5 strap period, so every macro's
# own grid starts at the same strap phase.
proc snap {value step base} {
    return [expr {$base + floor(($value - $base) / $step + 1e-9) * $step}]
}
set strap_step [expr {$reserved_period * $track_pitch_y}]
set row_y {}
lappend row_y [snap [expr {$core_y2 - [lindex $row_heights 0]}] $strap_step $core_y1]
lappend row_y [snap [expr {[lindex $row_y 0] - $street_a - [lindex $row_heights 1]}] $strap_step $core_y1]
lappend row_y [snap [expr {[lindex $row_y 1] - $back_to_back - [lindex $row_heights 2]}] $strap_step $core_y1]
lappend row_y $core_y1

set halo_report {}
foreach insts $row_insts row $rows y $row_y pin_halo $row_halos {
    set orientation [lindex $row 0]
    set x $core_x1
    foreach inst $insts {
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        $inst setOrient $orientation
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM

        # Keep-out, deep on the pin edge
        set south [expr {$orientation eq "R0" ? $pin_halo : $side_halo}]
        set north [expr {$orientation eq "MX" ? $pin_halo : $side_halo}]
        set x1 [expr {max($core_x1, $x - $side_halo)}]
        set y1 [expr {max($core_y1, $y - $south)}]
        set x2 [expr {min($core_x2, $x + $width + $side_halo)}]
        set y2 [expr {min($core_y2, $y + $height + $north)}]
        odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        lappend halo_report [format "%-40s %-32s %s %9.2f %9.2f  halo S %5.1f N %5.1f W/E %5.1f" \
            [$inst getName] [$master getName] $orientation $x $y $south $north $side_halo]
        set x [expr {ceil(($x + $width + 2 * $side_halo) / $site_width) * $site_width}]
    }
}
# Row pieces shorter than two Metal4 stripe pitches would hold rails that no
# stripe crosses, so they are dropped.
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo -row_min_width $minimum_row_piece

# Pins by edge
# West pins face street A, where the input unit sits. The east pins split by
# stream, the defect map beside street A and the reports beside street B.
# North and south pins go to the widest opening of the outer macro rows,
# the open east end or a gap between two macros.
set street_a_low [expr {[lindex $row_y 1] + [lindex $row_heights 1] + [lindex $row_halos 1]}]
set street_a_high [expr {[lindex $row_y 0] - [lindex $row_halos 0]}]
set street_b_low [expr {[lindex $row_y 3] + [lindex $row_heights 3] + [lindex $row_halos 3]}]
set street_b_high [expr {[lindex $row_y 2] - [lindex $row_halos 2]}]

proc widest_opening {insts} {
    global core_x1 core_x2
    set edges {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend edges [list [expr {[$box xMin] / $::dbu}] [expr {[$box xMax] / $::dbu}]]
    }
    set edges [lsort -real -index 0 $edges]
    set best [list $core_x1 $core_x1]
    set x $core_x1
    foreach edge [concat $edges [list [list $core_x2 $core_x2]]] {
        lassign $edge low high
        if {$low - $x > [lindex $best 1] - [lindex $best 0]} { set best [list $x $low] }
        set x [expr {max($x, $high)}]
    }
    return $best
}
lassign [widest_opening [lindex $row_insts 0]] north_low north_high
lassign [widest_opening [lindex $row_insts 3]] south_low south_high

set pin_file [open $build/2_floorplan_pins.tcl w]
puts $pin_file [format {set_io_pin_constraint -pin_names [get_ports {clk rst_n sen_*}] -region left:%.2f-%.2f} $street_a_low $street_a_high]
puts $pin_file [format {set_io_pin_constraint -pin_names [get_ports {map_*}] -region right:%.2f-%.2f} $street_a_low $street_a_high]
puts $pin_file [format {set_io_pin_constraint -pin_names [get_ports {rpt_*}] -region right:%.2f-%.2f} $street_b_low $street_b_high]
puts $pin_file [format {set_io_pin_constraint -pin_names [get_ports {reg_clk reg_rst_n cfg_*}] -region top:%.2f-%.2f} $north_low $north_high]
puts $pin_file [format {set_io_pin_constraint -pin_names [get_ports {test_mode scan_*}] -region bottom:%.2f-%.2f} $south_low $south_high]
close $pin_file
source $build/2_floorplan_pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Summary
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
set handle [open $reports/floorplan.txt w]
puts $handle [format "cell_area_mm2 %.4f" [expr {$cell_area / 1e6}]]
puts $handle [format "macro_area_mm2 %.4f" [expr {$macro_area / 1e6}]]
puts $handle [format "core_area_mm2 %.4f" [expr {$core_width * $core_height / 1e6}]]
puts $handle [format "core_um %.2f x %.2f" $core_width $core_height]
puts $handle [format "die_um %.2f x %.2f" $die_width $die_height]
puts $handle [format "die_area_um2 %.0f" [expr {$die_width * $die_height}]]
puts $handle [format "die_aspect %.4f" [expr {$die_width / $die_height}]]
puts $handle [format "sized_core_area_mm2 %.4f" [expr {$sized_core_area / 1e6}]]
puts $handle [format "utilization %.4f" $utilization]
puts $handle [format "street_a_um %.2f street_b_um %.2f" $street_a $street_b]
puts $handle [format "street_cells_mm2 A %.4f B %.4f unassigned %.4f" \
    [expr {($street_cells(A) - $street_cells(free) / 2) / 1e6}] [expr {($street_cells(B) - $street_cells(free) / 2) / 1e6}] \
    [expr {$street_cells(free) / 1e6}]]
puts $handle [join $halo_report \n]
close $handle
puts [exec cat $reports/floorplan.txt]

write_stage 2_floorplan
