# Holds the placed kdet database and the flow settings to the floorplan and scan targets
# Environment: BUILD_DIR (default build/kdet), CHECK_DB (default its 5_place.odb), FLOW_DIR.

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/kdet"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/5_place.odb"}]
set entering_db [expr {[info exists ::env(CHECK_ENTERING_DB)] ? $::env(CHECK_ENTERING_DB) : "$build/4_pdn.odb"}]
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl
source $flow_dir/views/wire_shapes.tcl

set failures {}
set passes 0
proc pass {} { incr ::passes }
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}
proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} { pass } else { fail $message }
}

# Targets of the specification
set target(utilization) 0.52
set target(entering_tolerance) 0.01
# The outline was fixed at the RTL freeze from 51.93%. RTL changes made
# since, each with a path report as its reason, enter placement on the same
# core, so the netlist may lie above the target by this much (53.04% with the
# second pair lookup of the label table).
set target(rtl_growth) 0.03
set target(placed_growth) 0.08
set target(aspect) 1.6
set target(aspect_tolerance) 0.02
set target(die_aspect_tolerance) 0.001
set target(die_area) 3612000.0
set target(core) {2374.56 1485.54}
set target(orientations) {R0 MX}
set target(top_layer) TopMetal1
set target(clock_layers) {Metal4 Metal5}
set target(reserved_layer) Metal5
set target(reserved_pitch) 0.42
set target(reserved_period) 4
set target(strap_width) 1.0
set target(pin_halo) 20.0
set target(side_halo) 10.0
set target(chains) 8
set target(chain_clocks) {clk clk clk clk clk clk clk reg_clk}
set target(chain_spread) 2
set target(pin_edges) {
    west  {clk rst_n sen_*}
    east  {map_* rpt_*}
    north {reg_clk reg_rst_n cfg_*}
    south {test_mode scan_*}
}

# Flow settings
expect {$target_utilization == $target(utilization)} "flow utilization is $target_utilization, the target is $target(utilization)"
expect {$aspect_ratio == $target(aspect)} "flow aspect ratio is $aspect_ratio, the target is $target(aspect)"
expect {$max_routing_layer eq $target(top_layer)} "flow routes signals up to $max_routing_layer, the limit is $target(top_layer)"
expect {$min_routing_layer in {Metal1 Metal2}} "flow routes signals from $min_routing_layer"
expect {[list $clock_min_layer $clock_max_layer] eq $target(clock_layers)} "clock trunks use $clock_min_layer to $clock_max_layer, the rule is Metal4 to Metal5"
expect {$reserved_layer eq $target(reserved_layer) && $reserved_period == $target(reserved_period)} "reserved tracks are one in $reserved_period on $reserved_layer"
expect {$track_pitch_y == $target(reserved_pitch)} "Metal5 tracks at $track_pitch_y um, the technology pitch is $target(reserved_pitch)"
expect {$metal5_strap_width <= $target(strap_width)} "Metal5 straps of $metal5_strap_width um, at most $target(strap_width) fit between reserved tracks"
expect {$padding_sites == 1 && $padding_min_signal_pins == 5} "padding rule is $padding_sites site at $padding_min_signal_pins signal pins"
expect {$pin_halo_minimum >= $target(pin_halo) && $side_halo >= $target(side_halo)} "keep-outs of $pin_halo_minimum and $side_halo um are below $target(pin_halo) and $target(side_halo)"
foreach orientation $macro_orientations {
    expect {$orientation in $target(orientations)} "flow allows macro orientation $orientation"
}

proc load_block {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    return [[$database getChip] getBlock]
}

