# Density with and without padding, routing congestion and setup slack of the moments unit against the rest
foreach {name value} {FLOW_DIR flow BUILD_DIR build/analysis DESIGN_TOP kdet THREADS 4 FLOW_SDC constraints/kdet_flow.sdc} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
source $::env(FLOW_DIR)/setup.tcl
set odb_path [expr {[info exists ::env(DENSITY_ODB)] ? $::env(DENSITY_ODB) : "$build/12_final.odb"}]
set groute_path [expr {[info exists ::env(DENSITY_GROUTE_ODB)] ? $::env(DENSITY_GROUTE_ODB) : "$build/7_groute.odb"}]
set spef_path [expr {[info exists ::env(DENSITY_SPEF)] ? $::env(DENSITY_SPEF) : "[file rootname $odb_path].spef"}]
set report_path [expr {[info exists ::env(DENSITY_REPORT)] ? $::env(DENSITY_REPORT) : "$reports/padding_density.txt"}]
set focus_unit u_moments
# Windows are this many global-routing cells on a side
set window_gcells 3
# A window counts when rows cover at least this share of it, and belongs to
# a unit when that unit holds at least this share of its cell area.
set minimum_row_share 0.5
set minimum_unit_share 0.5
set shown 5

set missing {}
proc missing {message} {
    lappend ::missing $message
    puts "MISSING: $message"
}
proc give_up {} {
    puts "padding density: FAIL ([llength $::missing] missing)"
    exit 1
}
foreach path [list $odb_path $groute_path $spef_path $::env(FLOW_SDC)] {
    if {![file exists $path]} { missing "input $path" }
}
if {[llength $missing]} give_up

set lines {}
proc say {line} {
    lappend ::lines $line
    puts $line
}
say "padding density of $odb_path, congestion of $groute_path, parasitics $spef_path"

# Databases
# The routed database is the current one. The global-routing database is
# read beside it for its routing grid only.
if {[catch {read_db $odb_path} message]} {
    missing "routed database $odb_path: $message"
    give_up
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]

# Unit of an instance
# Flat names begin with the unit's instance (u_moments.); clock buffers
# carry the name of the gated clock net they drive (clkbuf_5_3_0_u_moments.acc_clock).
# Repair buffers, ties and diodes name no unit.
proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name match unit]} { return $unit }
    if {[regexp {_(u_[A-Za-z0-9_]+)\.} $name match unit]} { return $unit }
    return unassigned
}

# Damaged copy for the self test
# Every instance of the focus unit is renamed, so the copy has no such unit.
if {[info exists ::env(DENSITY_DAMAGE_COPY)]} {
    set renamed 0
    foreach inst [$block getInsts] {
        if {[unit_of [$inst getName]] eq $focus_unit} { $inst rename selftest_renamed_[incr renamed] }
    }
    odb::write_db [ord::get_db] $::env(DENSITY_DAMAGE_COPY)
    puts "damaged copy $::env(DENSITY_DAMAGE_COPY): $renamed instances of $focus_unit renamed"
    exit 0
}

set groute_db [odb::dbDatabase_create]
if {[catch {odb::read_db $groute_db $groute_path} message]} {
    missing "global-routing database $groute_path: $message"
    give_up
}
set groute_block [[$groute_db getChip] getBlock]
if {[[$groute_block getDieArea] xMax] != [[$block getDieArea] xMax] || [[$groute_block getDieArea] yMax] != [[$block getDieArea] yMax]} {
    missing "the same die in both databases"
    give_up
}

# Windows on the global-routing grid
set grid [$groute_block getGCellGrid]
if {$grid eq "NULL"} {
    missing "global-routing grid in $groute_path"
    give_up
}
set die_x [[$block getDieArea] xMax]
set die_y [[$block getDieArea] yMax]
set grid_x [concat [$grid getGridX] $die_x]
set grid_y [concat [$grid getGridY] $die_y]
if {[llength $grid_x] <= $window_gcells || [llength $grid_y] <= $window_gcells} {
    missing "global-routing grid of more than one window"
    give_up
}
set window_x {}
for {set index 0} {$index < [llength $grid_x] - 1} {incr index $window_gcells} { lappend window_x [lindex $grid_x $index] }
lappend window_x $die_x
set window_y {}
for {set index 0} {$index < [llength $grid_y] - 1} {incr index $window_gcells} { lappend window_y [lindex $grid_y $index] }
lappend window_y $die_y
set columns [expr {[llength $window_x] - 1}]
set window_rows [expr {[llength $window_y] - 1}]
say [format "global-routing grid %d x %d gcells of %.2f um, windows of %d x %d gcells (%.2f um), %d x %d windows" \
    [expr {[llength $grid_x] - 1}] [expr {[llength $grid_y] - 1}] [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / double($dbu)}] \
    $window_gcells $window_gcells [expr {([lindex $window_x 1] - [lindex $window_x 0]) / double($dbu)}] $columns $window_rows]

