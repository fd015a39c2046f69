# Trunk stage, first part: the closure round's database routed again from
# its global routes, the clock trunks first, alone on Metal4 and Metal5
# Passes on the routed database that moved only the trunks (trunk-1 to
# trunk-4, runs/2026-12-26-trunk-stage.rst) left trunks without room for a
# via stack from a Metal1 pin to Metal4 between the fixed wires of other
# nets: 77 markers at 33 places on trunk-4, most between the input and
# output stacks of one trunk buffer. Routed before every other net, the
# 1,199 trunks of the global-routed database took Metal4 and Metal5 with
# 2 markers left (the probe in the same record). So this stage takes every
# wire away, makes the global routes again, routes the trunks alone
# (flow/trunk_pass.tcl, mode first), and flow/trunk_cleanup.tcl routes the
# other nets around them.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/trunk_layers.tcl
source $::env(FLOW_DIR)/trunk_place.tcl
# Iterations of the first pass
set first_pass_iterations 40

open_stage $build/10_final.odb 1
set block [ord::get_db_block]
set trunks [trunk_nets {clk reg_clk}]
set start [clock seconds]

# Global routing tiles, from the closure round's guides: the smallest
# side of a guide on a trunk net
proc tile_size {trunks} {
    set size 0
    foreach net $trunks {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set side [expr {min([$box dx], [$box dy])}]
            if {$size == 0 || $side < $size} { set size $side }
        }
    }
    if {$size <= 0} { error "no guides on the trunk nets to take the tile size from" }
    return $size
}

# Metal4 over the top and bottom edges of the macros
# In the probe the last 2 markers stayed through 40 iterations: a trunk's
# guide came along Metal5 over the top edge of u_moments.u_moment2.u_macro
# and turned to Metal4 in the tile row that the macro covers to 0.86 um of
# its 7.2 um, where the macro's Metal4 pins reach to its edge, so the only
# legal Via4 sites lay on one Metal5 track; the router put Metal4 onto the
# macro's VDD and VSS pins. The global router counts such a tile's free
# tracks but not where its vias can land. So Metal4 gets no capacity from
# the tile row on a top edge to the row above it, nor from the row below a
# bottom edge's row into it; a trunk then turns to Metal4 a row farther
# out. That alone was not enough: up to eight trunks with the clock rule's
# double spacing run together along the top edge of u_moment2 from a
# cluster of clock buffers at its north-east corner to a turn north at
# x = 430 to 440 um, the row above the edge's row held them in the global
# routes, and the detailed router took the last Metal5 track below that
# row, 0.5 um from the edge, for one of them, with a Metal Spacing marker
# that stayed through 40 iterations (and a short against the strips of
# flow/trunk_pass.tcl when they were in place). So Metal5 also gets no
# capacity along the row above a top edge's row, over the macro, and such
# a bundle runs a full tile or more from the edge. Taking Metal4 from two
# rows instead kept global routing from converging in 45 extra iterations.
# The router leaves the first and last tiles of a region at full capacity
# when it takes all of it, so each region reaches one tile beyond on every
# side. A first version that took the columns beside the macros as well
# cut the vertical streets between them: global routing ran 50 extra
# iterations, then dropped the clock rule of a trunk net (GRT-0273) and
# started again.
proc macro_edge_adjustments {tile} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set half [expr {$tile / 2}]
    set regions 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        # Tile columns that the macro spans in full: the streets beside it
        # keep their capacity. Region edges lie in the middle of tiles.
        set first [expr {([$box xMin] + $tile - 1) / $tile}]
        set last [expr {[$box xMax] / $tile - 1}]
        set x0 [expr {($first - 1) * $tile + $half}]
        set x1 [expr {($last + 1) * $tile + $half}]
        # Metal4: the tile row on the top edge, the row below the bottom
        # edge's row; Metal5: the row above the top edge's row
        set top [expr {[$box yMax] / $tile}]
        set bottom [expr {[$box yMin] / $tile - 1}]
        foreach {row layer} [list $top Metal4 $bottom Metal4 [expr {$top + 1}] Metal5] {
            set y0 [expr {($row - 1) * $tile + $half}]
            set y1 [expr {($row + 1) * $tile + $half}]
            if {$y0 < [$die yMin] || $y1 > [$die yMax] || $last < $first} continue
            set_global_routing_region_adjustment [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]] -layer $layer -adjustment 1.0
            incr regions
        }
    }
    return $regions
}

