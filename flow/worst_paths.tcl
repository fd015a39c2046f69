# Worst setup endpoints at the slow corner, with the pin locations along each path
source $::env(FLOW_DIR)/setup.tcl

set database $::env(PATHS_ODB)
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
set list_file $::env(PATHS_LIST)
set points_file $::env(PATHS_POINTS)
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20}]
set clock_tree_built [expr {[info exists ::env(PATHS_CLOCK_TREE)] ? $::env(PATHS_CLOCK_TREE) : 1}]

if {![file exists $database]} { error "no database $database" }
if {$spef ne "" && ![file exists $spef]} { error "no parasitics $spef" }
open_stage $database $clock_tree_built
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics
# read_stage_spef writes its scaled copies beside the file that it reads, so
# it reads a link in the output folder rather than the stage's SPEF.
if {$spef ne ""} {
    set link [file join [file dirname $points_file] [file rootname [file tail $points_file]].spef]
    file delete $link
    file link -symbolic $link [file normalize $spef]
    read_stage_spef $link
    file delete $link
    set parasitics "extracted, $spef"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Totals first: a later slack query can free the path ends
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# One path for each endpoint, worst first over every path group
set ends [find_timing_paths -path_delay max -corner slow -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
set ends [lrange $ends 0 [expr {$count - 1}]]
if {[llength $ends] == 0} { error "no constrained setup path in $database" }

proc pin_location {pin} {
    global block
    set object [sta::sta_to_db_pin $pin]
    if {[string match *dbITerm $object]} {
        lassign [$object getAvgXY] found x y
        if {$found} { return [list $x $y] }
        set box [[$object getInst] getBBox]
    } else {
        set port [$block findBTerm [get_full_name $pin]]
        if {$port eq "NULL"} { error "no pin or port [get_full_name $pin] in the database" }
        set box [$port getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set list_handle [open $list_file w]
set points_handle [open $points_file w]
puts $list_handle "Worst setup endpoints at the slow corner"
puts $list_handle "database    $database"
puts $list_handle "parasitics  $parasitics"
puts $list_handle "constraints $::env(FLOW_SDC)"
puts $list_handle "clocks      [expr {$clock_tree_built ? {propagated} : {ideal}}]"
puts $list_handle [format "worst setup slack %.3f ns, total negative slack %.3f ns" $worst $total]
puts $list_handle ""
puts $list_handle [format "%-4s %8s %6s  %-60s %s" rank "slack" cells startpoint endpoint]

set rank 0
foreach end $ends {
    incr rank
    set slack [sta::time_sta_ui [$end slack]]

    # The path lists its pins from the endpoint back through the clock
    # network, and the data path begins at the start path's pin.
    set start_pin [[[$end path] start_path] pin]
    set pins {}
    foreach pin [[$end path] pins] {
        lappend pins $pin
        if {$pin eq $start_pin} break
    }
    set pins [lreverse $pins]
    set start [get_full_name [lindex $pins 0]]
    set finish [get_full_name [lindex $pins end]]
    set cells {}
    set points {}
    foreach pin $pins {
        set point [pin_location $pin]
        if {$point ne [lindex $points end]} { lappend points $point }
        set object [sta::sta_to_db_pin $pin]
        if {[string match *dbITerm $object]} {
            set name [[$object getInst] getName]
            if {$name ni $cells} { lappend cells $name }
        }
    }
    puts $list_handle [format "%-4d %8.3f %6d  %-60s %s" $rank $slack [llength $cells] $start $finish]
    puts $points_handle [format "path %d %.3f %s %s" $rank $slack $start $finish]
    foreach point $points {
        lassign $point x y
        puts $points_handle [format "point %.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
close $list_handle
close $points_handle
puts "worst paths: $rank endpoints, worst slack [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]] ns ($parasitics)"
