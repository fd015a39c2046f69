# Trunk layer pass on the routed database: trunks alone on Metal4 and Metal5
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/trunk_layers.tcl
source $::env(FLOW_DIR)/trunk_place.tcl
# A trunk pin needs its stack's Via3 this far from a Metal4 strap's edge
# (spacing 0.21 um and half the via's Metal4 enclosure, rounded up), on a
# part of the pin at least a track wide
set strap_margin 0.5
set pin_free_width 0.48

# The router stops (DRT-0155) on a guide above the signal range. Other
# nets, all fixed in the layers pass, have some guides on TopMetal1 (105 on
# the sixth pass), so flow/trunk_pass.tcl holds those back for the pass and
# writes them again after it, and the range ends at Metal5. With the range
# up to TopMetal1, the first trial left 11 trunk segments on TopMetal1.
read_db $build/10_final.odb
set block [ord::get_db_block]
set trunks [trunk_nets {clk reg_clk}]
set start [clock seconds]

# Trunk cells off the Metal4 straps (flow/trunk_place.tcl), with new guides
# for the trunks and for the other nets of the moved cells, whose wires go.
# Their access points are computed again with the signal range before the
# range is narrowed.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
apply_padding
remove_fillers
global_route -start_incremental
set moved [move_trunk_cells $trunks [strap_zones Metal4 $strap_margin] [expr {round($pin_free_width * [$block getDbUnitsPerMicron])}]]
foreach net $trunks { odb::dbWire_destroy [$net getWire] }
set moved_nets 0
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr moved_nets
    }
}
global_route -end_incremental
puts "trunk layers: $moved_nets other nets of the moved cells unrouted"
pin_access

write_db $build/11_trunk_placed.odb
puts "trunk cells placed: [expr {[clock seconds] - $start}] s"

# The layers pass, in a process of its own (flow/trunk_pass.tcl). The
# trunks' via stacks can short fixed neighbours that this pass cannot move,
# so it stops after a few iterations and the cleanup stage mends the rest.
set ::env(TRUNK_PASS) trunks
set ::env(TRUNK_PASS_IN) 11_trunk_placed
set ::env(TRUNK_PASS_OUT) 11_trunk_layers
set ::env(TRUNK_PASS_NAME) trunk_layers
set ::env(TRUNK_PASS_ITER) 3
if {[catch {exec openroad -no_splash -exit $::env(FLOW_DIR)/trunk_pass.tcl >& $build/logs/11_trunk_layers_pass.log}]} {
    exec tail -30 $build/logs/11_trunk_layers_pass.log >@ stdout
    error "the trunk layers pass stopped (log 11_trunk_layers_pass.log)"
}
exec grep -E {^trunk_layers: } $build/logs/11_trunk_layers_pass.log >@ stdout
puts "trunk layers pass: [expr {[clock seconds] - $start}] s"