# Spreads a rectangle over the windows as area, in um2
proc spread {name prefix x1 y1 x2 y2} {
    upvar #0 $name sums
    global window_x window_y columns window_rows square
    set first_column [expr {max(0, [lsearch -integer -sorted -bisect $window_x $x1])}]
    set first_row [expr {max(0, [lsearch -integer -sorted -bisect $window_y $y1])}]
    for {set column $first_column} {$column < $columns && [lindex $window_x $column] < $x2} {incr column} {
        set dx [expr {min($x2, [lindex $window_x [expr {$column + 1}]]) - max($x1, [lindex $window_x $column])}]
        if {$dx <= 0} continue
        for {set row $first_row} {$row < $window_rows && [lindex $window_y $row] < $y2} {incr row} {
            set dy [expr {min($y2, [lindex $window_y [expr {$row + 1}]]) - max($y1, [lindex $window_y $row])}]
            if {$dy <= 0} continue
            set key "$prefix$column,$row"
            if {![info exists sums($key)]} { set sums($key) 0.0 }
            set sums($key) [expr {$sums($key) + $dx * double($dy) / $square}]
        }
    }
}
proc window_of {x y} {
    global window_x window_y
    return "[lsearch -integer -sorted -bisect $window_x $x],[lsearch -integer -sorted -bisect $window_y $y]"
}

# Rows
array set row_area {}
foreach row [$block getRows] {
    set box [$row getBBox]
    spread row_area "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set row_pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
proc in_rows {x y} {
    dict for {low pieces} $::row_pieces {
        if {$y < $low} continue
        foreach piece $pieces {
            lassign $piece x1 x2 high
            if {$y < $high && $x >= $x1 && $x < $x2} { return 1 }
        }
    }
    return 0
}

# Routing grid in the rows
# The router stores, for each gcell and layer, the tracks it offers and the
# tracks taken. Taken counts wires and also the tracks that blockages and
# the layer reserve took away, so an empty gcell does not read zero. Only
# gcells whose centre lies in a cell row count, which leaves the macros out.
set congestion_layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [[$groute_db getTech] findLayer $name]
    if {$layer eq "NULL"} { missing "layer $name"; continue }
    lappend congestion_layers $layer
}
array set capacity {}
array set usage {}
array set full {}
array set gcells {}
array set floor {}
set grid_capacity 0
for {set gx 0} {$gx < [llength $grid_x] - 1} {incr gx} {
    set column [expr {$gx / $window_gcells}]
    set x [expr {([lindex $grid_x $gx] + [lindex $grid_x [expr {$gx + 1}]]) / 2}]
    for {set gy 0} {$gy < [llength $grid_y] - 1} {incr gy} {
        set y [expr {([lindex $grid_y $gy] + [lindex $grid_y [expr {$gy + 1}]]) / 2}]
        if {![in_rows $x $y]} continue
        set window "$column,[expr {$gy / $window_gcells}]"
        set gcells($window) [expr {[info exists gcells($window)] ? $gcells($window) + 1 : 1}]
        foreach layer $congestion_layers {
            set name [$layer getName]
            set layer_capacity [expr {round([$grid getCapacity $layer $gx $gy])}]
            set layer_usage [expr {round([$grid getUsage $layer $gx $gy])}]
            incr grid_capacity $layer_capacity
            set key $window,$name
            if {![info exists capacity($key)]} { set capacity($key) 0; set usage($key) 0; set full($key) 0 }
            incr capacity($key) $layer_capacity
            incr usage($key) $layer_usage
            if {$layer_capacity > 0 && $layer_usage >= $layer_capacity} { incr full($key) }
            if {$layer_capacity > 0} {
                set ratio [expr {100.0 * $layer_usage / $layer_capacity}]
                set floor($name) [expr {[info exists floor($name)] ? min($floor($name), $ratio) : $ratio}]
            }
        }
    }
}
if {$grid_capacity == 0} {
    missing "routing capacity in the rows"
    give_up
}
set congestion_layers [lmap layer $congestion_layers {$layer getName}]
odb::dbDatabase_destroy $groute_db

