# Trunk stage, second part: the other nets routed around the trunks, then
# mend rounds if the first pass left markers on the trunks, antennas and fill
# This script only starts processes and reads their counts.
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
set mend_rounds 3
set start [clock seconds]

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

# Antennas, in processes of their own (flow/trunk_antenna.tcl). A trunk
# that the antenna passes changed loses its wire there, a trunks pass
# routes it again on Metal4 and Metal5, an others pass mends what that
# leaves, and the antenna passes run again, a bounded number of times.
set antenna_rounds 3
proc antenna_round {in out name} {
    global build reports
    set ::env(TRUNK_ANTENNA_IN) $in
    set ::env(TRUNK_ANTENNA_OUT) $out
    set ::env(TRUNK_ANTENNA_NAME) $name
    set log $build/logs/11_${name}.log
    file delete -force $reports/${name}_trunks.txt
    if {[catch {exec openroad -no_splash -exit $::env(FLOW_DIR)/trunk_antenna.tcl >& $log}]} {
        exec tail -30 $log >@ stdout
        error "antenna passes $name stopped (log [file tail $log])"
    }
    exec grep -E "^$name" $log >@ stdout
    set handle [open $reports/${name}_trunks.txt]
    set changed [string trim [read $handle]]
    close $handle
    return $changed
}

set done 0
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set changed [antenna_round $current 11_trunk_antenna_$round trunk_antenna_$round]
    set current 11_trunk_antenna_$round
    if {!$changed} { set done 1; break }
    set counts [trunk_pass trunks $current 11_trunk_reroute_$round trunk_reroute_$round 8]
    set left [trunk_markers $counts]
    if {$left} { error "trunk_reroute_$round: $left markers on the trunks: $counts" }
    set current 11_trunk_reroute_$round
    set total 0
    dict for {class count} $counts { incr total $count }
    if {$total} {
        set counts [trunk_pass others $current 11_trunk_reclean_$round trunk_reclean_$round 64]
        others_clean $counts trunk_reclean_$round
        set current 11_trunk_reclean_$round
    }
    puts "trunk antenna round $round: $changed trunks routed again, [expr {[clock seconds] - $start}] s"
}
if {!$done} { error "trunks still changed by the antenna passes after $antenna_rounds rounds" }

# Trunks ROUTED, checks and fill (flow/trunk_finish.tcl)
set ::env(TRUNK_FINISH_IN) $current
if {[catch {exec openroad -no_splash -exit $::env(FLOW_DIR)/trunk_finish.tcl >& $build/logs/11_trunk_finish.log}]} {
    exec tail -30 $build/logs/11_trunk_finish.log >@ stdout
    error "the trunk stage's last step stopped (log 11_trunk_finish.log)"
}
puts "trunk cleanup and antennas: [expr {[clock seconds] - $start}] s"
