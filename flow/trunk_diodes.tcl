# Trunk stage: antenna diodes for the trunks, while they are routed alone
# Started by flow/trunk_route.tcl after a first pass, in an openroad process
# of its own, with
#   TRUNK_DIODES_IN    database read, under the build folder, without .odb
#   TRUNK_DIODES_OUT   database written, when diodes were added
#   TRUNK_DIODES_NAME  name of the reports and of the count
# Once the other nets are routed, a diode on a trunk costs the trunk its
# wire, and the router then routes it again on the signal range: on trunk-5
# the antenna passes gave clknet_3_6_1_clk (253.8 against 200 on Metal4) a
# diode and it came back with 18 segments on Metal2 and Metal3, and a trunk
# routed again after the other nets found no clean room
# (runs/2026-12-26-trunk-first.rst). A trunk's antenna ratio depends on its
# own wire and pins alone, so it is repaired here, where the trunks are the
# only routed nets: every net over the ratio is a trunk, its diodes go off
# the Metal4 straps as the trunk cells do, and the next first pass routes
# it again on Metal4 and Metal5. The count of antenna nets found goes to
# reports/NAME_nets.txt.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/trunk_layers.tcl
source $::env(FLOW_DIR)/trunk_place.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
set name $::env(TRUNK_DIODES_NAME)

read_db $build/$::env(TRUNK_DIODES_IN).odb
set block [ord::get_db_block]
set trunks [trunk_nets {clk reg_clk}]
set trunk_names [dict create]
foreach net $trunks { dict set trunk_names [$net getName] 1 }
foreach net [routed_nets_except $trunks] {
    error "$name: net [$net getName] is routed besides the trunks"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
apply_padding

check_antennas -report_file $reports/${name}_antennas.txt
set found [ant::antenna_violation_count]
set handle [open $reports/${name}_nets.txt w]
puts $handle $found
close $handle
puts "$name: $found trunk nets over the antenna ratio"
if {!$found} exit

# repair_antennas judges a net without a wire by its global route: with the
# other nets' guides in place it gave 291 diodes, most of them to nets that
# have no wire yet (a probe on trunk-5's first pass). Their guides are
# held back while it runs.
set others {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $trunk_names [$net getName]]} { lappend others $net }
}
set held_others [hold_all_guides $others]
set before [cell_states]
repair_antennas -iterations 1 -ratio_margin 10
foreach net $others {
    if {[llength [$net getGuides]]} { error "$name: repair_antennas gave guides to [$net getName]" }
}
restore_all_guides $held_others
set diodes [changed_cells $before]
set repaired [dict create]
foreach inst $diodes {
    if {![dict exists $before [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {![dict exists $trunk_names [$net getName]]} {
                error "$name: diode [$inst getName] on [$net getName], which is not a trunk"
            }
            dict set repaired [$net getName] 1
        }
    }
}
puts "$name: [llength $diodes] cells new or moved, diodes on [dict size $repaired] trunks: [dict keys $repaired]"
legalize_changed $before
move_trunk_cells $trunks [strap_zones Metal4 $strap_margin] [expr {round($pin_free_width * [$block getDbUnitsPerMicron])}]
check_placement -verbose

# The repaired trunks lost their wires; any other trunk without a wire is
# named too, and the next first pass routes them all.
foreach net $trunks {
    if {[$net getWire] eq "NULL"} { puts "$name: trunk [$net getName] to route again" }
}
pin_access
write_db $build/$::env(TRUNK_DIODES_OUT).odb
