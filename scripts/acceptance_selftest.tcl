# Runs the acceptance counts on damaged copies of a database; each damage must raise exactly its own count
foreach {name value} {FLOW_DIR flow BUILD_DIR build/kdet DESIGN_TOP kdet THREADS 4} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
source $::env(FLOW_DIR)/setup.tcl
set source_odb [expr {[info exists ::env(ACCEPT_ODB)] ? $::env(ACCEPT_ODB) : "$build/12_final.odb"}]
set openroad_binary [info nameofexecutable]
set padded [padding_masters $cell_lib(slow)]

proc load_block {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    return [[$database getChip] getBlock]
}

# Counts in the order the report prints them, or an empty list
set count_lines {
    {^clock trunk segments off \S+ and \S+: (\d+)$}
    {^padding violations: (\d+)$}
    {^reserved \S+ track overlaps: (\d+)$}
    {^trunk nets without the double-spacing rule: (\d+)$}
    {^trunk shapes on \S+ closer than \S+ um to a wire on a reserved track: (\d+)$}
}
proc run_acceptance {path} {
    set status [catch {exec env ACCEPT_ODB=$path $::openroad_binary -no_splash -exit scripts/acceptance.tcl 2>@1} output]
    set counts {}
    foreach pattern $::count_lines {
        if {![regexp -line $pattern $output match count]} { return [list $status {} $output] }
        lappend counts $count
    }
    return [list $status $counts $output]
}

proc reserved_centre {block track} {
    global track_pitch_y reserved_phase reserved_period
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round($track_pitch_y * $dbu)}]
    return [expr {[[$block getCoreArea] yMin] + ($reserved_phase + $reserved_period * $track) * $pitch}]
}

# Adds a path to the net's wire, or gives the net a wire of that path
proc add_wire {block net path} {
    set tech [[$block getDataBase] getTech]
    set encoder [odb::dbWireEncoder]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append $wire
    }
    foreach step $path {
        lassign $step kind first second
        if {$kind eq "layer"} {
            $encoder newPath [$tech findLayer $first] ROUTED
        } elseif {$kind eq "via"} {
            $encoder addTechVia [$tech findVia $first]
        } else {
            $encoder addPoint $first $second
        }
    }
    $encoder end
}

# The first clock net into buffers only (a trunk in the report) that has a
# wire or a non-default rule, as property asks, or "" if there is none
proc trunk_with {block property} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {$property eq "wire" && [$net getWire] eq "NULL"} continue
        if {$property eq "rule" && [$net getNonDefaultRule] eq "NULL"} continue
        set loads 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { incr buffers }
        }
        if {$loads > 0 && $loads == $buffers} { return $net }
    }
    return ""
}

# Occupants of each row sorted by x, as {x1 x2 padded inst}
proc rows_of {block} {
    set rows [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {[$master getName] in $::padded}] $inst]
    }
    set sorted {}
    dict for {y row} $rows { lappend sorted [lsort -integer -index 0 $row] }
    return $sorted
}