# Streets
# As the floorplan counts them, street A holds the cells down to the lower
# edge of the second macro row from the north, with the open east ends of
# rows 1 and 2, and street B the rest.
set macro_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_rows [list [$box yMin] [$box yMax]]
}
set merged {}
foreach extent [lsort -integer -decreasing -index 1 $macro_rows] {
    lassign $extent low high
    if {[llength $merged] && $high > [lindex $merged end 0]} {
        lset merged end 0 [expr {min($low, [lindex $merged end 0])}]
    } else {
        lappend merged [list $low $high]
    }
}
if {[llength $merged] != 4} {
    missing "four macro rows ([llength $merged] found)"
    give_up
}
set street_split [lindex $merged 1 0]
proc street_of {y} { return [expr {$y >= $::street_split ? "A" : "B"}] }
array set street {}
foreach name {A B} {
    foreach field {rows cells padded focus} { set street($name,$field) 0.0 }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set name [street_of [$box yMin]]
    set street($name,rows) [expr {$street($name,rows) + [$box dx] * double([$box dy]) / $square}]
}

# Cells, pins and padding
set padded_masters [padding_masters $cell_lib(slow)]
set pad [expr {round($padding_sites * $site_width * $dbu)}]
array set cell_area {}
array set unit_area {}
array set pins {}
set row_spans [dict create]
set units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill* $master_name] || [string match sg13g2_decap* $master_name]} continue
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set unit [unit_of [$inst getName]]
    set is_padded [expr {$master_name in $padded_masters}]
    set area [expr {($x2 - $x1) * double($y2 - $y1) / $square}]
    if {![dict exists $units $unit]} { dict set units $unit {0 0 0.0 0.0} }
    lassign [dict get $units $unit] count padded_count unit_cells unit_padding
    dict set units $unit [list [incr count] [expr {$padded_count + $is_padded}] [expr {$unit_cells + $area}] \
        [expr {$unit_padding + $is_padded * 2 * $pad * double($y2 - $y1) / $square}]]

    spread cell_area "" $x1 $y1 $x2 $y2
    set name [street_of $y1]
    set street($name,cells) [expr {$street($name,cells) + $area}]
    if {$unit eq $focus_unit} { set street($name,focus) [expr {$street($name,focus) + $area}] }
    spread unit_area "$unit," $x1 $y1 $x2 $y2
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    set window [window_of [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    set pins($window) [expr {[info exists pins($window)] ? $pins($window) + $signal_pins : $signal_pins}]
    if {$is_padded} {
        set x1 [expr {$x1 - $pad}]
        set x2 [expr {$x2 + $pad}]
    }
    dict lappend row_spans "$y1 $y2" [list $x1 $x2]
}
if {![dict exists $units $focus_unit]} {
    missing "cells of $focus_unit"
    give_up
}

# Cells with their padding, as the union along each row
array set padded_area {}
dict for {extent spans} $row_spans {
    lassign $extent y1 y2
    set reach ""
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$reach eq ""} {
            set start $low
            set reach $high
        } elseif {$low > $reach} {
            spread padded_area "" $start $y1 $reach $y2
            set street([street_of $y1],padded) [expr {$street([street_of $y1],padded) + ($reach - $start) * double($y2 - $y1) / $square}]
            set start $low
            set reach $high
        } else {
            set reach [expr {max($reach, $high)}]
        }
    }
    if {$reach ne ""} {
        spread padded_area "" $start $y1 $reach $y2
        set street([street_of $y1],padded) [expr {$street([street_of $y1],padded) + ($reach - $start) * double($y2 - $y1) / $square}]
    }
}

# Units by cell area
say ""
say "Cells by unit (fill left out): padding adds one site on each side of a padded cell"
say [format "  %-16s %8s %8s %12s %14s" unit cells padded "cells um2" "padding added"]
set ranked {}
dict for {unit entry} $units { lappend ranked [list $unit {*}$entry] }
foreach entry [lsort -real -decreasing -index 3 $ranked] {
    lassign $entry unit count padded_count unit_cells unit_padding
    say [format "  %-16s %8d %7.1f%% %12.0f %13.1f%%" $unit $count [expr {100.0 * $padded_count / $count}] $unit_cells \
        [expr {100.0 * $unit_padding / $unit_cells}]]
}

