# Acceptance counts of the routed kdet database: clock trunk layers, padding, reserved Metal5 tracks, trunk rule and spacing
foreach {name value} {FLOW_DIR flow BUILD_DIR build/kdet DESIGN_TOP kdet THREADS 4} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/views/wire_shapes.tcl
set odb_path [expr {[info exists ::env(ACCEPT_ODB)] ? $::env(ACCEPT_ODB) : "$build/12_final.odb"}]
set shown 10

set missing {}
proc missing {message} {
    lappend ::missing $message
    puts "MISSING: $message"
}

if {![file exists $odb_path]} {
    puts "MISSING: database $odb_path"
    puts "acceptance: FAIL"
    exit 1
}
read_db $odb_path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "acceptance of $odb_path"

# Liberty views
# Each cell gets its kind (flop, latch, gate, macro or other) and the pins
# whose Liberty group says clock : true.
proc liberty_cells {path kind_default} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set cells [dict create]
    set starts [regexp -all -indices -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text]
    set count [expr {[llength $starts] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set from [lindex $starts [expr {2 * $index}] 0]
        lassign [lindex $starts [expr {2 * $index + 1}]] name_from name_to
        set name [string range $text $name_from $name_to]
        set to [expr {$index + 1 < $count ? [lindex $starts [expr {2 * $index + 2}] 0] - 1 : [string length $text]}]
        set body [string range $text $from $to]
        set kind $kind_default
        if {[regexp -line {^\s*ff\s*\(} $body]} {
            set kind flop
        } elseif {[regexp -line {^\s*latch\s*\(} $body]} {
            set kind latch
        } elseif {[regexp {clock_gating_integrated_cell} $body]} {
            set kind gate
        }
        set pins [regexp -all -indices -inline {pin\s*\(\s*"?([\w\[\]]+)"?\s*\)} $body]
        set clock_pins {}
        for {set pin 0} {$pin < [llength $pins] / 2} {incr pin} {
            set pin_from [lindex $pins [expr {2 * $pin}] 0]
            lassign [lindex $pins [expr {2 * $pin + 1}]] pin_name_from pin_name_to
            set pin_to [expr {$pin + 1 < [llength $pins] / 2 ? [lindex $pins [expr {2 * $pin + 2}] 0] : [string length $body]}]
            if {[regexp {clock\s*:\s*"?true} [string range $body $pin_from $pin_to]]} {
                lappend clock_pins [string range $body $pin_name_from $pin_name_to]
            }
        }
        dict set cells $name [list $kind $clock_pins]
    }
    return $cells
}

set cells [dict create]
foreach path [list $cell_lib(slow)] {
    if {![file exists $path]} { missing "Liberty file $path"; continue }
    set cells [dict merge $cells [liberty_cells $path other]]
}
foreach master [sram_masters_in_block] {
    set path $sram_dir/lib/${master}_$sram_corner(slow).lib
    if {![file exists $path]} { missing "Liberty file $path"; continue }
    set cells [dict merge $cells [liberty_cells $path macro]]
}

proc cell_kind {master} {
    if {![dict exists $::cells [$master getName]]} { return other }
    return [lindex [dict get $::cells [$master getName]] 0]
}
proc is_clock_pin {master pin} {
    if {![dict exists $::cells [$master getName]]} { return 0 }
    return [expr {$pin in [lindex [dict get $::cells [$master getName]] 1]}]
}

# Clock sinks are the clock pins of flops, latches and macros. A clock gate
# is part of the tree, not a sink.
proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[cell_kind $master] in {flop latch macro} && [is_clock_pin $master [[$iterm getMTerm] getName]]}]
}

proc signal_terms {master direction} {
    set terms {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} { lappend terms [$mterm getName] }
    }
    return $terms
}