# A padded cell with one free site or more on both sides and a plain cell to its right
proc free_padded {block} {
    set site [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
    foreach row [rows_of $block] {
        for {set index 1} {$index + 1 < [llength $row]} {incr index} {
            lassign [lindex $row [expr {$index - 1}]] left_x1 left_x2
            lassign [lindex $row $index] x1 x2 is_padded inst
            lassign [lindex $row [expr {$index + 1}]] right_x1 right_x2 right_padded
            if {$is_padded && !$right_padded && $x1 - $left_x2 >= $site && $right_x1 - $x2 >= $site} {
                return [list $inst $right_x1]
            }
        }
    }
    error "no padded cell with free sites and a plain right neighbour"
}

# Cases: name, count index raised (-1 for none), damage
set cases {
    trunk_metal3 0 {
        # A routed clock net into buffers only is a trunk, and gets one
        # Metal3 segment more.
        set trunk [trunk_with $block wire]
        if {$trunk ne ""} {
            puts "selftest trunk_metal3: on routed trunk net [$trunk getName]"
            add_wire $block $trunk {{layer Metal3} {point 400000 320000} {point 420000 320000}}
        } else {
            # Without a routed tree, two buffers after the clock port make a
            # trunk net between them, routed on Metal4 with one Metal3 segment.
            set master [[$block getDataBase] findMaster sg13g2_buf_8]
            set root [[$block findBTerm clk] getNet]
            set first [odb::dbInst_create $block $master selftest_trunk_first]
            set second [odb::dbInst_create $block $master selftest_trunk_second]
            set trunk [odb::dbNet_create $block selftest_trunk]
            set rule [$block findNonDefaultRule clock_trunk]
            if {$rule ne "NULL"} { $trunk setNonDefaultRule $rule }
            set leaf [odb::dbNet_create $block selftest_leaf]
            [$first findITerm A] connect $root
            [$first findITerm X] connect $trunk
            [$second findITerm A] connect $trunk
            [$second findITerm X] connect $leaf
            foreach iterm [$root getITerms] {
                if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
                    $iterm disconnect
                    $iterm connect $leaf
                    break
                }
            }
            add_wire $block $trunk {
                {layer Metal4} {point 400000 300000} {point 400000 320000}
                {via Via3_XX} {point 420000 320000}
            }
        }
    }
    padding_abut 1 {
        # A padded cell moved right until it touches its plain neighbour
        lassign [free_padded $block] inst right_x1
        set box [$inst getBBox]
        $inst setLocation [expr {$right_x1 - [$box getDX]}] [$box yMin]
    }
    padding_filler -1 {
        # A filler in a padded cell's free site does not count
        lassign [free_padded $block] inst right_x1
        set box [$inst getBBox]
        set filler [odb::dbInst_create $block [[$block getDataBase] findMaster sg13g2_fill_1] selftest_filler]
        $filler setOrient [$inst getOrient]
        $filler setLocation [$box xMax] [$box yMin]
        $filler setPlacementStatus PLACED
    }
    reserved_signal_wire 2 {
        set y [reserved_centre $block 40]
        add_wire $block [odb::dbNet_create $block selftest_reserved] [list {layer Metal5} [list point 300000 $y] [list point 340000 $y]]
    }
    reserved_neighbour_wire -1 {
        # A wire on the track below a reserved one does not count
        set y [expr {[reserved_centre $block 40] - round($track_pitch_y * [$block getDbUnitsPerMicron])}]
        add_wire $block [odb::dbNet_create $block selftest_neighbour] [list {layer Metal5} [list point 300000 $y] [list point 340000 $y]]
    }
    reserved_special_wire 2 {
        set y [reserved_centre $block 41]
        set swire [lindex [[$block findNet VDD] getSWires] 0]
        odb::dbSBox_create $swire [[[$block getDataBase] getTech] findLayer Metal5] 500000 [expr {$y - 500}] 520000 [expr {$y + 500}] STRIPE
    }
    trunk_without_rule 3 {
        set trunk [trunk_with $block rule]
        if {$trunk eq ""} { error "no trunk net with a rule to take it from" }
        puts "selftest trunk_without_rule: rule taken from [$trunk getName]"
        $trunk setNonDefaultRule NULL
    }
    trunk_beside_reserved 4 {
        # A Metal5 segment of a routed trunk on the track above a reserved one
        set trunk [trunk_with $block wire]
        if {$trunk eq ""} { error "no routed trunk net" }
        set y [expr {[reserved_centre $block 43] + round($track_pitch_y * [$block getDbUnitsPerMicron])}]
        add_wire $block $trunk [list {layer Metal5} [list point 300000 $y] [list point 340000 $y]]
    }
    trunk_via_beside_reserved 4 {
        # A Via4 landing of a routed trunk on the track below a reserved one
        set trunk [trunk_with $block wire]
        if {$trunk eq ""} { error "no routed trunk net" }
        set y [expr {[reserved_centre $block 44] - round($track_pitch_y * [$block getDbUnitsPerMicron])}]
        add_wire $block $trunk [list {layer Metal4} [list point 300240 $y] {via Via4_YX}]
    }
    trunk_track_4n -1 {
        # A Metal5 segment of a routed trunk two tracks from a reserved one
        # does not count
        set trunk [trunk_with $block wire]
        if {$trunk eq ""} { error "no routed trunk net" }
        set y [expr {[reserved_centre $block 45] + 2 * round($track_pitch_y * [$block getDbUnitsPerMicron])}]
        add_wire $block $trunk [list {layer Metal5} [list point 300000 $y] [list point 340000 $y]]
    }
    reserved_pin 2 {
        set y [reserved_centre $block 42]
        set bpin [odb::dbBPin_create [$block findBTerm cfg_req]]
        odb::dbBox_create $bpin [[[$block getDataBase] getTech] findLayer Metal5] 600000 [expr {$y - 100}] 601000 [expr {$y + 100}]
        $bpin setPlacementStatus PLACED
    }
}

lassign [run_acceptance $source_odb] status baseline output
if {![llength $baseline]} {
    puts "selftest: FAIL, the report on $source_odb printed no counts"
    puts [join [lrange [split $output \n] end-15 end] \n]
    exit 1
}
puts "selftest baseline on $source_odb: counts $baseline"
set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] acceptance_selftest_[pid]]
file mkdir $scratch

set failed 0
set passed 0
foreach {name raised damage} $cases {
    set block [load_block $source_odb]
    if {[catch $damage message]} {
        puts "selftest $name: FAIL, the damage could not be made: $message"
        odb::dbDatabase_destroy [$block getDataBase]
        incr failed
        continue
    }
    set damaged $scratch/$name.odb
    odb::write_db [$block getDataBase] $damaged
    odb::dbDatabase_destroy [$block getDataBase]
    lassign [run_acceptance $damaged] status counts output
    file delete $damaged
    set expected $baseline
    if {$raised >= 0} { lset expected $raised [expr {[lindex $baseline $raised] + 1}] }
    if {$counts eq $expected && ($raised < 0 || $status != 0)} {
        puts "selftest $name: counts $counts as expected"
        incr passed
    } else {
        puts "selftest $name: FAIL, counts '$counts' exit $status, expected $expected"
        puts [join [lrange [split $output \n] end-15 end] \n]
        incr failed
    }
}
file delete -force $scratch
puts "selftest: $passed passed, $failed failed"
if {$failed} { exit 1 }
