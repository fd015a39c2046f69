# Scan chain stitching by location, sourced after global placement

set scan_block [ord::get_db_block]
set scan_chain_clocks {clk clk clk clk clk clk clk reg_clk}

# Clock root of a register, through clock gates, buffers and inverters
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set next $input; break }
        }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}

proc scan_net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::scan_block $name]
        $iterm connect $net
    }
    return $net
}

proc scan_port_net {name} {
    set bterm [$::scan_block findBTerm $name]
    if {$bterm eq "NULL"} { error "port $name is missing" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::scan_block $name]
        $bterm connect $net
    }
    return $net
}

# Units of the chains
# A synchronizer's stage1 is always followed by its own stage2, so no chain
# ends on a first stage and stage1 drives nothing but stage2.
set scan_flops {}
foreach inst [$scan_block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops [$inst getName] $inst
    }
}
# Yosys appends the cell type to a flop's name (stage1$_DFF_PN0_).
set by_base {}
dict for {name inst} $scan_flops { dict set by_base [regsub {\$_.*$} $name ""] $name }
set first_stages {}
set second_stages {}
dict for {base name} $by_base {
    if {[regexp {^(.*)stage1$} $base -> prefix] && [dict exists $by_base ${prefix}stage2]} {
        set second [dict get $by_base ${prefix}stage2]
        dict set first_stages $name $second
        lappend second_stages $second
    }
}
set scan_units {}
dict for {name inst} $scan_flops {
    if {$name in $second_stages} continue
    if {[dict exists $first_stages $name]} {
        lappend scan_units [list $inst [dict get $scan_flops [dict get $first_stages $name]]]
    } else {
        lappend scan_units [list $inst]
    }
}

# Units by clock
set units_by_clock [dict create clk {} reg_clk {}]
foreach unit $scan_units {
    set first [lindex $unit 0]
    set root [scan_clock_root [$first findITerm CLK]]
    if {![dict exists $units_by_clock $root]} {
        error "scan flop [$first getName] is clocked from '$root', not clk or reg_clk"
    }
    set box [$first getBBox]
    dict lappend units_by_clock $root [list [$box xMin] [$box yMin] $unit]
}

# Serpentine order, two bands a chain
proc scan_order {entries chains} {
    set total 0
    foreach entry $entries { incr total [llength [lindex $entry 2]] }
    set bands [expr {2 * $chains}]
    set by_y [lsort -integer -index 1 $entries]
    set ordered {}
    set band {}
    set count 0
    set band_index 0
    foreach entry $by_y {
        lappend band $entry
        incr count [llength [lindex $entry 2]]
        if {$count >= ($band_index + 1) * $total / double($bands) || $entry eq [lindex $by_y end]} {
            set direction [expr {$band_index % 2 ? "-decreasing" : "-increasing"}]
            foreach item [lsort -integer $direction -index 0 $band] { lappend ordered [lindex $item 2] }
            set band {}
            incr band_index
        }
    }
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} { lappend result {} }
    set count 0
    foreach unit $ordered {
        set chain [expr {min($chains - 1, int($count * $chains / double($total)))}]
        lset result $chain [concat [lindex $result $chain] $unit]
        incr count [llength $unit]
    }
    return $result
}

set scan_chains [concat \
    [scan_order [dict get $units_by_clock clk] 7] \
    [scan_order [dict get $units_by_clock reg_clk] 1]]

# Stitching
set scan_enable_net [scan_port_net scan_en]
set scan_report {}
set chain_index 0
foreach chain $scan_chains {
    if {![llength $chain]} { error "scan chain $chain_index is empty" }
    set previous [scan_port_net "scan_in\[$chain_index\]"]
    foreach flop $chain {
        [$flop findITerm SCE] connect $scan_enable_net
        [$flop findITerm SCD] connect $previous
        set previous [scan_net_of [$flop findITerm Q] "[$flop getName]_scan_q"]
    }
    set out [$scan_block findBTerm "scan_out\[$chain_index\]"]
    set old [$out getNet]
    $out disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { lappend ties $inst } else { incr loads }
        }
        if {$loads == 0} {
            foreach inst $ties { odb::dbInst_destroy $inst }
            odb::dbNet_destroy $old
        }
    }
    $out connect $previous
    lappend scan_report [list $chain_index [lindex $scan_chain_clocks $chain_index] [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr chain_index
}

set handle [open $reports/scan_chains.txt w]
foreach line $scan_report {
    puts $handle [format "chain %d clock %-7s length %5d first %s last %s" {*}$line]
}
set chain_index 0
foreach chain $scan_chains {
    puts $handle "\nchain $chain_index"
    foreach flop $chain { puts $handle [$flop getName] }
    incr chain_index
}
close $handle
foreach line $scan_report { puts [format "scan chain %d clock %-7s length %5d" {*}[lrange $line 0 2]] }