# Netlist entering placement
set block [load_block $entering_db]
set dbu [$block getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]
proc areas {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $::square}]
        if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
    }
    set core [$block getCoreArea]
    return [list $cells $macros [expr {[$core dx] * double([$core dy]) / $::square}]]
}
lassign [areas $block] cells macros core_area
set entering [expr {$cells / ($core_area - $macros)}]
puts [format "utilization entering placement %.4f" $entering]
expect {$entering >= $target(utilization) - $target(entering_tolerance) && $entering <= $target(utilization) + $target(rtl_growth)} \
    [format "utilization entering placement is %.4f, the target is %.2f, from %.2f below to %.2f above" $entering $target(utilization) $target(entering_tolerance) $target(rtl_growth)]

# Placed design
set block [load_block $placed_db]
set tech [[$block getDataBase] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [areas $block] cells macros core_area
set placed [expr {$cells / ($core_area - $macros)}]
puts [format "utilization placed %.4f" $placed]
expect {$placed <= $target(utilization) + $target(placed_growth)} \
    [format "placed utilization %.4f grew more than %.2f over the target" $placed $target(placed_growth)]
set aspect [expr {[$core dx] / double([$core dy])}]
expect {abs($aspect - $target(aspect)) <= $target(aspect_tolerance)} [format "core aspect ratio %.3f, the target is %.1f east-west" $aspect $target(aspect)]

# Outline fixed at RTL freeze
set die [$block getDieArea]
set dbu_square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set die_aspect [expr {[$die dx] / double([$die dy])}]
set die_area [expr {[$die dx] * double([$die dy]) / $dbu_square}]
puts [format "die %.2f x %.2f um, %.0f um2, aspect %.4f" [expr {[$die dx] / double([$block getDbUnitsPerMicron])}] \
    [expr {[$die dy] / double([$block getDbUnitsPerMicron])}] $die_area $die_aspect]
expect {abs($die_aspect / $target(aspect) - 1.0) <= $target(die_aspect_tolerance)} \
    [format "die aspect ratio %.4f, the target is %.1f within %.1f%%" $die_aspect $target(aspect) [expr {100 * $target(die_aspect_tolerance)}]]
expect {$die_area <= $target(die_area)} [format "die area %.0f um2 over the frozen %.0f um2" $die_area $target(die_area)]
set core_size [list [format %.2f [expr {[$core dx] / double([$block getDbUnitsPerMicron])}]] \
    [format %.2f [expr {[$core dy] / double([$block getDbUnitsPerMicron])}]]]
expect {$core_size eq $target(core)} "core is [join $core_size { x }] um, frozen at [join $target(core) { x }] um"

# Macros
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_insts $inst }
}
expect {[llength $macro_insts] == 8} "[llength $macro_insts] macros, the design has 8"
set grid [$tech getManufacturingGrid]
set blockages {}
foreach blockage [$block getBlockages] { lappend blockages [$blockage getBBox] }
foreach inst $macro_insts {
    set name [$inst getName]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    expect {$orientation in $target(orientations)} "macro $name is oriented $orientation, only R0 and MX are allowed"
    expect {[$inst isFixed]} "macro $name is not fixed"
    expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
        "macro $name lies outside the core"
    expect {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "macro $name is off the manufacturing grid"
    foreach other $macro_insts {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        expect {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]} \
            "macros $name and [$other getName] overlap"
    }

    # Keep-out, with the deep side on the pin edge
    set pin_south [expr {$orientation eq "R0"}]
    set south [expr {round(($pin_south ? $target(pin_halo) : $target(side_halo)) * $dbu)}]
    set north [expr {round(($pin_south ? $target(side_halo) : $target(pin_halo)) * $dbu)}]
    set side [expr {round($target(side_halo) * $dbu)}]
    set x1 [expr {max([$core xMin], [$box xMin] - $side)}]
    set y1 [expr {max([$core yMin], [$box yMin] - $south)}]
    set x2 [expr {min([$core xMax], [$box xMax] + $side)}]
    set y2 [expr {min([$core yMax], [$box yMax] + $north)}]
    set covered 0
    foreach keep $blockages {
        if {[$keep xMin] <= $x1 && [$keep yMin] <= $y1 && [$keep xMax] >= $x2 && [$keep yMax] >= $y2} { set covered 1 }
    }
    expect {$covered} "macro $name has no keep-out of $target(pin_halo) um on its pin edge and $target(side_halo) um elsewhere"

    # The pin edge must face a street, not the core edge
    if {$pin_south} {
        expect {[$box yMin] - [$core yMin] >= round($target(pin_halo) * $dbu)} "macro $name turns its pins to the south core edge"
    } else {
        expect {[$core yMax] - [$box yMax] >= round($target(pin_halo) * $dbu)} "macro $name turns its pins to the north core edge"
    }
}