# Layers of the rules
set trunk_layers {Metal4 Metal5}
set pin_stub_allowance 1.0
foreach name [list {*}$trunk_layers $reserved_layer] {
    if {[$tech findLayer $name] eq "NULL"} { missing "layer $name" }
}
if {[llength $missing]} {
    puts "acceptance: FAIL"
    exit 1
}
set clock_low [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set clock_high [[$tech findLayer [lindex $trunk_layers 1]] getRoutingLevel]
set reserved_layer_object [$tech findLayer $reserved_layer]

# 1. Clock trunk segments
# A clock net is one reached from a clock port through buffers, inverters
# and clock gates, or one the database marks as CLOCK. A trunk net is a
# clock net that drives no flop, latch or macro clock pin, so every net from
# the port down to the last buffer level is a trunk and the nets into the
# sinks are the leaves. A trunk's segments must lie on Metal4 and Metal5.
# Vias down to a pin and the router's minimum-area patches at a via landing
# are needed to reach the pins and are not segments.
set clock_ports {clk reg_clk}
set pending {}
foreach name $clock_ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { missing "clock port $name"; continue }
    lappend pending [$bterm getNet]
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} { lappend pending $net }
}
set clock_nets [dict create]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $clock_nets [$net getName]]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        if {[is_sink $iterm]} { set leaf 1; continue }
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        set gate_clock [expr {[cell_kind $master] eq "gate" && [is_clock_pin $master $pin]}]
        if {!$gate_clock && [llength [signal_terms $master INPUT]] != 1} continue
        foreach output [signal_terms $master OUTPUT] {
            set next [[[$iterm getInst] findITerm $output] getNet]
            if {$next ne "NULL"} { lappend pending $next }
        }
    }
    dict set clock_nets [$net getName] [list $net $leaf]
}

# Pin access: a segment below Metal4 that lies within a pin of the net,
# grown by the stub allowance, is part of the via stack up from that pin.
set stub_allowance [expr {round($pin_stub_allowance * $dbu)}]
proc access_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $::stub_allowance}] [expr {[$box yMin] - $::stub_allowance}] \
            [expr {[$box xMax] + $::stub_allowance}] [expr {[$box yMax] + $::stub_allowance}]]
    }
    return $boxes
}
proc in_access {boxes x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 >= $bx1 && $y1 >= $by1 && $x2 <= $bx2 && $y2 <= $by2} { return 1 }
    }
    return 0
}

set trunk_count 0
set leaf_count 0
set unrouted {}
set trunk_offenders {}
set trunk_patches 0
set trunk_access 0
dict for {name entry} $clock_nets {
    lassign $entry net leaf
    if {$leaf} { incr leaf_count; continue }
    incr trunk_count
    set wire [$net getWire]
    if {$wire eq "NULL"} { lappend unrouted $name; continue }
    set boxes [access_boxes $net]
    foreach shape [wire_shapes $wire] {
        lassign $shape kind layer x1 y1 x2 y2
        set level [$layer getRoutingLevel]
        if {$level >= $clock_low && $level <= $clock_high} continue
        if {$kind eq "patch"} { incr trunk_patches }
        if {$kind ne "segment"} continue
        if {$level < $clock_low && [in_access $boxes $x1 $y1 $x2 $y2]} {
            incr trunk_access
            continue
        }
        lappend trunk_offenders [format "%s %s (%.3f %.3f) (%.3f %.3f)" $name [$layer getName] \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    }
}
puts "clock nets: [dict size $clock_nets], trunk $trunk_count, leaf $leaf_count"
if {$trunk_count == 0} { missing "clock trunk nets (no clock tree in the database)" }
if {[llength $unrouted]} { missing "routing of [llength $unrouted] clock trunk nets: [join [lrange $unrouted 0 $shown-1] {, }]" }
if {$trunk_patches} { puts "minimum-area patches off [join $trunk_layers { and }] on trunk nets, not counted: $trunk_patches" }
puts [format "pin access segments below %s on trunk nets, within %.2f um of their pin: %d" [lindex $trunk_layers 0] $pin_stub_allowance $trunk_access]
puts "clock trunk segments off [join $trunk_layers { and }]: [llength $trunk_offenders]"
foreach line [lrange $trunk_offenders 0 $shown-1] { puts "  $line" }

# 2. Padding
# Fillers and decaps hold no function, so a padding site may contain them.
set padded [padding_masters $cell_lib(slow)]
set site [expr {round($site_width * $dbu)}]
set rows [dict create]
set padded_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
    set box [$inst getBBox]
    set is_padded [expr {$name in $padded}]
    if {$is_padded} { incr padded_count }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $is_padded $inst]
}
if {$padded_count == 0} { missing "placed padded cells" }
set padding_offenders {}
dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    set reach -1
    set reaches {}
    foreach cell $row {
        lappend reaches $reach
        set reach [expr {max($reach, [lindex $cell 1])}]
    }
    set count [llength $row]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $row $index] x1 x2 is_padded inst
        if {!$is_padded} continue
        set sides {}
        set left [lindex $reaches $index]
        if {$left >= 0 && $x1 - $left < $site} { lappend sides [format "left gap %.2f" [expr {($x1 - $left) / double($dbu)}]] }
        if {$index + 1 < $count} {
            set right [lindex $row [expr {$index + 1}] 0]
            if {$right - $x2 < $site} { lappend sides [format "right gap %.2f" [expr {($right - $x2) / double($dbu)}]] }
        }
        if {[llength $sides]} {
            lappend padding_offenders [format "%s %s at (%.2f %.2f): %s" [$inst getName] [[$inst getMaster] getName] \
                [expr {$x1 / double($dbu)}] [expr {$y / double($dbu)}] [join $sides {, }]]
        }
    }
}
puts "padded cells placed: $padded_count, of [llength $padded] padded masters"
puts "padding violations: [llength $padding_offenders]"
foreach line [lrange $padding_offenders 0 $shown-1] { puts "  $line" }

