# Trunk stage, first part: the closure round's database routed again from
# its global routes, the clock trunks first, alone on Metal4 and Metal5
# Passes on the routed database that moved only the trunks (trunk-1 to
# trunk-4, runs/2026-12-26-trunk-stage.rst) left trunks without room for a
# via stack from a Metal1 pin to Metal4 between the fixed wires of other
# nets: 77 markers at 33 places on trunk-4, most between the input and
# output stacks of one trunk buffer. Routed before every other net, the
# 1,199 trunks of the global-routed database took Metal4 and Metal5 with
# 2 markers left (the probe in the same record). So this stage takes every
# wire away, routes the trunks alone (flow/trunk_pass.tcl, mode first), and
# flow/trunk_cleanup.tcl routes the other nets around them.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/trunk_layers.tcl
source $::env(FLOW_DIR)/trunk_place.tcl
# A trunk pin needs its stack's Via3 this far from a Metal4 strap's edge
# (spacing 0.21 um and half the via's Metal4 enclosure, rounded up), on a
# part of the pin at least a track wide
set strap_margin 0.5
set pin_free_width 0.48
# Iterations of the first pass
set first_pass_iterations 40

read_db $build/10_final.odb
set block [ord::get_db_block]
set trunks [trunk_nets {clk reg_clk}]
set start [clock seconds]

# Trunk cells off the Metal4 straps (flow/trunk_place.tcl); the global
# routes of the moved cells' nets are made again. Every wire goes. Access
# points are computed with the signal range before the first pass narrows it.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
apply_padding
remove_fillers
global_route -start_incremental
set moved [move_trunk_cells $trunks [strap_zones Metal4 $strap_margin] [expr {round($pin_free_width * [$block getDbUnitsPerMicron])}]]
global_route -end_incremental
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
}
puts "trunk stage: [llength $moved] trunk cells mirrored or moved, $unrouted nets unrouted"
pin_access

write_db $build/11_trunk_placed.odb
puts "trunk cells placed: [expr {[clock seconds] - $start}] s"

# The first pass, in a process of its own (flow/trunk_pass.tcl)
set ::env(TRUNK_PASS) first
set ::env(TRUNK_PASS_IN) 11_trunk_placed
set ::env(TRUNK_PASS_OUT) 11_trunk_layers
set ::env(TRUNK_PASS_NAME) trunk_layers
set ::env(TRUNK_PASS_ITER) $first_pass_iterations
file delete -force $reports/trunk_layers_classes.txt
if {[catch {exec openroad -no_splash -exit $::env(FLOW_DIR)/trunk_pass.tcl >& $build/logs/11_trunk_layers_pass.log}]} {
    exec tail -30 $build/logs/11_trunk_layers_pass.log >@ stdout
    error "the trunks' first pass stopped (log 11_trunk_layers_pass.log)"
}
exec grep -E {^trunk_layers: } $build/logs/11_trunk_layers_pass.log >@ stdout
puts "trunk first pass: [expr {[clock seconds] - $start}] s"