# Standard cells outside the keep-outs
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keep $blockages {
        if {[$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax] && [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
            incr intruders
            break
        }
    }
}
expect {$intruders == 0} "$intruders standard cells lie inside macro keep-outs"

# Pin edges
proc pin_edge {bterm} {
    global die
    set best ""
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set distance [dict create \
                west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
            set best [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
            set layer [[$box getTechLayer] getName]
        }
    }
    return [list $best $layer]
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    dict for {edge patterns} $target(pin_edges) {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted $edge }
        }
    }
    lassign [pin_edge $bterm] edge layer
    if {$wanted eq ""} {
        fail "port $name has no edge in the port table"
    } elseif {$edge ne $wanted} {
        lappend misplaced "$name on $edge, not $wanted"
    } elseif {[$tech findLayer $layer] eq "NULL" || [[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $target(top_layer)] getRoutingLevel]} {
        lappend misplaced "$name on $layer, above $target(top_layer)"
    }
}
expect {[llength $misplaced] == 0} "pins off their edge: [join [lrange $misplaced 0 9] {, }]"

# Supply pins of the placed cells
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} { incr floating }
    }
}
expect {$floating == 0} "$floating supply pins are not on a supply net of their kind"

# Reserved Metal5 tracks
set reserved_layer_object [$tech findLayer $target(reserved_layer)]
set pitch [expr {round($target(reserved_pitch) * $dbu)}]
set tracks [$block findTrackGrid $reserved_layer_object]
set track_ys {}
if {$tracks ne "NULL"} { set track_ys [$tracks getGridY] }
expect {[llength $track_ys] > 1 && [lindex $track_ys 1] - [lindex $track_ys 0] == $pitch} "Metal5 tracks are not at the $target(reserved_pitch) um pitch"
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $reserved_layer_object} continue
    if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
    lappend blocked [list [$box yMin] [$box yMax]]
}
set reserved_ys {}
set first_y [expr {[$core yMin] + $reserved_phase * $pitch}]
foreach y $track_ys {
    if {($y - $first_y) % ($target(reserved_period) * $pitch) == 0} { lappend reserved_ys $y }
}
set open_tracks 0
foreach y $reserved_ys {
    set found 0
    foreach span $blocked {
        if {[lindex $span 0] <= $y && [lindex $span 1] >= $y} { set found 1; break }
    }
    if {!$found} { incr open_tracks }
}
expect {[llength $reserved_ys] > 0 && $open_tracks == 0} "$open_tracks of [llength $reserved_ys] reserved Metal5 tracks have no blockage over the whole outline"

# Nothing of the block on a reserved track
set reserved_set [lsort -integer $reserved_ys]
proc on_reserved {y1 y2} {
    foreach y $::reserved_set {
        if {$y > $y1 && $y < $y2} { return 1 }
        if {$y >= $y2} { return 0 }
    }
    return 0
}
set hits 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {$reserved_layer_object in [list [$via getBottomLayer] [$via getTopLayer]] && [on_reserved [$box yMin] [$box yMax]]} { incr hits }
            } elseif {[$box getTechLayer] eq $reserved_layer_object && [on_reserved [$box yMin] [$box yMax]]} {
                incr hits
            }
        }
    }
}
expect {$hits == 0} "$hits power grid shapes lie on reserved Metal5 tracks"

