# Scan chain description of a routed kdet database
# The database is only read. With SCAN_SELFTEST set, the script damages its
# own copy in memory and must find exactly the damaged chains.
foreach name {SCAN_DB SCAN_DIR} {
    if {![info exists ::env($name)]} {
        puts "SCAN CHAINS FAIL: $name is not set"
        exit 1
    }
}
if {![info exists ::env(FLOW_DIR)]} { set ::env(FLOW_DIR) flow }
source $::env(FLOW_DIR)/settings.tcl
set odb_path $::env(SCAN_DB)
set selftest [expr {[info exists ::env(SCAN_SELFTEST)] && $::env(SCAN_SELFTEST) ne "0"}]
set chain_count 8

proc fail {message} {
    puts "SCAN CHAINS FAIL: $message"
    exit 1
}

if {![file exists $odb_path]} { fail "database $odb_path does not exist" }
if {![file exists $cell_lib(slow)]} { fail "Liberty file $cell_lib(slow) does not exist" }
read_db $odb_path
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $odb_path" }

# Cell classes from Liberty
# A cell is a flop, latch or clock gate by its state group, and a buffer,
# inverter or tie cell by the function of its only output.
proc liberty_classes {path} {
    set classes [dict create]
    set handle [open $path]
    set cell ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
            set cell $name
            set inputs($cell) 0
            set function($cell) {}
            dict set classes $cell other
            continue
        }
        if {$cell eq ""} continue
        if {[regexp {^\s*ff\s*\(} $line]} {
            dict set classes $cell flop
        } elseif {[regexp {^\s*latch\s*\(} $line]} {
            dict set classes $cell latch
        } elseif {[regexp {clock_gating_integrated_cell} $line]} {
            dict set classes $cell gate
        } elseif {[regexp {^\s*direction\s*:\s*"?input} $line]} {
            incr inputs($cell)
        } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> expression]} {
            lappend function($cell) [string map {" " ""} $expression]
        }
    }
    close $handle
    dict for {cell class} $classes {
        if {$class ne "other" || [llength $function($cell)] != 1} continue
        set expression [lindex $function($cell) 0]
        if {$inputs($cell) == 1 && $expression eq "A"} {
            dict set classes $cell buffer
        } elseif {$inputs($cell) == 1 && $expression in {!A !(A) A'}} {
            dict set classes $cell inverter
        } elseif {$inputs($cell) == 0 && $expression eq "1"} {
            dict set classes $cell high
        } elseif {$inputs($cell) == 0 && $expression eq "0"} {
            dict set classes $cell low
        }
    }
    return $classes
}
set classes [liberty_classes $cell_lib(slow)]

proc class_of {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return macro }
    set name [$master getName]
    if {[dict exists $::classes $name]} { return [dict get $::classes $name] }
    return other
}

proc plain {name} {
    return [regsub -all {\\(.)} $name {\1}]
}

proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend found $iterm }
    }
    if {[llength $found] != 1} { return "" }
    return [list pin [lindex $found 0]]
}

# Port behind a clock or test pin, through buffers, inverters and clock gates
proc source_of {iterm} {
    set net [$iterm getNet]
    set inverted 0
    set gates {}
    for {set depth 0} {$depth < 100} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return [list "" $inverted $gates] }
        lassign $driver kind object
        if {$kind eq "port"} { return [list $object $inverted $gates] }
        set inst [$object getInst]
        switch [class_of $inst] {
            buffer { set pin A }
            inverter { set pin A; set inverted [expr {!$inverted}] }
            gate { set pin CLK; lappend gates [plain [$inst getName]] }
            high { return [list "tie high" $inverted $gates] }
            low { return [list "tie low" $inverted $gates] }
            default { return [list "[plain [$inst getName]] ([[$inst getMaster] getName])" $inverted $gates] }
        }
        set net [[$inst findITerm $pin] getNet]
    }
    return [list "" $inverted $gates]
}