# Trunk cells off the Metal4 straps (flow/trunk_place.tcl). Every wire goes,
# and the global routes are made again with the settings of
# flow/global_route.tcl and the macro edge regions. Access points are
# computed with the signal range before the first pass narrows it.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
set tile [tile_size $trunks]
apply_padding
remove_fillers
set moved [move_trunk_cells $trunks [strap_zones Metal4 $strap_margin] [expr {round($pin_free_width * [$block getDbUnitsPerMicron])}]]
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
}
puts "trunk stage: [llength $moved] trunk cells mirrored or moved, $unrouted nets unrouted"
# GRT-0273 (Disabled NDR) only resets the net's cost inside the global
# router. The net keeps its rule in the database, and the detailed router
# still applies it.
assign_trunk_rule
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-$max_routing_layer $upper_adjustment
puts "trunk stage: tiles of [expr {$tile / double([$block getDbUnitsPerMicron])}] um, [macro_edge_adjustments $tile] macro edge regions"
global_route -congestion_iterations 50 -congestion_report_file $reports/trunk_global_route_congestion.rpt -verbose
pin_access

write_db $build/11_trunk_placed.odb
puts "trunk cells placed: [expr {[clock seconds] - $start}] s"

# The first pass and the trunks' antenna diodes, each in a process of its
# own (flow/trunk_pass.tcl, flow/trunk_diodes.tcl): after each first pass
# the trunks over the antenna ratio get diodes and a first pass routes them
# again, a bounded number of times, until none is over the ratio. The last
# first pass's database is 11_trunk_layers, and its marker counts are
# reports/trunk_layers_classes.txt.
set diode_rounds 2
proc first_pass {in out name} {
    global build reports first_pass_iterations
    set ::env(TRUNK_PASS) first
    set ::env(TRUNK_PASS_IN) $in
    set ::env(TRUNK_PASS_OUT) $out
    set ::env(TRUNK_PASS_NAME) $name
    set ::env(TRUNK_PASS_ITER) $first_pass_iterations
    file delete -force $reports/${name}_classes.txt
    set log $build/logs/11_${name}_pass.log
    if {[catch {exec openroad -no_splash -exit $::env(FLOW_DIR)/trunk_pass.tcl >& $log}]} {
        exec tail -30 $log >@ stdout
        error "the trunks' first pass $name stopped (log [file tail $log])"
    }
    exec grep -E "^$name: " $log >@ stdout
}

proc trunk_diodes {in out name} {
    global build reports
    set ::env(TRUNK_DIODES_IN) $in
    set ::env(TRUNK_DIODES_OUT) $out
    set ::env(TRUNK_DIODES_NAME) $name
    file delete -force $reports/${name}_nets.txt
    set log $build/logs/11_${name}.log
    if {[catch {exec openroad -no_splash -exit $::env(FLOW_DIR)/trunk_diodes.tcl >& $log}]} {
        exec tail -30 $log >@ stdout
        error "the trunks' antenna diodes $name stopped (log [file tail $log])"
    }
    exec grep -E "^$name: " $log >@ stdout
    set handle [open $reports/${name}_nets.txt]
    set found [string trim [read $handle]]
    close $handle
    return $found
}

first_pass 11_trunk_placed 11_trunk_first trunk_first
set current 11_trunk_first
set pass_name trunk_first
set clear 0
for {set round 1} {$round <= $diode_rounds + 1} {incr round} {
    set found [trunk_diodes $current 11_trunk_diodes_$round trunk_diodes_$round]
    if {!$found} { set clear 1; break }
    if {$round > $diode_rounds} break
    first_pass 11_trunk_diodes_$round 11_trunk_first_$round trunk_first_$round
    set current 11_trunk_first_$round
    set pass_name trunk_first_$round
}
if {!$clear} { error "trunk nets still over the antenna ratio after $diode_rounds diode rounds" }
file copy -force $build/$current.odb $build/11_trunk_layers.odb
file copy -force $reports/${pass_name}_classes.txt $reports/trunk_layers_classes.txt
puts "trunk first pass and diodes: [expr {[clock seconds] - $start}] s, database $current"