# Routing layers
set too_high 0
set top_level [[$tech findLayer $target(top_layer)] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
        set layer [$tech findLayer [lindex $shape 1]]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr too_high }
    }
}
expect {$too_high == 0} "$too_high signal wire shapes lie above $target(top_layer)"

# Scan chains
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set inst [$candidate getInst]
                foreach pin {CLK A} {
                    if {[$inst findITerm $pin] ne "NULL"} { set next [$inst findITerm $pin]; break }
                }
            }
        }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}

# Scan inputs reached from a net, through buffers that repair inserted
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SCD"} { lappend found $inst }
            if {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend pending $out }
            }
        }
    }
    return $found
}
proc reaches_port {net name} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] { if {[$bterm getName] eq $name} { return 1 } }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend pending $out }
            }
        }
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
set lengths {}
set in_chains 0
for {set chain 0} {$chain < $target(chains)} {incr chain} {
    set clock [lindex $target(chain_clocks) $chain]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set last ""
    set wrong_clock 0
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} break
        set last [lindex $loads 0]
        incr length
        if {[clock_root [$last findITerm CLK]] ne $clock} { incr wrong_clock }
        set net [[$last findITerm Q] getNet]
        if {$length > 100000} break
    }
    lappend lengths $length
    incr in_chains $length
    expect {$length > 0 && $net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]} "scan chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    expect {$wrong_clock == 0} "scan chain $chain has $wrong_clock flops not clocked by $clock"
    if {$last ne ""} {
        expect {![regexp {stage1(\$|$)} [$last getName]]} "scan chain $chain ends on the synchronizer first stage [$last getName]"
    }
    puts "scan chain $chain clock $clock length $length"
}
expect {$in_chains == $scan_flops} "$in_chains of $scan_flops scan flops are on the chains"
set core_lengths [lrange $lengths 0 6]
expect {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= $target(chain_spread)} \
    "chains 0 to 6 are not balanced: lengths $core_lengths"

# Constraints of each mode on the placed design
# Each mode reads in a session of its own. A name that matches nothing and
# an unconstrained endpoint both fail.
set openroad_binary [info nameofexecutable]
set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func shift flow"}]
foreach mode $modes {
    set sdc [expr {$mode eq "flow" ? "constraints/kdet_flow.sdc" : "constraints/kdet_$mode.sdc"}]
    set script [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_floorplan_[pid]_$mode.tcl]
    set handle [open $script w]
    puts $handle "set ::env(BUILD_DIR) [list $build]"
    puts $handle "set ::env(THREADS) 1"
    puts $handle "set ::env(DESIGN_TOP) kdet"
    puts $handle "source [list $flow_dir/setup.tcl]"
    puts $handle "read_db [list $placed_db]"
    puts $handle "read_kit_libs \[sram_masters_in_block\]"
    puts $handle "set ::clock_tree_built 0"
    puts $handle "read_sdc [list $sdc]"
    puts $handle "check_setup -verbose"
    puts $handle "puts {mode check finished}"
    close $handle
    catch {exec $openroad_binary -no_splash -no_init -exit $script 2>@1} output
    file delete $script
    set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .*not found.*$} $output]
    set problems [regexp -all -inline -line {^(Warning: .*|Error: .*)$} $output]
    expect {[string first "mode check finished" $output] >= 0} "mode $mode: the constraint session did not finish: [lindex [split $output \n] end]"
    expect {[llength $unmatched] == 0} "mode $mode: constraints that match nothing: [join [lrange $unmatched 0 4] { | }]"
    expect {[llength $problems] == 0} "mode $mode: [join [lrange $problems 0 4] { | }]"
}

puts "check_floorplan: $passes passed, [llength $failures] failed"
if {[llength $failures]} { exit 1 }
