# Power grid: Metal1 rails, Metal4 and TopMetal1 upright, narrow Metal5 straps
source $::env(FLOW_DIR)/setup.tcl

open_stage $build/3_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y1 [expr {[$core yMin] / double($dbu)}]

# Supply nets
foreach {name type} {VDD POWER VSS GROUND} {
    if {[$block findNet $name] eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSpecial
        $net setSigType $type
    }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal5 strap positions
# A strap of at most 1.0 um fits between two reserved tracks when it is
# centred two tracks away from each, on track 4n from the core edge. VDD and VSS alternate every half strap period.
set period [expr {$reserved_period * $track_pitch_y}]
set strap_pitch [expr {$metal5_strap_period * $period}]
set strap_spacing [expr {$metal5_strap_period / 2 * $period - $metal5_strap_width}]
# Over a macro the straps are twice as dense, and the VDD to VSS distance
# stays a whole number of reserved-track periods.
set macro_strap_periods [expr {$metal5_strap_period / 2}]
set macro_strap_pitch [expr {$macro_strap_periods * $period}]
set macro_strap_spacing [expr {$macro_strap_periods / 2 * $period - $metal5_strap_width}]
# pdngen measures a stripe's offset to its centre line.
proc strap_offset {base} {
    global core_y1 period metal5_strap_width reserved_phase reserved_period track_pitch_y
    set centre_phase [expr {(($reserved_phase + $reserved_period / 2) % $reserved_period) * $track_pitch_y}]
    set centre [expr {$core_y1 + $centre_phase}]
    while {$centre < $base + $metal5_strap_width} { set centre [expr {$centre + $period}] }
    return [expr {$centre - $base}]
}

# Core grid
# Rails join the TopMetal1 straps through Metal4 stripes under them and the
# Metal5 straps, never by a stack from Metal1 to TopMetal1, because a quarter
# of the rails lie on a reserved Metal5 track.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $metal4_strap_width -pitch $topmetal1_strap_pitch \
    -offset [expr {$topmetal1_strap_pitch / 4}] -spacing [expr {$topmetal1_strap_pitch / 2 - $metal4_strap_width}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $strap_pitch \
    -offset [strap_offset $core_y1] -spacing $strap_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -offset [expr {$topmetal1_strap_pitch / 4}] \
    -spacing [expr {$topmetal1_strap_pitch / 2 - $topmetal1_strap_width}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids
# Each macro gets Metal5 straps across its upright Metal4 supply pins. The
# macros sit on the strap period, so one offset serves every instance.
set sram_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$master getName]
    if {[dict exists $sram_masters $name]} continue
    dict set sram_masters $name [strap_offset [expr {[[$inst getBBox] yMin] / double($dbu)}]]
}
dict for {name offset} $sram_masters {
    define_pdn_grid -name $name -macro -cells $name -halo "$side_halo $side_halo" -voltage_domains CORE
    add_pdn_stripe -grid $name -layer Metal5 -width $metal5_strap_width -pitch $macro_strap_pitch \
        -offset $offset -spacing $macro_strap_spacing
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

if {[catch {pdngen} message]} { write_stage 4_pdn_failed; error $message }
# Reserved Metal5 tracks
# Blocked over the whole outline, one obstruction per track, as wide as a
# minimum wire so that the neighbouring tracks stay usable. They are made
# after pdngen, which drops every Metal5 stripe when they already exist;
# the straps were placed between them above.
set reserved [[[ord::get_db] getTech] findLayer $reserved_layer]
set die [$block getDieArea]
# Counted in database units, so that a track on the die edge is left out.
set step [expr {round($period * $dbu)}]
set half_band [expr {round($reserved_width * $dbu / 2)}]
set first [expr {round(($core_y1 + $reserved_phase * $track_pitch_y) * $dbu)}]
while {$first - $step > [$die yMin]} { incr first -$step }
set reserved_count 0
for {set y $first} {$y < [$die yMax]} {incr y $step} {
    odb::dbObstruction_create $block $reserved [$die xMin] [expr {$y - $half_band}] [$die xMax] [expr {$y + $half_band}]
    incr reserved_count
}
set first [expr {$first / double($dbu)}]
set handle [open $reports/reserved_tracks.txt w]
puts $handle [format "metal5_reserved_tracks %d at y = %.2f + %.2f n um, Metal5 track index 4n+%d counted from the core edge at y = %.2f" \
    $reserved_count $first $period $reserved_phase $core_y1]
close $handle
puts [exec cat $reports/reserved_tracks.txt]

write_stage 4_pdn
