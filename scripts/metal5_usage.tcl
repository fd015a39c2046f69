# Metal5 tracks over the macro rows and streets by owner (straps, clock trunks, reserved tracks, signal wires), and the trunk rule on the trunk nets
foreach {name value} {FLOW_DIR flow BUILD_DIR build/analysis DESIGN_TOP kdet THREADS 4} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/views/wire_shapes.tcl
set odb_path [expr {[info exists ::env(METAL5_ODB)] ? $::env(METAL5_ODB) : "$build/12_final.odb"}]
set report_path [expr {[info exists ::env(METAL5_REPORT)] ? $::env(METAL5_REPORT) : "$reports/metal5_usage.txt"}]
set shown 10

set missing {}
proc missing {message} {
    lappend ::missing $message
    puts "MISSING: $message"
}
proc give_up {} {
    puts "metal5 usage: FAIL ([llength $::missing] missing)"
    exit 1
}

if {![file exists $odb_path]} {
    missing "database $odb_path"
    give_up
}
read_db $odb_path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set metal5 [$tech findLayer $reserved_layer]
if {$metal5 eq "NULL"} {
    missing "layer $reserved_layer"
    give_up
}
proc um {value} { return [expr {$value / double($::dbu)}] }

# Damaged copies for the self test
# METAL5_DAMAGE=rule takes the trunk rule from a clock net into buffers
# only. Otherwise a signal wire goes on the third reserved track above the
# bottom of the lowest macro, over that macro. The copy is written and the
# session ends, and the analysis then runs on the copy.
if {[info exists ::env(METAL5_DAMAGE_COPY)] && [info exists ::env(METAL5_DAMAGE)] && $::env(METAL5_DAMAGE) eq "rule"} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            [[$iterm getInst] getMaster] getName
        }]
        if {![llength $loads] || [llength [lsearch -all -inline -not $loads sg13g2_buf_*]]} continue
        $net setNonDefaultRule NULL
        odb::write_db [ord::get_db] $::env(METAL5_DAMAGE_COPY)
        puts "damaged copy $::env(METAL5_DAMAGE_COPY): rule taken from net [$net getName]"
        exit 0
    }
    missing "clock net into buffers with a rule"
    give_up
}
if {[info exists ::env(METAL5_DAMAGE_COPY)]} {
    set lowest {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$lowest eq "" || [$box yMin] < [lindex $lowest 1] || ([$box yMin] == [lindex $lowest 1] && [$box xMin] < [lindex $lowest 0])} {
            set lowest [list [$box xMin] [$box yMin] [$box xMax]]
        }
    }
    lassign $lowest x1 y1 x2
    set pitch [expr {round($track_pitch_y * $dbu)}]
    set period [expr {$reserved_period * $pitch}]
    set y [expr {[[$block getCoreArea] yMin] + $reserved_phase * $pitch}]
    while {$y < $y1} { incr y $period }
    incr y [expr {2 * $period}]
    set net [odb::dbNet_create $block selftest_reserved_crossing]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $metal5 ROUTED
    $encoder addPoint [expr {$x1 + 5000}] $y
    $encoder addPoint [expr {$x2 - 5000}] $y
    $encoder end
    odb::write_db [ord::get_db] $::env(METAL5_DAMAGE_COPY)
    puts [format "damaged copy %s: net selftest_reserved_crossing on %s at y = %.2f from x = %.2f to %.2f" \
        $::env(METAL5_DAMAGE_COPY) $reserved_layer [um $y] [um [expr {$x1 + 5000}]] [um [expr {$x2 - 5000}]]]
    exit 0
}

set lines {}
proc say {line} {
    lappend ::lines $line
    puts $line
}
say "metal5 usage of $odb_path"

