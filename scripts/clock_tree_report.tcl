# Insertion delay and skew of the built clock tree at the slow corner
# Reads CLOCK_DB (default build/kdet/12_final.odb) with CLOCK_SPEF when given,
# and fails when a sink of clk is later than the specification's 2.7 ns.
# CLOCK_SELFTEST=1 first adds a chain of buffers in front of one register
# and expects the check to fail.
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set ::env(FLOW_DIR) $flow_dir
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) build/kdet }
if {![info exists ::env(DESIGN_TOP)]} { set ::env(DESIGN_TOP) kdet }
if {![info exists ::env(THREADS)]} { set ::env(THREADS) 4 }
if {![info exists ::env(FLOW_SDC)]} { set ::env(FLOW_SDC) constraints/kdet_func.sdc }
source $flow_dir/setup.tcl

set insertion_limit 2.7
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/12_final.odb"}]
set selftest [expr {[info exists ::env(CLOCK_SELFTEST)] && $::env(CLOCK_SELFTEST)}]
if {![file exists $database]} {
    puts "CLOCK TREE FAIL: no database $database"
    exit 1
}
open_stage $database 1
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_stage_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ($::env(CLOCK_SPEF)), capacitance scaled by corner"
} elseif {[info exists ::env(CLOCK_GLOBAL_ROUTE)] && $::env(CLOCK_GLOBAL_ROUTE)} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
} else {
    # The tree is timed as the clock stage builds it, on Metal4 wire
    set_clock_wire_layer Metal4
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires as Metal4"
}
set block [ord::get_db_block]

# Clock sinks: register, latch and macro clock pins
proc clock_sinks {} {
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![$master isBlock] && ![string match sg13g2_*df* $name] && ![string match {sg13g2_dl[hl]*} $name]} continue
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[$iterm getNet] eq "NULL" || [$iterm getIoType] ne "INPUT"} continue
            if {$pin_name ne "CLK" && $pin_name ne "GATE_N" && $pin_name ne "GATE" && ![string match {[AB]_CLK} $pin_name]} continue
            lappend sinks "[$inst getName]/$pin_name"
        }
    }
    return $sinks
}

# Self test: three buffers in front of one register of clk
if {$selftest} {
    set victim ""
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [string match u_labeler.* [$inst getName]]} {
            set victim $inst
            break
        }
    }
    set iterm [$victim findITerm CLK]
    set net [$iterm getNet]
    $iterm disconnect
    foreach index {1 2 3} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "selftest_delay_$index"]
        set output [odb::dbNet_create $block "selftest_delay_${index}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation {*}[$victim getLocation]
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $iterm connect $net
    global_connect
    estimate_parasitics -placement
    puts "self test: three buffers before [$victim getName]"
}

set failed 0
set handle [open $reports/clock_tree.txt w]
puts $handle "parasitics: $parasitics"
foreach clock {clk reg_clk} {
    set latencies {}
    foreach name [clock_sinks] {
        set pin [get_pins $name]
        set clocks [get_property $pin clocks]
        if {[lsearch -exact [get_property $clocks full_name] $clock] < 0} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            puts "no arrival at $name"
            incr failed
            continue
        }
        lappend latencies [list $arrival $name]
    }
    if {[llength $latencies] == 0} {
        puts $handle "$clock: no sinks found"
        incr failed
        continue
    }
    set sorted [lsort -real -index 0 $latencies]
    set total 0.0
    foreach entry $sorted { set total [expr {$total + [lindex $entry 0]}] }
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set line [format "%s: %d sinks, insertion delay min %.3f mean %.3f max %.3f ns, skew %.3f ns, latest %s" \
        $clock [llength $sorted] $earliest [expr {$total / [llength $sorted]}] $latest [expr {$latest - $earliest}] $latest_pin]
    puts $handle $line
    puts $line
    if {$clock eq "clk" && $latest > $insertion_limit} {
        puts [format "clk insertion delay %.3f ns is over the %.1f ns limit" $latest $insertion_limit]
        incr failed
    }
}
close $handle

if {$selftest} {
    if {$failed} {
        puts "CLOCK TREE SELFTEST PASS: the delayed register fails the check"
        exit 0
    }
    puts "CLOCK TREE SELFTEST FAIL: the delayed register passed"
    exit 1
}
if {$failed} {
    puts "CLOCK TREE FAIL"
    exit 1
}
puts "CLOCK TREE PASS"
