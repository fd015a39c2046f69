# One routing pass of the trunk stage, in an openroad process of its own
# Started by flow/trunk_route.tcl and flow/trunk_cleanup.tcl with
#   TRUNK_PASS       first: the trunk nets alone, on Metal4 and Metal5, on a
#                    database without other wires (the trunks unrouted, or
#                    some of them after antenna diodes), every other net's
#                    guides held back for the pass;
#                    trunks: the trunk nets routable on Metal4 and Metal5
#                    alone, every other wire FIXED;
#                    others: the trunk nets FIXED, every other net routable
#                    on the signal range
#   TRUNK_PASS_IN    database read, under the build folder, without .odb
#   TRUNK_PASS_OUT   database written
#   TRUNK_PASS_NAME  name of the router's report and of the marker counts
#   TRUNK_PASS_ITER  the router's last iteration
# The router neither reports nor repairs a violation between two FIXED or
# supply shapes, so each pass sees only what touches its routable nets: a
# first or trunks pass sees trunk against trunk, supply, cell and fixed
# signal wire; an others pass sees signal against everything. The marker
# counts by class go to reports/NAME_classes.txt.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/trunk_layers.tcl

set mode $::env(TRUNK_PASS)
set name $::env(TRUNK_PASS_NAME)
if {$mode ni {first trunks others}} { error "TRUNK_PASS must be first, trunks or others, not $mode" }
read_db $build/$::env(TRUNK_PASS_IN).odb
set block [ord::get_db_block]
set trunks [trunk_nets {clk reg_clk}]
set trunk_names [dict create]
foreach net $trunks { dict set trunk_names [$net getName] 1 }
set start [clock seconds]

# Markers of a router report by class of the nets named: trunk-trunk,
# trunk-supply, trunk-signal, trunk (one trunk net alone, or with a cell or
# obstruction), signal-signal, signal-supply, signal, other
proc marker_classes {report trunk_names} {
    set counts [dict create trunk-trunk 0 trunk-supply 0 trunk-signal 0 trunk 0 \
        signal-signal 0 signal-supply 0 signal 0 other 0]
    set handle [open $report]
    set text [read $handle]
    close $handle
    set total [regexp -all -line {^\s*violation type} $text]
    set classified 0
    foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        set kinds {}
        foreach {m net} [regexp -all -inline {net:(\S+)} $sources] {
            if {$net in {VDD VSS}} {
                lappend kinds supply
            } elseif {[dict exists $trunk_names $net]} {
                lappend kinds trunk
            } else {
                lappend kinds signal
            }
        }
        set kinds [lsort -unique $kinds]
        if {[llength $kinds] == 1 && [regexp -all {net:} $sources] >= 2} { set kinds [list $kinds $kinds] }
        switch -- [join $kinds -] {
            trunk-trunk { set class trunk-trunk }
            supply-trunk { set class trunk-supply }
            signal-trunk { set class trunk-signal }
            signal-signal { set class signal-signal }
            signal-supply { set class signal-supply }
            trunk { set class trunk }
            signal { set class signal }
            default { set class other }
        }
        dict incr counts $class
        incr classified
    }
    if {$classified != $total} { error "$report: $total markers, $classified with sources" }
    return $counts
}

# Metal4 strips along the top and bottom edges of the macros, for the
# passes that route trunks
# On the first run of this pass with new global routes, one trunk came
# along Metal5 on the last track below its guide's tile row, 0.5 um above
# the top edge of u_moments.u_moment2.u_macro, and turned down to Metal4
# there: the router's Metal Spacing marker against the macro stayed through
# 40 iterations. Metal4 within strip_depth of such an edge is closed to the
# trunks. On their own the strips did not move the turn (the router shorted
# one instead); the macro edge regions of flow/trunk_route.tcl keep the
# turns a tile away, and the strips stay as a bound on what a pass may
# draw there. They are obstructions of this process alone and are not
# written.
set strip_depth 0.45
proc macro_edge_strips {layer_name depth} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set reach [expr {round($depth * [$block getDbUnitsPerMicron])}]
    set strips {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend strips [odb::dbObstruction_create $block $layer [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]
        lappend strips [odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]
    }
    return $strips
}

