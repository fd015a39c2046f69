# Routing usage per tile from the gcell grid that the global router keeps in the database
# The stored usage includes the capacity taken by blockages (macros, straps,
# reserved tracks), so a gcell under a macro reads full on Metal2 to Metal4
# whatever crosses it.
set database $::env(CONGESTION_ODB)
set output $::env(CONGESTION_OUT)
set tile [expr {[info exists ::env(CONGESTION_TILE)] ? $::env(CONGESTION_TILE) : 2}]
set layer_names [expr {[info exists ::env(CONGESTION_LAYERS)] ? $::env(CONGESTION_LAYERS) : ""}]

if {![file exists $database]} { error "no database $database" }
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "$database holds no gcell grid: global routing has not run on it" }
set xs [$grid getGridX]
set ys [$grid getGridY]
if {[llength $xs] < 2 || [llength $ys] < 2} { error "$database has an empty gcell grid" }

# Layers and directions
if {$layer_names eq ""} {
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} { lappend layer_names [$layer getName] }
    }
}
set layers {}
foreach name $layer_names {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { error "no routing layer $name" }
    lappend layers $layer
}

# Gcell edges, the die edge closing the last one
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]

set handle [open $output.partial w]
puts $handle "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
puts $handle [format "grid %d %d %d %.2f" $columns $rows $tile [expr {([lindex $xs 1] - [lindex $xs 0]) / double($dbu)}]]

# Macros
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    puts $handle [format "macro %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$master getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Usage by direction
# Layers that the router never gave capacity add nothing, so Metal1 and
# TopMetal2 drop out of the sums on their own.
set used_layers {}
set total_usage 0
set total_capacity 0
set overflow 0
for {set row 0} {$row < $rows} {incr row $tile} {
    for {set column 0} {$column < $columns} {incr column $tile} {
        array set usage {HORIZONTAL 0 VERTICAL 0}
        array set capacity {HORIZONTAL 0 VERTICAL 0}
        for {set y $row} {$y < min($row + $tile, $rows)} {incr y} {
            for {set x $column} {$x < min($column + $tile, $columns)} {incr x} {
                foreach layer $layers {
                    set cell_capacity [$grid getCapacity $layer $x $y]
                    if {$cell_capacity <= 0} continue
                    set cell_usage [$grid getUsage $layer $x $y]
                    set direction [$layer getDirection]
                    set usage($direction) [expr {$usage($direction) + $cell_usage}]
                    set capacity($direction) [expr {$capacity($direction) + $cell_capacity}]
                    if {$cell_usage > $cell_capacity} { incr overflow }
                    dict set used_layers [$layer getName] 1
                }
            }
        }
        set ratios {}
        foreach direction {HORIZONTAL VERTICAL} {
            if {$capacity($direction) > 0} {
                lappend ratios [format %.4f [expr {double($usage($direction)) / $capacity($direction)}]]
            } else {
                lappend ratios -1
            }
        }
        set total_usage [expr {$total_usage + $usage(HORIZONTAL) + $usage(VERTICAL)}]
        set total_capacity [expr {$total_capacity + $capacity(HORIZONTAL) + $capacity(VERTICAL)}]
        set right [expr {min($column + $tile, $columns)}]
        set top [expr {min($row + $tile, $rows)}]
        puts $handle [format "tile %.3f %.3f %.3f %.3f %s %s" \
            [expr {[lindex $xs $column] / double($dbu)}] [expr {[lindex $ys $row] / double($dbu)}] \
            [expr {[lindex $xs $right] / double($dbu)}] [expr {[lindex $ys $top] / double($dbu)}] {*}$ratios]
    }
}
puts $handle "layers [dict keys $used_layers]"
puts $handle "overflow $overflow"
close $handle

if {$total_capacity == 0} { error "no routing capacity on [join $layer_names {, }] in $database" }
if {$total_usage == 0} { error "the gcell grid of $database shows no usage on [join $layer_names {, }]" }
file rename -force $output.partial $output
puts [format "congestion: %d x %d gcells, tiles of %d, layers %s, usage %.1f%% of capacity, %d gcell layers over capacity" \
    $columns $rows $tile [join [dict keys $used_layers] ,] [expr {100.0 * $total_usage / $total_capacity}] $overflow]