# Liberty clock pins
read_liberty $cell_lib(slow)
foreach master [sram_masters_in_block] {
    set path $sram_dir/lib/${master}_$sram_corner(slow).lib
    if {![file exists $path]} { missing "Liberty file $path"; continue }
    read_liberty $path
}
set pin_flags [dict create]
proc clock_flags {master pin} {
    set name [$master getName]
    if {![dict exists $::pin_flags $name]} {
        set flags [dict create]
        foreach port [get_lib_pins -quiet */$name/*] {
            dict set flags [get_property $port name] [list [get_property $port is_clock] [get_property $port is_register_clock]]
        }
        dict set ::pin_flags $name $flags
    }
    set flags [dict get $::pin_flags $name]
    if {![dict exists $flags $pin]} { return {0 0} }
    return [dict get $flags $pin]
}

proc signal_terms {master direction} {
    set terms {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} { lappend terms [$mterm getName] }
    }
    return $terms
}

# Clock trunk nets
# As in the acceptance report: a clock net is reached from a clock port
# through buffers, inverters and clock gates, or is marked CLOCK, and a
# trunk is a clock net that reaches no flop, latch or macro clock pin.
set pending {}
foreach name {clk reg_clk} {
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
        set master [[$iterm getInst] getMaster]
        lassign [clock_flags $master [[$iterm getMTerm] getName]] is_clock is_register_clock
        if {$is_register_clock || ($is_clock && [$master isBlock])} { set leaf 1; continue }
        if {!$is_clock && [llength [signal_terms $master INPUT]] != 1} continue
        foreach output [signal_terms $master OUTPUT] {
            set next [[[$iterm getInst] findITerm $output] getNet]
            if {$next ne "NULL"} { lappend pending $next }
        }
    }
    dict set clock_nets [$net getName] $leaf
}
set trunks [dict create]
dict for {name leaf} $clock_nets {
    if {!$leaf} { dict set trunks $name 1 }
}
if {[dict size $trunks] == 0} { missing "clock trunk nets" }

# Trunk rule against the trunk nets
# A trunk needs a rule of at least twice the minimum spacing on Metal4 and
# Metal5. Other nets with a rule are counted too.
proc double_spacing {rule} {
    if {$rule eq "NULL"} { return 0 }
    foreach name {Metal4 Metal5} {
        set layer [$::tech findLayer $name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL" || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} { return 0 }
    }
    return 1
}
set ruled 0
set unruled {}
set other_ruled 0
foreach net [$block getNets] {
    if {[dict exists $trunks [$net getName]]} {
        if {[double_spacing [$net getNonDefaultRule]]} { incr ruled } else { lappend unruled [$net getName] }
    } elseif {[$net getNonDefaultRule] ne "NULL"} {
        incr other_ruled
    }
}
say "clock nets [dict size $clock_nets], trunk [dict size $trunks], trunks with the double-spacing rule $ruled, other nets with a non-default rule $other_ruled"
say "trunk nets without the double-spacing rule: [llength $unruled]"
foreach name [lrange $unruled 0 $shown-1] { say "  $name" }

# Metal5 tracks
set grid NULL
foreach track_grid [$block getTrackGrids] {
    if {[$track_grid getTechLayer] eq $metal5} { set grid $track_grid }
}
if {$grid eq "NULL" || [$grid getNumGridPatternsY] != 1} {
    missing "one $reserved_layer track pattern in y"
    give_up
}
lassign [$grid getGridPatternY 0] track_origin track_count pitch
if {$pitch != round($track_pitch_y * $dbu) || $track_origin % $pitch} {
    missing "$reserved_layer tracks at a pitch of $track_pitch_y um from the die origin (origin [um $track_origin], pitch [um $pitch])"
    give_up
}
set track_first [expr {$track_origin / $pitch}]
set track_last [expr {$track_first + $track_count - 1}]
set core [$block getCoreArea]
if {[$core yMin] % $pitch} { missing "core edge on a $reserved_layer track" }
set core_track [expr {[$core yMin] / $pitch}]
proc is_reserved {track} {
    return [expr {($track - $::core_track) % $::reserved_period == $::reserved_phase}]
}
set half_band [expr {[$metal5 getWidth] / 2}]

# Reserved tracks and their blockages
set blocked [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $metal5} continue
    if {[$box xMin] > [[$block getDieArea] xMin] || [$box xMax] < [[$block getDieArea] xMax]} continue
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$centre % $pitch == 0 && [$box yMin] <= $centre - $half_band && [$box yMax] >= $centre + $half_band} {
        dict set blocked [expr {$centre / $pitch}] 1
    }
}
set reserved_total 0
set unblocked {}
for {set track $track_first} {$track <= $track_last} {incr track} {
    if {![is_reserved $track]} continue
    incr reserved_total
    if {![dict exists $blocked $track]} { lappend unblocked [format "%.2f" [um [expr {$track * $pitch}]]] }
}
say [format "%s tracks %d at %.2f + %.2f n um, reserved %d (index 4n+%d from the core edge at y = %.2f), blocked over the die %d" \
    $reserved_layer $track_count [um $track_origin] [um $pitch] $reserved_total $reserved_phase [um [$core yMin]] \
    [expr {$reserved_total - [llength $unblocked]}]]
if {$reserved_total == 0} { missing "reserved tracks" }
if {[llength $unblocked]} { missing "blockage on [llength $unblocked] reserved tracks, first at y = [lindex $unblocked 0]" }

# Metal5 shapes by kind
# A shape claims every track whose minimum-width wire it would touch.
array set intervals {}
set offenders {}
set shape_count [dict create strap 0 trunk 0 signal 0 other 0]
proc claim {kind owner x1 y1 x2 y2} {
    global pitch half_band intervals
    dict incr ::shape_count $kind
    set low [expr {int(floor(double($y1 - $half_band) / $pitch)) + 1}]
    set high [expr {int(ceil(double($y2 + $half_band) / $pitch)) - 1}]
    for {set track $low} {$track <= $high} {incr track} {
        lappend intervals($kind,$track) $x1 $x2
        if {[is_reserved $track]} {
            lappend ::offenders [format "%s %s (%.3f %.3f) (%.3f %.3f)" $kind $owner [um $x1] [um $y1] [um $x2] [um $y2]]
        }
    }
}

set segments {}
foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $metal5} { claim strap $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            lassign [$box getViaXY] x y
            foreach via_box [$via getBoxes] {
                if {[$via_box getTechLayer] ne $metal5} continue
                claim strap $name [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                    [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
            }
        }
    }
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set kind [expr {[dict exists $trunks $name] ? "trunk" : "signal"}]
    foreach shape [wire_shapes $wire] {
        lassign $shape shape_kind layer x1 y1 x2 y2
        if {$layer ne $metal5} continue
        claim $kind $name $x1 $y1 $x2 $y2
        if {$shape_kind eq "segment"} { lappend segments [list $kind $name $x1 $y1 $x2 $y2] }
    }
}

# Block pins, cell pins and obstructions
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $metal5} { claim other "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
        }
    }
}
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
            if {[$box getTechLayer] eq $metal5} { lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        dict set master_shapes $name $found
    }
    if {![$inst isPlaced]} continue
    foreach box [dict get $master_shapes $name] {
        set rect [odb::Rect {*}$box]
        [$inst getTransform] apply $rect
        claim other "cell [$inst getName]" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}
say "$reserved_layer shapes: straps [dict get $shape_count strap], trunks [dict get $shape_count trunk], signal [dict get $shape_count signal], pins and cells [dict get $shape_count other]"
foreach kind {strap signal} {
    if {[dict get $shape_count $kind] == 0} { missing "$reserved_layer shapes of kind $kind" }
}

# Macro rows and streets
# Macros whose y extents overlap form one row. A space between two rows
# taller than the back-to-back keep-outs and one cell row is a street.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set words [regexp -all -inline {u_[A-Za-z0-9_]+} [$inst getName]]
    set label [expr {[llength $words] > 2 ? [lindex $words end-1] : [$inst getName]}]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $label]
}
if {![llength $macros]} {
    missing "macros"
    give_up
}
set rows {}
foreach macro [lsort -integer -decreasing -index 3 $macros] {
    lassign $macro x1 y1 x2 y2 label
    set last [lindex $rows end]
    if {[llength $last] && $y2 > [lindex $last 0]} {
        lset rows end [list [expr {min($y1, [lindex $last 0])}] [lindex $last 1] [concat [lindex $last 2] [list $macro]]]
    } else {
        lappend rows [list $y1 $y2 [list $macro]]
    }
}
set street_minimum [expr {round((2 * $side_halo + $row_height) * $dbu)}]
set bands {}
set streets {}
set index 0
foreach row $rows {
    incr index
    lassign $row y1 y2 members
    set x1 [tcl::mathfunc::min {*}[lmap macro $members {lindex $macro 0}]]
    set x2 [tcl::mathfunc::max {*}[lmap macro $members {lindex $macro 2}]]
    set labels [join [lmap macro [lsort -integer -index 0 $members] {lindex $macro 4}] ", "]
    if {[llength $bands] && [lindex $bands end 2] - $y2 > $street_minimum} {
        set name [format "street %c" [expr {65 + [llength $streets]}]]
        lappend streets $name
        lappend bands [list $name [$core xMin] $y2 [$core xMax] [lindex $bands end 2] {} "between rows [expr {$index - 1}] and $index"]
    }
    lappend bands [list "row $index" $x1 $y1 $x2 $y2 $members $labels]
}
if {[llength $rows] != 4 || [llength $streets] != 2} {
    missing "four macro rows round two streets ([llength $rows] rows, [llength $streets] streets)"
}
say ""
say "Bands, north to south (x over the row's macros or the core, in um)"
foreach band $bands {
    lassign $band name x1 y1 x2 y2 members labels
    say [format "  %-9s x %8.2f to %8.2f  y %8.2f to %8.2f  %s" $name [um $x1] [um $x2] [um $y1] [um $y2] $labels]
}

# Track claims by band
proc covered {pairs x1 x2} {
    set spans {}
    foreach {low high} $pairs {
        set low [expr {max($low, $x1)}]
        set high [expr {min($high, $x2)}]
        if {$high > $low} { lappend spans [list $low $high] }
    }
    set total 0
    set reach -1
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low > $reach} {
            incr total [expr {$high - $low}]
            set reach $high
        } elseif {$high > $reach} {
            incr total [expr {$high - $reach}]
            set reach $high
        }
    }
    return $total
}

set kinds {strap trunk signal other}
set band_results {}
foreach band $bands {
    lassign $band name x1 y1 x2 y2
    set low [expr {max($track_first, int(ceil(double($y1) / $pitch)))}]
    set high [expr {min($track_last, int(ceil(double($y2) / $pitch)) - 1)}]
    set tracks 0
    set reserved 0
    set free 0
    set free_length 0
    array unset claimed
    array unset length
    foreach kind $kinds { set claimed($kind) 0; set length($kind) 0 }
    for {set track $low} {$track <= $high} {incr track} {
        incr tracks
        if {[is_reserved $track]} { incr reserved }
        set all {}
        foreach kind $kinds {
            if {![info exists intervals($kind,$track)]} continue
            set part [covered $intervals($kind,$track) $x1 $x2]
            if {$part > 0} {
                incr claimed($kind)
                incr length($kind) $part
                lappend all {*}$intervals($kind,$track)
            }
        }
        if {[is_reserved $track]} continue
        set used [covered $all $x1 $x2]
        if {$used == 0} { incr free }
        incr free_length [expr {$x2 - $x1 - $used}]
    }
    if {$tracks == 0} { missing "$reserved_layer tracks in $name"; continue }
    set track_length [expr {double($x2 - $x1) * $tracks}]
    set result [list $name $tracks $reserved]
    foreach kind $kinds { lappend result $claimed($kind) [expr {100.0 * $length($kind) / $track_length}] }
    lappend result $free [expr {100.0 * $free_length / $track_length}] [expr {$tracks - $reserved}]
    lappend band_results $result
}

say ""
say "Tracks claimed in each band (count, and share of the band's track length in %)"
say [format "  %-9s %6s %8s %14s %14s %14s %14s %14s" band tracks reserved straps trunks signal "pins, cells" free]
foreach result $band_results {
    lassign $result name tracks reserved strap strap_share trunk trunk_share signal signal_share other other_share free free_share open
    say [format "  %-9s %6d %8d %6d %6.2f%% %6d %6.2f%% %6d %6.2f%% %6d %6.2f%% %6d %6.2f%%" $name $tracks $reserved \
        $strap $strap_share $trunk $trunk_share $signal $signal_share $other $other_share $free $free_share]
}
say "  free: a track that is not reserved and carries no shape within the band; free length counts"
say "  the length of unreserved tracks that no shape covers."

# Trunks beside reserved tracks
# A trunk wire on the track next to a reserved one keeps its double
# spacing only while the chip leaves that reserved track empty.
say ""
say "Clock trunk wire on the tracks beside reserved tracks"
set trunk_rule_spacing 0
dict for {name leaf} $trunks {
    set rule [[$block findNet $name] getNonDefaultRule]
    if {$rule eq "NULL"} continue
    set layer_rule [$rule getLayerRule $metal5]
    if {$layer_rule ne "NULL"} { set trunk_rule_spacing [expr {max($trunk_rule_spacing, [$layer_rule getSpacing])}] }
}
foreach band $bands {
    lassign $band name x1 y1 x2 y2
    set low [expr {max($track_first, int(ceil(double($y1) / $pitch)))}]
    set high [expr {min($track_last, int(ceil(double($y2) / $pitch)) - 1)}]
    set beside 0
    set beside_length 0
    for {set track $low} {$track <= $high} {incr track} {
        if {![is_reserved [expr {$track + 1}]] && ![is_reserved [expr {$track - 1}]]} continue
        if {![info exists intervals(trunk,$track)]} continue
        set part [covered $intervals(trunk,$track) $x1 $x2]
        if {$part > 0} {
            incr beside
            incr beside_length $part
        }
    }
    say [format "  %-9s %4d tracks, %8.1f um" $name $beside [um $beside_length]]
}
if {$trunk_rule_spacing > 0} {
    say [format "  a wire on the reserved track would leave %.2f um to such a trunk, whose rule asks for %.2f um" \
        [um [expr {$pitch - [$metal5 getWidth]}]] [um $trunk_rule_spacing]]
} else {
    say "  no trunk net carries a $reserved_layer spacing rule"
}

# Signal nets over the macros
# Metal5 segments of signal nets that lie over a macro, with the length
# over macros and the macros they cross from edge to edge.
say ""
say "Signal and trunk nets with $reserved_layer wire over the macros of each row"
say [format "  %-7s %12s %12s %12s %12s %12s" row "signal nets" "length um" "edge to edge" "trunk nets" "length um"]
array set crossing_lines {}
foreach band $bands {
    lassign $band name x1 y1 x2 y2 members
    if {![llength $members]} continue
    set nets [dict create]
    set spans [dict create]
    set trunk_nets [dict create]
    set passes [dict create]
    foreach segment $segments {
        lassign $segment kind net sx1 sy1 sx2 sy2
        if {$sy2 <= $y1 || $sy1 >= $y2 || $sx2 <= $x1 || $sx1 >= $x2} continue
        foreach macro $members {
            lassign $macro mx1 my1 mx2 my2 label
            set centre [expr {($sy1 + $sy2) / 2}]
            if {$centre <= $my1 || $centre >= $my2} continue
            set over [expr {min($sx2, $mx2) - max($sx1, $mx1)}]
            if {$over <= 0} continue
            if {$kind eq "trunk"} {
                dict set trunk_nets $net [expr {[dict exists $trunk_nets $net] ? [dict get $trunk_nets $net] + $over : $over}]
                continue
            }
            dict set nets $net [expr {[dict exists $nets $net] ? [dict get $nets $net] + $over : $over}]
            dict lappend passes $net $label
            if {$sx1 <= $mx1 && $sx2 >= $mx2} { dict lappend spans $net $label }
        }
    }
    set signal_length [tcl::mathop::+ 0 {*}[dict values $nets]]
    set trunk_length [tcl::mathop::+ 0 {*}[dict values $trunk_nets]]
    say [format "  %-7s %12d %12.1f %12d %12d %12.1f" $name [dict size $nets] [um $signal_length] [dict size $spans] \
        [dict size $trunk_nets] [um $trunk_length]]
    set ranked {}
    dict for {net over} $nets { lappend ranked [list $net $over] }
    foreach entry [lsort -integer -decreasing -index 1 $ranked] {
        lassign $entry net over
        set crossed [expr {[dict exists $spans $net] ? [join [lsort -unique [dict get $spans $net]] " "] : "-"}]
        lappend crossing_lines($name) [format "  %-7s %9.1f  %-34s %-24s %s" $name [um $over] \
            [join [lsort -unique [dict get $passes $net]] " "] $crossed $net]
    }
}

# Longest in the log, all of them in the report
say ""
say "Signal nets over the macros by row: length over macros (um), macros passed over, macros crossed edge to edge, net"
foreach name [lsort [array names crossing_lines]] {
    foreach line [lrange $crossing_lines($name) 0 $shown-1] { puts $line }
    if {[llength $crossing_lines($name)] > $shown} { puts "  ... [expr {[llength $crossing_lines($name)] - $shown}] more in the report" }
    lappend lines {*}$crossing_lines($name)
}

# Reserved tracks
say ""
say "non-reserved shapes on reserved $reserved_layer tracks: [llength $offenders]"
foreach line [lrange $offenders 0 $shown-1] { say "  $line" }

file mkdir [file dirname $report_path]
set handle [open $report_path w]
puts $handle [join $lines \n]
close $handle
puts "report written to $report_path"

if {[llength $missing] || [llength $offenders] || [llength $unruled]} {
    puts "metal5 usage: FAIL ([llength $offenders] shapes on reserved tracks, [llength $unruled] trunk nets without the rule, [llength $missing] missing)"
    exit 1
}
puts "metal5 usage: PASS"