# Metal5 bands round the reserved tracks, for the same passes
# A trunk must stay the rule's 0.42 um from a chip wire on a reserved
# track, but a wire on the track beside it (4n+1 or 4n+3) lies 0.22 um
# away, and the obstruction of flow/pdn.tcl is only as wide as the chip's
# wire. Each band is that wire grown by the rule's spacing less the default
# spacing, 0.62 um in all. A trunk that keeps only the default 0.21 um from
# a band then keeps 0.42 um from the chip's wire, and one that keeps the
# rule's spacing from it can still use track 4n, 0.43 um away. The bands
# are not written, so that signal nets keep tracks 4n+1 and 4n+3.
proc reserved_track_bands {} {
    global reserved_layer reserved_period reserved_phase track_pitch_y
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $reserved_layer]
    set rule [$block findNonDefaultRule clock_trunk]
    if {$rule eq "NULL" || [$rule getLayerRule $layer] eq "NULL"} { error "no clock_trunk rule on $reserved_layer" }
    set half [expr {[$layer getWidth] / 2 + [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
    set step [expr {round($reserved_period * $track_pitch_y * $dbu)}]
    set die [$block getDieArea]
    set centre [expr {[[$block getCoreArea] yMin] + round($reserved_phase * $track_pitch_y * $dbu)}]
    while {$centre - $step > [$die yMin]} { incr centre -$step }
    set bands {}
    for {} {$centre < [$die yMax]} {incr centre $step} {
        lappend bands [odb::dbObstruction_create $block $layer [$die xMin] [expr {max([$die yMin], $centre - $half)}] \
            [$die xMax] [expr {min([$die yMax], $centre + $half)}]]
    }
    return $bands
}

if {$mode in {first trunks}} {
    set strips [macro_edge_strips Metal4 $strip_depth]
    puts "$name: [llength $strips] Metal4 strips of $strip_depth um along the macro edges"
    set bands [reserved_track_bands]
    set dbu [$block getDbUnitsPerMicron]
    set band_box [[lindex $bands 0] getBBox]
    puts [format "%s: %d %s bands of %.2f um round the reserved tracks, the lowest from y = %.2f to %.2f um" \
        $name [llength $bands] $reserved_layer [expr {[$band_box getDY] / double($dbu)}] \
        [expr {[$band_box yMin] / double($dbu)}] [expr {[$band_box yMax] / double($dbu)}]]
}

if {$mode eq "first"} {
    set others {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $trunk_names [$net getName]]} continue
        if {[$net getWire] ne "NULL"} { error "$name: net [$net getName] has a wire before the first pass" }
        lappend others $net
    }
    # After antenna diodes (flow/trunk_diodes.tcl) the trunks that kept
    # their wires are routable too, so that the router may move them for the
    # ones that it routes again.
    foreach net $trunks { set_wire_type $net ROUTED }
    set held_others [hold_all_guides $others]
    set held_guides [hold_guides_above $trunks $clock_max_layer]
    puts "$name: $clock_min_layer-$clock_max_layer for [llength $trunks] trunk nets alone, [llength $others] other nets held back with [llength $held_others] guides"
    set_routing_layers -signal $clock_min_layer-$clock_max_layer
    detailed_route -no_pin_access -droute_end_iter $::env(TRUNK_PASS_ITER) -verbose 1 \
        -output_drc $reports/${name}_drc.rpt
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
    restore_guides $held_guides
    restore_all_guides $held_others
} elseif {$mode eq "trunks"} {
    set others [routed_nets_except $trunks]
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[dict exists $trunk_names [$net getName]]} continue
        if {[llength [$net getGuides]]} { lappend unrouted $net }
    }
    foreach net $trunks { set_wire_type $net ROUTED }
    foreach net $others { set_wire_type $net FIXED }
    set held_guides [hold_guides_above [concat $others $unrouted $trunks] $clock_max_layer]
    puts "$name: $clock_min_layer-$clock_max_layer for [llength $trunks] trunk nets and [llength $unrouted] unrouted nets, [llength $others] nets fixed, [llength $held_guides] guides held back"
    set_routing_layers -signal $clock_min_layer-$clock_max_layer
    detailed_route -no_pin_access -droute_end_iter $::env(TRUNK_PASS_ITER) -verbose 1 \
        -output_drc $reports/${name}_drc.rpt
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
    foreach net $others { set_wire_type $net ROUTED }
    restore_guides $held_guides
} else {
    foreach net $trunks { set_wire_type $net FIXED }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
    detailed_route -no_pin_access -droute_end_iter $::env(TRUNK_PASS_ITER) -verbose 1 \
        -output_drc $reports/${name}_drc.rpt
}
if {$mode in {first trunks}} {
    foreach strip $strips { odb::dbObstruction_destroy $strip }
    foreach band $bands { odb::dbObstruction_destroy $band }
}
# The trunks stay FIXED in the database written, so that a later pass or
# the antenna passes keep them; the cleanup stage marks them ROUTED at its end.
foreach net $trunks { set_wire_type $net FIXED }

set counts [marker_classes $reports/${name}_drc.rpt $trunk_names]
set handle [open $reports/${name}_classes.txt w]
puts $handle $counts
close $handle
puts "$name: markers by class: $counts"
puts "$name: [expr {[clock seconds] - $start}] s"
write_db $build/$::env(TRUNK_PASS_OUT).odb