say ""
say "Streets: cell area and cells with their padding over the row area"
say [format "  %-7s %10s %10s %8s %8s %12s" street "rows um2" "cells um2" density padded "$focus_unit"]
foreach name {A B} {
    say [format "  %-7s %10.0f %10.0f %7.1f%% %7.1f%% %11.1f%%" $name $street($name,rows) $street($name,cells) \
        [expr {100.0 * $street($name,cells) / $street($name,rows)}] [expr {100.0 * $street($name,padded) / $street($name,rows)}] \
        [expr {100.0 * $street($name,focus) / $street($name,cells)}]]
}

# Windows by unit
# A window in the rows belongs to the unit holding most of its cell area,
# if that is at least half; otherwise it is mixed.
set groups [dict create]
set focus_windows {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $window_rows} {incr row} {
        set key "$column,$row"
        set width [expr {([lindex $window_x [expr {$column + 1}]] - [lindex $window_x $column]) / double($dbu)}]
        set height [expr {([lindex $window_y [expr {$row + 1}]] - [lindex $window_y $row]) / double($dbu)}]
        if {![info exists row_area($key)] || $row_area($key) < $minimum_row_share * $width * $height} continue
        set cells [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
        set group mixed
        if {$cells > 0} {
            dict for {unit entry} $units {
                if {[info exists unit_area($unit,$key)] && $unit_area($unit,$key) >= $minimum_unit_share * $cells} { set group $unit }
            }
        }
        if {$group eq "unassigned"} { set group mixed }
        if {$group eq $focus_unit} { lappend focus_windows [list $column $row] }
        set area $row_area($key)
        set padded [expr {[info exists padded_area($key)] ? $padded_area($key) : 0.0}]
        set pin_count [expr {[info exists pins($key)] ? $pins($key) : 0}]
        set record [list [expr {100.0 * $cells / $area}] [expr {100.0 * $padded / $area}] [expr {100.0 * $pin_count / $area}]]
        foreach layer $congestion_layers {
            set name $key,$layer
            lappend record [expr {[info exists capacity($name)] && $capacity($name) > 0 ? 100.0 * $usage($name) / $capacity($name) : ""}]
        }
        foreach layer $congestion_layers {
            set name $key,$layer
            lappend record [expr {[info exists full($name)] ? $full($name) : 0}]
        }
        lappend record [expr {[info exists gcells($key)] ? $gcells($key) : 0}]
        dict lappend groups $group $record
        if {$group ni [list $focus_unit mixed]} { dict lappend groups "other units" $record }
    }
}
if {![llength $focus_windows]} {
    missing "windows held by $focus_unit"
    give_up
}

proc statistics {values} {
    set values [lsort -real [lsearch -all -inline -not -exact $values ""]]
    set count [llength $values]
    if {$count == 0} { return {0.0 0.0 0.0} }
    set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / $count}]
    set p90 [lindex $values [expr {min($count - 1, int(ceil(0.9 * $count)) - 1)}]]
    return [list $mean $p90 [lindex $values end]]
}
set ordered [list $focus_unit "other units" mixed]
foreach group [lsort [dict keys $groups]] {
    if {$group ni $ordered} { lappend ordered $group }
}

say ""
say "Windows by the unit that holds most of their cell area, with mean, 90th percentile and maximum:"
say "density is cell area over row area, padded counts the cells with their padding sites (both in %),"
say "and pins are signal pins per 100 um2 of rows."
say [format "  %-18s %7s   %-17s   %-17s   %-17s" group windows "density %" "padded %" "pins"]
foreach group $ordered {
    if {![dict exists $groups $group]} continue
    set records [dict get $groups $group]
    set text [format "  %-18s %7d" $group [llength $records]]
    foreach field {0 1 2} {
        lassign [statistics [lmap record $records {lindex $record $field}]] mean p90 maximum
        append text [format "   %5.1f %5.1f %5.1f" $mean $p90 $maximum]
    }
    say $text
}

