# Holds the kdet LEF abstract to the reserved Metal5 tracks: every band open, the rest of Metal5 covered
foreach {name value} {FLOW_DIR flow BUILD_DIR build/kdet DESIGN_TOP kdet THREADS 4} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
source $::env(FLOW_DIR)/settings.tcl
set lef_path $::env(ABSTRACT_LEF)
set odb_path $::env(VIEW_ODB)

proc fail {message} {
    puts "abstract check: FAIL, $message"
    exit 1
}
if {![file exists $lef_path]} { fail "no abstract $lef_path" }
if {![file exists $odb_path]} { fail "no database $odb_path" }

# Track positions from the layout
set database [odb::dbDatabase_create]
odb::read_db $database $odb_path
set block [[$database getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set layer [[$database getTech] findLayer $reserved_layer]
set pitch [expr {round($track_pitch_y * $dbu)}]
set period [expr {$reserved_period * $pitch}]
set clearance [expr {round($reserved_width * $dbu / 2) + [$layer getSpacing]}]
set die [$block getDieArea]
set centre [expr {[[$block getCoreArea] yMin] + $reserved_phase * $pitch}]
while {$centre - $period > [$die yMin]} { set centre [expr {$centre - $period}] }
set bands {}
for {} {$centre < [$die yMax]} {incr centre $period} {
    lappend bands [list [expr {$centre - $clearance}] [expr {$centre + $clearance}]]
}

# Metal5 shapes of the abstract, as {section x1 y1 x2 y2} in database units
set handle [open $lef_path]
set lines [split [read $handle] \n]
close $handle
set size ""
set shapes {}
set section ""
set current ""
foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
    } elseif {[regexp {^\s*PIN\s} $line]} {
        set section pin
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set section obstruction
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set current $name
    } elseif {[regexp {^\s*(RECT|POLYGON)\s+([-0-9.\s]+);} $line -> kind numbers] && $current eq $reserved_layer} {
        set xs {}
        set ys {}
        foreach {x y} $numbers {
            lappend xs [expr {round($x * $dbu)}]
            lappend ys [expr {round($y * $dbu)}]
        }
        lappend shapes [list $section [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    } elseif {[regexp {^\s*(RECT|POLYGON)\s} $line] && $current eq $reserved_layer} {
        fail "line not understood: $line"
    }
}
if {$size eq ""} { fail "no SIZE in $lef_path" }
lassign $size width height
if {$width != [$die dx] || $height != [$die dy]} { fail "SIZE [join $size { by }] differs from the die" }

# Bands that a shape reaches into
set covered {}
foreach shape $shapes {
    lassign $shape section x1 y1 x2 y2
    foreach band $bands {
        if {$y1 < [lindex $band 1] && $y2 > [lindex $band 0]} {
            lappend covered [format "%s (%.3f %.3f) (%.3f %.3f)" $section [expr {$x1 / double($dbu)}] \
                [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
            break
        }
    }
}

# Stretches between the bands that no full-width obstruction covers
set spans {}
foreach shape $shapes {
    lassign $shape section x1 y1 x2 y2
    if {$section eq "obstruction" && $x1 <= 0 && $x2 >= $width} { lappend spans [list $y1 $y2] }
}
set spans [lsort -integer -index 0 $spans]
proc uncovered {low high} {
    foreach span $::spans {
        lassign $span y1 y2
        if {$y1 > $low} break
        set low [expr {max($low, $y2)}]
    }
    return [expr {$low < $high}]
}
set open {}
set low 0
foreach band [concat $bands [list [list $height $height]]] {
    set high [expr {min([lindex $band 0], $height)}]
    if {$high > $low && [uncovered $low $high]} {
        lappend open [format "%.3f to %.3f" [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
    }
    set low [lindex $band 1]
}

puts "abstract $lef_path: [llength $bands] reserved bands, [llength $shapes] $reserved_layer shapes"
puts "bands covered: [llength $covered]"
foreach line [lrange $covered 0 9] { puts "  $line" }
puts "stretches without obstruction: [llength $open]"
foreach line [lrange $open 0 9] { puts "  $line" }
if {[llength $covered] || [llength $open]} { fail "[llength $covered] bands covered, [llength $open] stretches open" }
puts "abstract check: PASS"