# Chains, traced from each scan output back to its scan input
proc trace_chain {index} {
    set target "scan_in\[$index\]"
    set out [$::block findBTerm "scan_out\[$index\]"]
    if {$out eq "NULL"} { return [list error "port scan_out\[$index\] is missing"] }
    set net [$out getNet]
    set flops {}
    set inversions 0
    set segments {}
    set from "port scan_out\[$index\]"
    for {set step 0} {$step < 200000} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            if {$net eq "NULL"} { return [list error "$from is unconnected"] }
            return [list error "net [plain [$net getName]] at $from has no single driver"]
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            if {$object ne $target} { return [list error "the trace reaches port $object"] }
            lappend segments $inversions
            set order {}
            foreach flop [lreverse $flops] segment [lrange [lreverse $segments] 0 end-1] { lappend order [list $flop $segment] }
            return [list ok $order [lindex $segments 0]]
        }
        set inst [$object getInst]
        set class [class_of $inst]
        if {$class eq "flop" && [$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
            lappend segments $inversions
            set inversions 0
            set from "SCD of [plain [$inst getName]]"
            set net [[$inst findITerm SCD] getNet]
        } elseif {$class eq "buffer" || $class eq "inverter"} {
            if {$class eq "inverter"} { incr inversions }
            set from "A of [plain [$inst getName]]"
            set net [[$inst findITerm A] getNet]
        } else {
            return [list error "[plain [$inst getName]] ([[$inst getMaster] getName]) drives the chain"]
        }
    }
    return [list error "the trace does not end"]
}

# Description of the block: chains, their clocks and storage off the chains
proc describe {} {
    set problems {}
    set chains {}
    set placed [dict create]
    for {set index 0} {$index < $::chain_count} {incr index} {
        lassign [trace_chain $index] status order tail
        if {$status ne "ok"} {
            lappend problems [list $index "chain $index: $order"]
            lappend chains {}
            continue
        }
        set clocks {}
        set entries {}
        set position 0
        set parity 0
        foreach item $order {
            lassign $item inst segment
            set parity [expr {($parity + $segment) % 2}]
            lassign [source_of [$inst findITerm CLK]] root inverted gates
            if {$root ni $clocks} { lappend clocks $root }
            lappend entries [list $inst $root $inverted $parity $segment [join $gates " "]]
            dict set placed [$inst getName] [list $index $position]
            incr position
        }
        if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk reg_clk}} {
            lappend problems [list $index "chain $index: flops clocked from [join $clocks {, }]"]
        }
        lappend chains [list $clocks $entries $tail]
    }

    set off_chain {}
    set flops 0
    foreach inst [$::block getInsts] {
        set class [class_of $inst]
        if {$class eq "flop"} {
            incr flops
            if {[dict exists $placed [$inst getName]]} continue
            set name [plain [$inst getName]]
            set reason [expr {[$inst findITerm SCD] eq "NULL" ? "flop without a scan input" : "scan flop reached from no scan output"}]
            lappend off_chain [list $name [[$inst getMaster] getName] $reason]
            lappend problems [list [chain_before [$inst getName]] "$name: $reason"]
        } elseif {$class eq "latch"} {
            set name [plain [$inst getName]]
            lappend off_chain [list $name [[$inst getMaster] getName] "latch outside the clock gates"]
            lappend problems [list "" "$name: latch outside the clock gates"]
        } elseif {$class eq "gate"} {
            lassign [source_of [$inst findITerm SCE]] test inverted gates
            set polarity [expr {$inverted ? "inverted " : ""}]
            lappend off_chain [list [plain [$inst getName]] [[$inst getMaster] getName] \
                "enable latch of a clock gate, forced open by SCE from ${polarity}$test"]
        } elseif {$class eq "macro"} {
            set bist {}
            foreach iterm [$inst getITerms] {
                if {![string match *_BIST_EN [[$iterm getMTerm] getName]]} continue
                lassign [source_of $iterm] source inverted
                lappend bist "[[$iterm getMTerm] getName] from $source"
            }
            lappend off_chain [list [plain [$inst getName]] [[$inst getMaster] getName] \
                "SRAM macro, array and read data not scannable, [join $bist {, }]"]
        }
    }

    # Synchronizer pairs
    # Yosys appends the register type to the name (stage1$_DFF_PN0_).
    set by_base [dict create]
    dict for {name where} $placed { dict set by_base [regsub {\$_.*$} $name ""] $name }
    set pairs 0
    set adjacent 0
    dict for {base name} $by_base {
        if {![regexp {^(.*)stage1$} $base -> prefix] || ![dict exists $by_base ${prefix}stage2]} continue
        incr pairs
        lassign [dict get $placed $name] chain position
        if {[dict get $placed [dict get $by_base ${prefix}stage2]] eq [list $chain [expr {$position + 1}]]} {
            incr adjacent
        } else {
            lappend problems [list $chain "[plain $name]: its second stage is not the next flop of its chain"]
        }
    }
    return [list $chains $off_chain $flops [dict size $placed] $pairs $adjacent $problems]
}

# Chain of a flop in the intact database, for the self test
proc chain_before {name} {
    if {[info exists ::intact_chain($name)]} { return $::intact_chain($name) }
    return ""
}