say ""
say "Global routing in the same windows, gcells in the rows only: tracks taken over tracks offered in %"
say "(mean and maximum of the windows) and the share of gcells with no track left, by layer"
set header [format "  %-18s %7s" group gcells]
foreach layer $congestion_layers { append header [format "   %-19s" $layer] }
say $header
foreach group $ordered {
    if {![dict exists $groups $group]} continue
    set records [dict get $groups $group]
    set count [tcl::mathop::+ 0 {*}[lmap record $records {lindex $record end}]]
    set text [format "  %-18s %7d" $group $count]
    set index 0
    foreach layer $congestion_layers {
        lassign [statistics [lmap record $records {lindex $record [expr {3 + $index}]}]] mean p90 maximum
        set layer_full [tcl::mathop::+ 0 {*}[lmap record $records {lindex $record [expr {3 + [llength $congestion_layers] + $index}]}]]
        append text [format "   %5.1f %5.1f %5.1f%%" $mean $maximum [expr {$count ? 100.0 * $layer_full / $count : 0.0}]]
        incr index
    }
    say $text
}
set text "  lowest reading of one gcell in the rows:"
foreach name $congestion_layers {
    append text [format " %s %.1f%%" $name [expr {[info exists floor($name)] ? $floor($name) : 0.0}]]
}
say $text
set columns_used [lsort -integer -unique [lmap window $focus_windows {lindex $window 0}]]
set rows_used [lsort -integer -unique [lmap window $focus_windows {lindex $window 1}]]
say [format "  %s windows lie within x %.1f to %.1f um, y %.1f to %.1f um" $focus_unit \
    [expr {[lindex $window_x [lindex $columns_used 0]] / double($dbu)}] [expr {[lindex $window_x [expr {[lindex $columns_used end] + 1}]] / double($dbu)}] \
    [expr {[lindex $window_y [lindex $rows_used 0]] / double($dbu)}] [expr {[lindex $window_y [expr {[lindex $rows_used end] + 1}]] / double($dbu)}]]

# Setup slack by unit
# Register data pins and output ports at the slow corner, with the flow's
# constraints on propagated clocks and the routed database's own extraction.
set ::clock_tree_built 1
if {[catch {
    read_kit_libs [sram_masters_in_block]
    read_flow_sdc
    set_kit_rc
    read_spef -corner slow $spef_path
} message]} {
    missing "libraries, constraints or parasitics: $message"
    give_up
}
suppress_message STA 1010
set endpoints [dict create]
set worst_focus {}
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    set name [get_full_name $pin]
    set unit [unit_of $name]
    if {![dict exists $endpoints $unit]} { dict set endpoints $unit {0 1e30 0 0.0} }
    lassign [dict get $endpoints $unit] count worst failing total
    dict set endpoints $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$failing + ($slack < 0)}] \
        [expr {$total + min(0.0, $slack)}]]
    if {$unit eq $focus_unit} { lappend worst_focus [list $name $slack $pin] }
}
foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {![dict exists $endpoints ports]} { dict set endpoints ports {0 1e30 0 0.0} }
    lassign [dict get $endpoints ports] count worst failing total
    dict set endpoints ports [list [incr count] [expr {min($worst, $slack)}] [expr {$failing + ($slack < 0)}] [expr {$total + min(0.0, $slack)}]]
}
if {![dict exists $endpoints $focus_unit]} {
    missing "timed endpoints in $focus_unit"
    give_up
}
lassign [stage_slack] wns tns hold
say ""
say [format "Setup slack at the slow corner by unit (block WNS %.3f ns, TNS %.3f ns)" $wns $tns]
say [format "  %-16s %9s %10s %9s %10s" unit endpoints "worst ns" failing "TNS ns"]
set ranked {}
dict for {unit entry} $endpoints { lappend ranked [list $unit {*}$entry] }
foreach entry [lsort -real -index 2 $ranked] {
    lassign $entry unit count worst failing total
    say [format "  %-16s %9d %10.3f %9d %10.3f" $unit $count $worst $failing $total]
}
say "  worst $focus_unit endpoints:"
foreach entry [lrange [lsort -real -index 1 $worst_focus] 0 $shown-1] {
    lassign $entry name slack pin
    set path [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    set start [expr {[llength $path] ? [get_full_name [get_property [lindex $path 0] startpoint]] : "-"}]
    say [format "    %8.3f  %s  from %s" $slack $name $start]
}

file mkdir [file dirname $report_path]
set handle [open $report_path w]
puts $handle [join $lines \n]
close $handle
puts "report written to $report_path"
if {[llength $missing]} {
    puts "padding density: FAIL ([llength $missing] missing)"
    exit 1
}
puts "padding density: PASS"