# 3. Reserved Metal5 tracks
# Reserved track k lies at core_y0 + (phase + period k) * pitch, extended
# over the die as the power grid stage blocks it. The block's own
# obstructions are that blockage and are not counted. Instance pins and
# obstructions are counted, macros included: the SRAMs have no Metal5, and a
# macro's Metal5 would block the chip's route just the same.
set core [$block getCoreArea]
set die [$block getDieArea]
set pitch [expr {round($track_pitch_y * $dbu)}]
set period [expr {$reserved_period * $pitch}]
set half_band [expr {round($reserved_width * $dbu / 2)}]
set first [expr {[$core yMin] + $reserved_phase * $pitch}]
while {$first - $period > [$die yMin]} { set first [expr {$first - $period}] }
set last $first
while {$last + $period < [$die yMax]} { incr last $period }
set reserved_tracks [expr {($last - $first) / $period + 1}]
puts [format "reserved %s tracks: %d, y = %.2f + %.2f n um, half width %.2f um" $reserved_layer $reserved_tracks \
    [expr {$first / double($dbu)}] [expr {$period / double($dbu)}] [expr {$half_band / double($dbu)}]]
if {$reserved_tracks < 1} { missing "reserved tracks inside the die" }

proc on_reserved {y1 y2} {
    global first last period half_band
    set track [expr {int(floor(double($y1 - $half_band - $first) / $period)) + 1}]
    set centre [expr {$first + max(0, $track) * $period}]
    return [expr {$centre <= $last && $centre - $half_band < $y2 && $centre + $half_band > $y1}]
}

set reserved_offenders {}
proc reserved_hit {kind owner x1 y1 x2 y2} {
    if {[on_reserved $y1 $y2]} {
        lappend ::reserved_offenders [format "%s %s (%.3f %.3f) (%.3f %.3f)" $kind $owner \
            [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}] [expr {$x2 / double($::dbu)}] [expr {$y2 / double($::dbu)}]]
    }
}

# Signal wires
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
        lassign $shape kind layer x1 y1 x2 y2
        if {$layer eq $reserved_layer_object} { reserved_hit "$kind of net" [$net getName] $x1 $y1 $x2 $y2 }
    }
}

