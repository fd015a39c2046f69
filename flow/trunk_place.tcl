# Trunk cells off the Metal4 supply straps
# In the trunk layers pass a trunk pin is reached only by a via stack from
# Metal1 up to Metal4, since Metal2 and Metal3 lie outside its range. A pin
# under a Metal4 strap, or within a via's spacing of it, then has no legal
# stack: on the trunk-3 trial, 218 of the pass's last router markers were
# trunk wires on the VDD or VSS straps, every one within 1.5 um of a trunk
# pin, and 319 of the 4,526 trunk pins lay under a strap. So before that
# pass the cells with such a pin move sideways, out of a zone of the strap
# and a margin on each side, with every other cell locked.

# A trunk pin needs its stack's Via3 this far from a Metal4 strap's edge
# (spacing 0.21 um and half the via's Metal4 enclosure, rounded up), on a
# part of the pin at least a track wide
set strap_margin 0.5
set pin_free_width 0.48

# Metal4 supply straps, as {x0 x1 y0 y1} in database units
proc strap_zones {layer_name margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($margin * $dbu)}]
    set zones {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no supply net $name" }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                if {[$box getDY] < 10 * [$box getDX]} continue
                lappend zones [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] \
                    [$box yMin] [$box yMax]]
            }
        }
    }
    if {![llength $zones]} { error "no upright $layer_name supply straps found" }
    return $zones
}

# A pin is clear when it lies outside every zone, or when the part of it
# outside a zone that it crosses is at least a track wide
proc pin_clear {box zones free_width} {
    foreach zone $zones {
        lassign $zone zx0 zx1 zy0 zy1
        if {[$box xMax] <= $zx0 || [$box xMin] >= $zx1 || [$box yMax] <= $zy0 || [$box yMin] >= $zy1} continue
        set left [expr {min([$box xMax], $zx0) - [$box xMin]}]
        set right [expr {[$box xMax] - max([$box xMin], $zx1)}]
        if {max($left, $right) < $free_width} { return 0 }
    }
    return 1
}

# Standard cells with a trunk pin that is not clear
proc blocked_trunk_cells {trunks zones free_width} {
    set cells [dict create]
    foreach net $trunks {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {![pin_clear [$iterm getBBox] $zones $free_width]} { dict set cells [$inst getName] $inst }
        }
    }
    return [dict values $cells]
}

# A cell mirrored about its upright axis keeps its place and footprint, and
# its pins move across it: that clears many of them without a move.
proc flip_blocked_cells {cells zones free_width} {
    array set mirror {R0 MY MY R0 MX R180 R180 MX}
    set flipped {}
    set blocked {}
    foreach inst $cells {
        set orient [$inst getOrient]
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setOrient $mirror($orient)
        $inst setLocation $x $y
        set clear 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $::trunk_names [$net getName]]} continue
            if {![pin_clear [$iterm getBBox] $zones $free_width]} { set clear 0 }
        }
        if {$clear} {
            lappend flipped $inst
        } else {
            $inst setOrient $orient
            $inst setLocation $x $y
            lappend blocked $inst
        }
    }
    return [list $flipped $blocked]
}

# Moves the blocked cells out of the zones: first by mirroring them in
# place, then the rest by the legalizer, with placement blockages over the
# zones and every other cell locked; the blockages go again after it.
# Returns the cells that were mirrored or moved.
proc move_trunk_cells {trunks zones free_width} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::trunk_names [dict create]
    foreach net $trunks { dict set ::trunk_names [$net getName] 1 }
    set blocked [blocked_trunk_cells $trunks $zones $free_width]
    lassign [flip_blocked_cells $blocked $zones $free_width] flipped cells
    puts "trunk cells off the straps: [llength $blocked] blocked, [llength $flipped] cleared by mirroring"
    set moving [dict create]
    foreach inst $cells { dict set moving [$inst getName] 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moving [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set blockages {}
    foreach zone $zones {
        lassign $zone zx0 zx1 zy0 zy1
        lappend blockages [odb::dbBlockage_create $block $zx0 $zy0 $zx1 $zy1]
    }
    set before [dict create]
    foreach inst $cells { dict set before [$inst getName] [$inst getLocation] }
    detailed_placement
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set largest 0.0
    foreach inst $cells {
        lassign [dict get $before [$inst getName]] x0 y0
        lassign [$inst getLocation] x1 y1
        set largest [expr {max($largest, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
    }
    set left [llength [blocked_trunk_cells $trunks $zones $free_width]]
    puts [format "trunk cells off the straps: %d moved, largest move %.2f um, %d still blocked" \
        [llength $cells] $largest $left]
    if {$left} { error "$left trunk cells still have a pin under a Metal4 strap" }
    return [concat $flipped $cells]
}
