# LEF abstract of kdet with the reserved Metal5 tracks open for the chip
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/views/wire_shapes.tcl
set output $::env(VIEW_OUT)

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer $reserved_layer]
set die [$block getDieArea]

# Reserved track blockages
# They keep the block's own router off the tracks and are no metal, so they are
# taken out before the abstract is written. The Metal5 obstruction is then
# drawn around the tracks instead.
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {$removed == 0} { error "no reserved track blockages on $reserved_layer" }
# Every layer the block uses is covered whole, so a chip router finds no
# gap over it. Metal5 is redrawn below with the reserved bands open.
write_abstract_lef -bloat_occupied_layers $output.raw

# Open bands
# A band is the track's wire with the Metal5 spacing on each side, so that
# a chip wire on the track meets no obstruction closer than the rule.
set pitch [expr {round($track_pitch_y * $dbu)}]
set period [expr {$reserved_period * $pitch}]
set clearance [expr {round($reserved_width * $dbu / 2) + [$layer getSpacing]}]
set centre [expr {[[$block getCoreArea] yMin] + $reserved_phase * $pitch}]
while {$centre - $period > [$die yMin]} { set centre [expr {$centre - $period}] }
set first $centre
set bands {}
for {} {$centre < [$die yMax]} {incr centre $period} {
    lappend bands [list [expr {$centre - $clearance}] [expr {$centre + $clearance}]]
}
set last [expr {$centre - $period}]
puts "open bands on $reserved_layer: [llength $bands], [format %.2f [expr {2 * $clearance / double($dbu)}]] um each"

proc in_band {y1 y2} {
    global first last period clearance
    set track [expr {max(0, int(floor(double($y1 - $clearance - $first) / $period)) + 1)}]
    set centre [expr {$first + $track * $period}]
    return [expr {$centre <= $last && $centre - $clearance < $y2 && $centre + $clearance > $y1}]
}
proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Metal5 obstruction around the bands
set left [microns [$die xMin]]
set right [microns [$die xMax]]
set cover {}
set low [$die yMin]
foreach band $bands {
    if {[lindex $band 0] > $low} { lappend cover "      RECT  $left [microns $low] $right [microns [lindex $band 0]] ;" }
    set low [lindex $band 1]
}
if {$low < [$die yMax]} { lappend cover "      RECT  $left [microns $low] $right [microns [$die yMax]] ;" }

# Block metal in the bands
# The writer merges the Metal5 straps over a macro into one rectangle, which
# would close the bands there, so its Metal5 shapes are replaced by the cover
# and by every shape of the layout that reaches into a band. Such a shape
# means the track is not free, and the abstract check then fails.
set kept {}
proc keep {x1 y1 x2 y2} {
    if {[in_band $y1 $y2]} { lappend ::kept "      RECT  [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;" }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            lassign $shape kind shape_layer x1 y1 x2 y2
            if {$shape_layer eq $layer} { keep $x1 $y1 $x2 $y2 }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $layer} { keep [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            lassign [$box getViaXY] x y
            foreach via_box [$via getBoxes] {
                if {[$via_box getTechLayer] eq $layer} {
                    keep [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer} { keep [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
        }
    }
}
set master_boxes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $master_boxes [$master getName]]} {
        set boxes {}
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $layer} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $layer} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                }
            }
        }
        dict set master_boxes [$master getName] $boxes
    }
    foreach box [dict get $master_boxes [$master getName]] {
        set rect [odb::Rect {*}$box]
        [$inst getTransform] apply $rect
        keep [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}

# Obstruction section
set handle [open $output.raw]
set lines [split [read $handle] \n]
close $handle
set result {}
set in_obstruction 0
set found_obstruction 0
set current ""
foreach line $lines {
    if {!$in_obstruction} {
        lappend result $line
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
            set found_obstruction 1
        }
        continue
    }
    if {[regexp {^\s*END\s*$} $line]} {
        lappend result "    LAYER $reserved_layer ;" {*}$cover {*}$kept $line
        set in_obstruction 0
        continue
    }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> current]} {
        if {$current ne $reserved_layer} { lappend result $line }
        continue
    }
    if {$current ne $reserved_layer} {
        lappend result $line
        continue
    }
    if {![regexp {^\s*(RECT|POLYGON)\s} $line]} { error "abstract line not understood: $line" }
}
if {!$found_obstruction} { error "the abstract has no OBS section" }
set handle [open $output w]
puts -nonewline $handle [join $result \n]
close $handle
file delete $output.raw
puts "abstract: [llength $cover] $reserved_layer cover rectangles, [llength $kept] block shapes in the bands"
