# Trunk stage, second part: the other nets routed around the trunks, then
# mend rounds if the first pass left markers on the trunks, antennas and fill
# Each routing pass runs in an openroad process of its own
# (flow/trunk_pass.tcl). The router neither reports nor repairs a violation
# between two FIXED or supply shapes: on the trunk-3 trial a cleanup pass
# with the trunks fixed read 0 violations while 106 shorts of trunks
# against the Metal4 straps and each other stayed (signoff-12). So the
# trunks' own markers are read from the first pass, which saw every
# violation that involves a trunk, and the others pass (trunks FIXED, every
# other net routable) must end with 0 markers. Where the first pass left
# markers on the trunks, mend rounds follow: a trunks pass (trunks routable
# on Metal4 and Metal5, the rest FIXED), then an others pass, until a
# trunks pass leaves none between trunks, with a supply strap or on a trunk
# alone, and the others pass after it ends with 0 markers.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/trunk_layers.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
set antenna_passes 3
set mend_rounds 3
set start [clock seconds]

proc router_markers {report} {
    set handle [open $report]
    set markers [regexp -all -line -nocase {^\s*violation type} [read $handle]]
    close $handle
    return $markers
}

proc trunk_pass {mode in out name iterations} {
    global build reports
    set ::env(TRUNK_PASS) $mode
    set ::env(TRUNK_PASS_IN) $in
    set ::env(TRUNK_PASS_OUT) $out
    set ::env(TRUNK_PASS_NAME) $name
    set ::env(TRUNK_PASS_ITER) $iterations
    set log $build/logs/11_${name}.log
    file delete -force $reports/${name}_classes.txt
    if {[catch {exec openroad -no_splash -exit $::env(FLOW_DIR)/trunk_pass.tcl >& $log}]} {
        exec tail -30 $log >@ stdout
        error "trunk pass $name stopped (log [file tail $log])"
    }
    exec grep -E "^$name: " $log >@ stdout
    set handle [open $reports/${name}_classes.txt]
    set counts [read $handle]
    close $handle
    return $counts
}

proc others_clean {counts name} {
    set total 0
    dict for {class count} $counts { incr total $count }
    if {$total} { error "$name: $total router markers left with the trunks fixed: $counts" }
}

# Markers that only a trunks pass can mend
proc trunk_markers {counts} {
    set total 0
    dict for {class count} $counts {
        if {$class in {trunk-signal signal-signal signal-supply signal}} continue
        incr total $count
    }
    return $total
}

set handle [open $reports/trunk_layers_classes.txt]
set first_counts [read $handle]
close $handle
set first_left [trunk_markers $first_counts]
puts "trunk first pass: $first_left markers on trunks ($first_counts)"
set counts [trunk_pass others 11_trunk_layers 11_trunk_clean_0 trunk_clean_0 64]
others_clean $counts trunk_clean_0
set current 11_trunk_clean_0
set mended [expr {$first_left == 0}]
for {set round 1} {!$mended && $round <= $mend_rounds} {incr round} {
    set counts [trunk_pass trunks $current 11_trunk_mend_$round trunk_mend_$round 8]
    set left [trunk_markers $counts]
    set current 11_trunk_mend_$round
    set total 0
    dict for {class count} $counts { incr total $count }
    if {$total} {
        set counts [trunk_pass others $current 11_trunk_clean_$round trunk_clean_$round 64]
        others_clean $counts trunk_clean_$round
        set current 11_trunk_clean_$round
    }
    puts "trunk mend round $round: $left markers on trunks left, [expr {[clock seconds] - $start}] s"
    if {!$left} { set mended 1 }
}
if {!$mended} { error "trunk markers left after $mend_rounds mend rounds (reports/trunk_mend_*)" }
puts "trunk cleanup passes: [expr {[clock seconds] - $start}] s, database $current"

# Antennas
# A full reroute leaves antenna nets (40 after the closure round's reroute
# on the seventh pass). Diodes go in with the fill taken out. The trunks stay FIXED until the antenna passes are done:
# marked ROUTED before them, they lost their wires in the antenna pass's
# routing.
read_db $build/$current.odb
set block [ord::get_db_block]
set trunks [trunk_nets {clk reg_clk}]
foreach report [glob -nocomplain $reports/trunk*_antenna*] { file delete $report }
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer
apply_padding
remove_fillers
set remaining [routed_antenna_passes trunk "the cleanup pass stopped in its antenna passes"]
if {$remaining} { error "$remaining antenna nets after the trunk cleanup pass" }
foreach report [glob -nocomplain $reports/trunk*_antenna_drc.rpt] {
    set markers [router_markers $report]
    if {$markers} { error "$markers router violations in [file tail $report]" }
}
foreach net $trunks { set_wire_type $net ROUTED }
if {![$block designIsRouted 1]} { error "unrouted nets after the trunk passes" }

filler_placement $fill_cells
global_connect
check_placement -verbose
puts "trunk cleanup and antennas: [expr {[clock seconds] - $start}] s"
write_db $build/11_trunk.odb
