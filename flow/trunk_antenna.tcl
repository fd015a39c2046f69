# Trunk stage: antenna passes, in an openroad process of its own
# Started by flow/trunk_cleanup.tcl with
#   TRUNK_ANTENNA_IN    database read, under the build folder, without .odb
#   TRUNK_ANTENNA_OUT   database written
#   TRUNK_ANTENNA_NAME  name of the reports and of the trunk count
# The passes route with the trunk nets FIXED. On trunk-5 they still changed
# three trunks (runs/2026-12-26-trunk-first.rst): one that took a diode was
# routed again on the signal range, with 18 segments off Metal4 and Metal5,
# and two others lost their wires and were not routed again. So each trunk
# net's wire is compared with the one it had before the passes; a trunk
# whose wire or pins changed loses its wire here, and the next trunks pass
# routes it again on Metal4 and Metal5. The count of such trunks goes to
# reports/NAME_trunks.txt.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/trunk_layers.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
set antenna_passes 3
set name $::env(TRUNK_ANTENNA_NAME)

proc router_markers {report} {
    set handle [open $report]
    set markers [regexp -all -line -nocase {^\s*violation type} [read $handle]]
    close $handle
    return $markers
}

foreach report [glob -nocomplain $reports/${name}*_antenna*] { file delete $report }
read_db $build/$::env(TRUNK_ANTENNA_IN).odb
set block [ord::get_db_block]
set trunks [trunk_nets {clk reg_clk}]
set before [dict create]
foreach net $trunks { dict set before [$net getName] [wire_signature $net] }

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
apply_padding
remove_fillers
set remaining [trunk_antenna_passes $name "the antenna passes stopped ($name)" $trunks]
if {$remaining} { error "$remaining antenna nets after the antenna passes ($name)" }
foreach report [glob -nocomplain $reports/${name}*_antenna_drc.rpt] {
    set markers [router_markers $report]
    if {$markers} { error "$markers router violations in [file tail $report]" }
}

set changed 0
foreach net $trunks {
    if {[wire_signature $net] eq [dict get $before [$net getName]]} continue
    set wire [$net getWire]
    puts "$name: trunk [$net getName] changed in the antenna passes ([expr {$wire eq "NULL" ? "no wire" : "wire changed"}]), unrouted"
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
}
set handle [open $reports/${name}_trunks.txt w]
puts $handle $changed
close $handle
puts "$name: $changed trunk nets to route again"
write_db $build/$::env(TRUNK_ANTENNA_OUT).odb
