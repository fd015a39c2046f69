# Runs check_floorplan on damaged copies of the placed database; each must fail on its damage
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/kdet"}]
set placed_db $build/5_place.odb
set scratch $build/selftest
file mkdir $scratch

proc load_block {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    return [[$database getChip] getBlock]
}

# Each case: name, expected failure text, damage applied to the block
set cases {
    rotated_macro "only R0 and MX are allowed" {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED; $inst setOrient R90; $inst setPlacementStatus FIRM; break }
        }
    }
    moved_pin "pins off their edge" {
        set bterm [$block findBTerm sen_rgb_valid]
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        set width [$box getDX]
        set height [$box getDY]
        set die [$block getDieArea]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        set y [expr {([$die yMin] + [$die yMax]) / 2}]
        odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
        $bpin setPlacementStatus PLACED
    }
    open_reserved_track "reserved Metal5 tracks have no blockage" {
        set obstruction [lindex [$block getObstructions] 10]
        odb::dbObstruction_destroy $obstruction
    }
    missing_keepout "has no keep-out" {
        odb::dbBlockage_destroy [lindex [$block getBlockages] 0]
    }
}

set openroad_binary [info nameofexecutable]
set failed 0
set passed 0
foreach {name expected damage} $cases {
    set block [load_block $placed_db]
    eval $damage
    set damaged $scratch/$name.odb
    odb::write_db [$block getDataBase] $damaged
    set status [catch {exec env CHECK_DB=$damaged CHECK_MODES= $openroad_binary -no_splash -no_init -exit scripts/check_floorplan.tcl 2>@1} output]
    if {$status && [string first $expected $output] >= 0} {
        puts "selftest $name: check failed as required ($expected)"
        incr passed
    } else {
        puts "selftest $name: FAIL, the check did not report '$expected'"
        puts [join [lrange [split $output \n] end-15 end] \n]
        incr failed
    }
}
puts "selftest: $passed passed, $failed failed"
if {$failed} { exit 1 }