set started [clock seconds]
lassign [describe] chains off_chain flops on_chains pairs adjacent problems
puts "scan chains of $odb_path: $flops flops, $on_chains on chains, $pairs synchronizer pairs ([expr {[clock seconds] - $started}] s)"

if {$selftest} {
    if {[llength $problems]} {
        foreach problem $problems { puts "  [lindex $problem 1]" }
        fail "the intact database already has [llength $problems] problems"
    }
    set index 0
    foreach chain $chains {
        foreach entry [lindex $chain 1] { set intact_chain([[lindex $entry 0] getName]) $index }
        incr index
    }

    # Damage
    # Chain 3 is cut at its middle flop, and the first flop of chain 0 is
    # moved onto the reg_clk root.
    set entries [lindex $chains 3 1]
    set cut [lindex $entries [expr {[llength $entries] / 2}] 0]
    [$cut findITerm SCD] disconnect
    set moved [lindex $chains 0 1 0 0]
    set clock_pin [$moved findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$block findBTerm reg_clk] getNet]
    puts "damaged in memory: SCD of [plain [$cut getName]] (chain 3) cut, CLK of [plain [$moved getName]] (chain 0) on reg_clk"

    lassign [describe] chains off_chain flops on_chains pairs adjacent problems
    set failed {}
    foreach problem $problems {
        lassign $problem chain message
        if {$chain ni $failed} { lappend failed $chain }
    }
    foreach problem [lrange $problems 0 9] { puts "  [lindex $problem 1]" }
    if {[llength $problems] > 10} { puts "  ... [expr {[llength $problems] - 10}] more" }
    if {[lsort $failed] ne {0 3}} {
        puts "SCAN CHAINS SELFTEST FAIL: problems on chains {[lsort $failed]}, damage on chains 0 and 3"
        exit 1
    }
    puts "SCAN CHAINS SELFTEST PASS: [llength $problems] problems, all on the damaged chains 0 and 3"
    exit 0
}

# Chain order
file mkdir $::env(SCAN_DIR)
set csv_path $::env(SCAN_DIR)/scan_chains.csv
set handle [open $csv_path w]
puts $handle "chain,position,instance,master,clock,clock_inverted,clock_gate,inversions_from_scan_in"
set index 0
foreach chain $chains {
    set position 0
    foreach entry [lindex $chain 1] {
        lassign $entry inst root inverted parity segment gate
        puts $handle "$index,$position,[plain [$inst getName]],[[$inst getMaster] getName],$root,$inverted,$gate,$parity"
        incr position
    }
    incr index
}
close $handle

# Summary
set text_path $::env(SCAN_DIR)/scan_chains.txt
set handle [open $text_path w]
puts $handle "Scan chains of $odb_path, generated by scripts/scan_chains.tcl"
puts $handle "make scan-chains writes the flop order of every chain, from scan input to scan output, to scan_chains.csv.\n"
puts $handle [format "%-5s  %-7s  %6s  %-11s  %-11s  %9s  %s" chain clock length "scan in" "scan out" inverters "behind a clock gate"]
set index 0
foreach chain $chains {
    lassign $chain clocks entries tail
    set inverters 0
    set gated 0
    foreach entry $entries {
        incr inverters [lindex $entry 4]
        if {[lindex $entry 5] ne ""} { incr gated }
    }
    puts $handle [format "%-5d  %-7s  %6d  %-11s  %-11s  %9d  %d" $index [join $clocks ,] [llength $entries] \
        "scan_in\[$index\]" "scan_out\[$index\]" [expr {$inverters + $tail}] $gated]
    incr index
}
puts $handle "\nflops $flops, on chains $on_chains, off the chains [expr {$flops - $on_chains}]"
puts $handle "synchronizer pairs $pairs, second stage next in its chain $adjacent\n"
puts $handle "Storage off the chains: [llength $off_chain]"
set classes_seen [dict create]
foreach entry $off_chain { dict incr classes_seen [lindex $entry 1] }
dict for {master count} $classes_seen { puts $handle [format "  %-36s %4d" $master $count] }
puts $handle ""
foreach entry [lsort -index 0 $off_chain] {
    lassign $entry name master reason
    puts $handle "$name  $master  $reason"
}
if {[llength $problems]} {
    puts $handle "\nProblems: [llength $problems]"
    foreach problem $problems { puts $handle [lindex $problem 1] }
}
close $handle

foreach problem $problems { puts "  [lindex $problem 1]" }
puts "written $text_path and $csv_path"
if {[llength $problems]} { fail "[llength $problems] problems" }
puts "SCAN CHAINS PASS: $chain_count chains, $on_chains of $flops flops"
