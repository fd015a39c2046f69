# Clock trunk nets and their spacing rule

# Trunk nets
# As make acceptance counts them: clock nets from the clock ports through
# buffers, inverters and clock gates, and nets marked CLOCK, that drive no
# flop, latch or macro clock pin.
proc clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {^sg13g2_(s?dfr|sdf|dfr|dll|dlh|dfs)} [$master getName]]
}

proc clock_gate {master} {
    return [regexp {^sg13g2_s?lgcp} [$master getName]]
}

proc signal_mterms {master direction} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} { lappend names [$mterm getName] }
    }
    return $names
}

proc trunk_nets {ports} {
    set block [ord::get_db_block]
    set pending {}
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock port $name has no net" }
        lappend pending [$bterm getNet]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} { lappend pending $net }
    }
    set seen [dict create]
    set trunks {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            if {[clock_sink $iterm]} { set leaf 1; continue }
            set master [[$iterm getInst] getMaster]
            set gated [expr {[clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"}]
            if {!$gated && [llength [signal_mterms $master INPUT]] != 1} continue
            foreach output [signal_mterms $master OUTPUT] {
                set next [[[$iterm getInst] findITerm $output] getNet]
                if {$next ne "NULL"} { lappend pending $next }
            }
        }
        if {!$leaf} { lappend trunks $net }
    }
    return $trunks
}

# Trunk rule
# Every trunk net gets the clock_trunk rule of double spacing on the clock
# layers. The clock stage assigns it first. A net can become a trunk later,
# when its last register moves behind a leaf buffer, so every stage that
# changes the clock nets calls this again before it routes.
proc assign_trunk_rule {} {
    global clock_min_layer clock_max_layer
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule clock_trunk]
    if {$rule eq "NULL"} {
        set spacing {}
        foreach name [list $clock_min_layer $clock_max_layer] {
            set layer [[ord::get_db_tech] findLayer $name]
            lappend spacing $name [expr {2 * [$layer getSpacing] / double([$block getDbUnitsPerMicron])}]
        }
        create_ndr -name clock_trunk -spacing $spacing
        set rule [$block findNonDefaultRule clock_trunk]
    }
    set trunks [trunk_nets {clk reg_clk}]
    set added 0
    foreach net $trunks {
        if {[$net getNonDefaultRule] eq $rule} continue
        $net setNonDefaultRule $rule
        incr added
    }
    puts "trunk rule: [llength $trunks] trunk nets, $added given the rule now"
    return $added
}