# Special wires
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $reserved_layer_object} {
                    reserved_hit "special wire of net" [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            lassign [$box getViaXY] x y
            foreach via_box [$via getBoxes] {
                if {[$via_box getTechLayer] ne $reserved_layer_object} continue
                reserved_hit "special via of net" [$net getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                    [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
            }
        }
    }
}

# Block pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $reserved_layer_object} {
                reserved_hit "pin" [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Instance pins and obstructions
set master_shapes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_shapes $name]} {
        set boxes {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] { lappend boxes $box }
            }
        }
        foreach box [$master getObstructions] { lappend boxes $box }
        set found {}
        foreach box $boxes {
            if {[$box getTechLayer] eq $reserved_layer_object} { lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        dict set master_shapes $name $found
    }
    set found [dict get $master_shapes $name]
    if {![llength $found] || ![$inst isPlaced]} continue
    set transform [$inst getTransform]
    foreach box $found {
        set rect [odb::Rect {*}$box]
        $transform apply $rect
        reserved_hit "instance shape of" [$inst getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}
puts "reserved $reserved_layer track overlaps: [llength $reserved_offenders]"
foreach line [lrange $reserved_offenders 0 $shown-1] { puts "  $line" }

# 4. Trunk rule
# Every trunk net carries a non-default rule with at least twice the
# minimum spacing on each trunk layer.
proc double_spacing {rule} {
    if {$rule eq "NULL"} { return 0 }
    foreach name $::trunk_layers {
        set layer [$::tech findLayer $name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL" || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} { return 0 }
    }
    return 1
}
set ruled 0
set rule_offenders {}
dict for {name entry} $clock_nets {
    lassign $entry net leaf
    if {$leaf} continue
    if {[double_spacing [$net getNonDefaultRule]]} {
        incr ruled
    } else {
        lappend rule_offenders $name
    }
}
puts "trunk nets: $trunk_count, with the double-spacing rule: $ruled"
puts "trunk nets without the double-spacing rule: [llength $rule_offenders]"
foreach line [lrange $rule_offenders 0 $shown-1] { puts "  $line" }

# 5. Trunks beside reserved tracks
# The chip may route a wire of default width on any reserved track, and the
# trunk rule's spacing holds against it too. Every trunk shape on the
# reserved layer, wire or via landing, must keep twice the minimum spacing
# from such a wire. On Metal5 that leaves only tracks 4n to the trunks.
set chip_half [expr {[$reserved_layer_object getWidth] / 2}]
set trunk_spacing [expr {2 * [$reserved_layer_object getSpacing]}]
set keep [expr {$chip_half + $trunk_spacing}]
set spacing_offenders {}
dict for {name entry} $clock_nets {
    lassign $entry net leaf
    if {$leaf || [$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
        lassign $shape kind layer x1 y1 x2 y2
        if {$layer ne $reserved_layer_object} continue
        set low [expr {max(0, int(ceil(double($y1 - $keep - $first) / $period)))}]
        set high [expr {min(($last - $first) / $period, int(floor(double($y2 + $keep - $first) / $period)))}]
        for {set track $low} {$track <= $high} {incr track} {
            set centre [expr {$first + $track * $period}]
            set gap [expr {max($y1 - $centre - $chip_half, $centre - $chip_half - $y2)}]
            if {$gap >= $trunk_spacing} continue
            lappend spacing_offenders [format "%s %s (%.3f %.3f) (%.3f %.3f), %.3f um from the wire on the reserved track at y = %.2f" \
                $kind $name [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
                [expr {$y2 / double($dbu)}] [expr {$gap / double($dbu)}] [expr {$centre / double($dbu)}]]
            break
        }
    }
}
puts [format "trunk shapes on %s closer than %.2f um to a wire on a reserved track: %d" $reserved_layer \
    [expr {$trunk_spacing / double($dbu)}] [llength $spacing_offenders]]
foreach line [lrange $spacing_offenders 0 $shown-1] { puts "  $line" }

# Verdict
set counts [list [llength $trunk_offenders] [llength $padding_offenders] [llength $reserved_offenders] \
    [llength $rule_offenders] [llength $spacing_offenders]]
if {[llength $missing] || [tcl::mathop::+ {*}$counts] > 0} {
    puts "acceptance: FAIL (counts [join $counts { }], [llength $missing] missing)"
    exit 1
}
puts "acceptance: PASS"
