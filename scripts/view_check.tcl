# Chip-level check of the kdet hand-off views at one corner
foreach {name value} {FLOW_DIR flow VIEW_CHECK_VIEWS build/kdet/views VIEW_CHECK_OUT build/view-check
    VIEW_CHECK_CORNER slow VIEW_CHECK_INTERFACE doc/interface.rst} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
source $::env(FLOW_DIR)/settings.tcl
set views $::env(VIEW_CHECK_VIEWS)
set corner $::env(VIEW_CHECK_CORNER)
set out $::env(VIEW_CHECK_OUT)
file mkdir $out
set report [open $out/view_check_$corner.txt w]

proc say {line} {
    puts $line
    puts $::report $line
}
set misses {}
proc miss {message} {
    lappend ::misses $message
}
proc fail {message} {
    foreach line [lrange $::misses 0 49] { say "  $line" }
    if {[llength $::misses] > 50} { say "  ... [expr {[llength $::misses] - 50}] more" }
    say "view check $::corner: FAIL, $message"
    close $::report
    exit 1
}

say "views $views, corner $corner"
if {![info exists cell_lib($corner)]} { fail "no kit library for corner $corner" }
foreach file [list kdet.lef kdet.v kdet_$corner.lib kdet_$corner.spef kdet_func.sdc kdet_shift.sdc kdet.gds] {
    if {![file exists $views/$file] || [file size $views/$file] == 0} { fail "view $views/$file missing or empty" }
}

# Ports from the interface document
# Each row of the port table gives names, direction, width, edge and clock.
if {[catch {open $::env(VIEW_CHECK_INTERFACE)} handle]} { fail "cannot read $::env(VIEW_CHECK_INTERFACE)" }
set lines [split [read $handle] \n]
close $handle
set start [lsearch -exact $lines Ports]
if {$start < 0 || ![string match ---* [lindex $lines $start+1]]} { fail "no Ports section in $::env(VIEW_CHECK_INTERFACE)" }
set rows {}
set in_table 0
foreach line [lrange $lines $start+2 end] {
    if {[regexp {^\s*\.\. list-table::} $line]} {
        set in_table 1
    } elseif {!$in_table || [regexp {^\s*(:\S+:.*)?$} $line]} {
        continue
    } elseif {[regexp {^\s*\* -\s?(.*)$} $line -> cell]} {
        lappend rows [list [string trim $cell]]
    } elseif {[regexp {^\s+-\s?(.*)$} $line -> cell] && [llength $rows]} {
        lset rows end [concat [lindex $rows end] [list [string trim $cell]]]
    } elseif {[regexp {^\S} $line]} {
        break
    } else {
        fail "port table line not understood: $line"
    }
}
set header [lindex $rows 0]
set columns {}
foreach title {Port Dir Width Edge Clock} {
    set column [lsearch -exact $header $title]
    if {$column < 0} { fail "port table has no column $title" }
    lappend columns $column
}
lassign $columns port_column dir_column width_column edge_column clock_column

set ports {}
foreach row [lrange $rows 1 end] {
    if {[llength $row] != [llength $header]} { fail "port table row of [llength $row] cells: $row" }
    set names [regexp -all -inline {``(\w+)``} [lindex $row $port_column]]
    set direction [lindex $row $dir_column]
    set width [lindex $row $width_column]
    set edge [lindex $row $edge_column]
    set clock [lindex $row $clock_column]
    if {![llength $names] || $direction ni {in out} || ![string is integer -strict $width] || $edge ni {west east north south}} {
        fail "port table row not understood: $row"
    }
    set direction [dict get {in INPUT out OUTPUT} $direction]
    regexp {^``(\w+)``$} $clock -> clock
    foreach {match name} $names {
        dict set ports $name [dict create direction $direction width $width edge $edge clock $clock]
    }
}
if {![dict size $ports]} { fail "no ports in the port table" }

# Bits and their budget clocks
# The port table gives the scan ports the shift clock. Chain 7 shifts on
# reg_clk and the others on clk, and both resets are released on their own
# clock, so the models carry a recovery arc to that clock.
set clock_ports {clk reg_clk}
set reset_clock {rst_n clk reg_rst_n reg_clk}
set held_ports {test_mode scan_en}
# map_data[13:12] are the two zero bits of the map word, so no arc reaches them.
set constant_bits {map_data[12] map_data[13]}
set bits {}
dict for {name port} $ports {
    set width [dict get $port width]
    for {set index 0} {$index < $width} {incr index} {
        set bit [expr {$width == 1 ? $name : "$name\[$index\]"}]
        set clock [dict get $port clock]
        if {$clock eq "shift clock"} { set clock [expr {$index == 7 ? "reg_clk" : "clk"}] }
        if {[dict exists $reset_clock $name]} { set clock [dict get $reset_clock $name] }
        if {$name in $clock_ports || $name in $held_ports || $bit in $constant_bits} { set clock "" }
        if {$clock ne "" && $clock ni $clock_ports} { fail "$bit: clock '$clock' not understood" }
        dict set bits $bit [dict create port $name direction [dict get $port direction] edge [dict get $port edge] clock $clock]
    }
}
set budgeted [llength [lmap bit [dict keys $bits] { expr {[dict get $bits $bit clock] ne "" ? $bit : [continue]} }]]
say "interface: [dict size $ports] ports, [dict size $bits] bits, $budgeted with a budget clock"

# Kit and abstract
foreach lef [list $tech_lef $cell_lef $views/kdet.lef] {
    if {[catch {read_lef $lef} message]} { fail "cannot read $lef: $message" }
}
set master [[ord::get_db] findMaster kdet]
if {$master eq "NULL"} { fail "no macro kdet in $views/kdet.lef" }
if {[$master getType] ne "BLOCK"} { miss "abstract: class [$master getType], expected BLOCK" }
set width [$master getWidth]
set height [$master getHeight]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
say [format "abstract: %.2f x %.2f um, %d pins" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [llength [$master getMTerms]]]

# Pins against the interface
# West and east pins run horizontally and north and south pins vertically,
# each on the flow's pin layer for its direction.
set edge_layer [dict create west $pin_layer_horizontal east $pin_layer_horizontal north $pin_layer_vertical south $pin_layer_vertical]
set pin_boxes {}
dict for {bit expected} $bits {
    set mterm [$master findMTerm $bit]
    if {$mterm eq "NULL"} {
        miss "abstract: pin $bit missing"
        continue
    }
    if {[$mterm getIoType] ne [dict get $expected direction]} { miss "abstract: $bit is [$mterm getIoType], expected [dict get $expected direction]" }
    set boxes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr boxes
            set layer [[$box getTechLayer] getName]
            set edges {}
            if {[$box xMin] == 0} { lappend edges west }
            if {[$box xMax] == $width} { lappend edges east }
            if {[$box yMax] == $height} { lappend edges north }
            if {[$box yMin] == 0} { lappend edges south }
            if {$edges ne [list [dict get $expected edge]]} {
                miss "abstract: $bit on edge '[join $edges { and }]', expected [dict get $expected edge]"
            }
            if {$layer ne [dict get $edge_layer [dict get $expected edge]]} {
                miss "abstract: $bit on $layer, expected [dict get $edge_layer [dict get $expected edge]]"
            }
            lappend pin_boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bit]
        }
    }
    if {$boxes == 0} { miss "abstract: pin $bit has no shape" }
}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $bits $name]} { miss "abstract: pin $name is not in the interface" }
}

# Pins that touch on one layer
set sorted [lsort -integer -index 1 [lsort -index 0 $pin_boxes]]
for {set index 0} {$index < [llength $sorted]} {incr index} {
    lassign [lindex $sorted $index] layer x1 y1 x2 y2 name
    foreach other [lrange $sorted $index+1 end] {
        lassign $other other_layer other_x1 other_y1 other_x2 other_y2 other_name
        if {$other_x1 > $x2} break
        if {$other_layer eq $layer && $other_y1 <= $y2 && $other_y2 >= $y1 && $other_name ne $name} {
            miss "abstract: pins $name and $other_name touch on $layer"
        }
    }
}

# Supply pins on the strap layer
foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
        miss "abstract: no $use pin $net"
        continue
    }
    set straps 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} { incr straps }
        }
    }
    if {$straps == 0} { miss "abstract: $net has no TopMetal1 shape" }
    say "abstract: $net $straps TopMetal1 straps"
}

# Timing model
foreach liberty [list $cell_lib($corner) $views/kdet_$corner.lib] {
    if {[catch {read_liberty $liberty} message]} { fail "cannot read $liberty: $message" }
}
set cells [get_lib_cells -quiet kdet_$corner/kdet]
if {[llength $cells] != 1} { fail "no cell kdet in library kdet_$corner of $views/kdet_$corner.lib" }
set cell [lindex $cells 0]
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    dict lappend arcs [get_name [$arc_set to]] [list [$arc_set role] [expr {$from eq "NULL" ? "" : [get_name $from]}]]
}
set model_pins {}
foreach pin [get_lib_pins kdet_$corner/kdet/*] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
    dict set model_pins [get_name $pin] [string toupper [get_property $pin direction]]
}
dict for {bit expected} $bits {
    if {![dict exists $model_pins $bit]} {
        miss "model: pin $bit missing"
        continue
    }
    if {[dict get $model_pins $bit] ne [dict get $expected direction]} {
        miss "model: $bit is [dict get $model_pins $bit], expected [dict get $expected direction]"
    }
    set found [expr {[dict exists $arcs $bit] ? [dict get $arcs $bit] : {}}]
    set clock [dict get $expected clock]
    if {[dict get $expected port] in $clock_ports} {
        set needed [list {{min clock tree path}} {{max clock tree path}}]
    } elseif {$clock eq ""} {
        set needed {}
    } elseif {[dict get $expected direction] eq "OUTPUT"} {
        set needed [list [list {Reg Clk to Q} $clock]]
    } elseif {[dict exists $reset_clock $bit]} {
        set needed [list [list setup $clock]]
    } else {
        set needed [list [list setup $clock] [list hold $clock]]
    }
    foreach arc $needed {
        set matched 0
        foreach candidate $found {
            if {[lindex $candidate 0] eq [lindex $arc 0] && ([llength $arc] == 1 || [lindex $candidate 1] eq [lindex $arc 1])} { set matched 1 }
        }
        if {!$matched} { miss "model: $bit has no [lindex $arc 0] arc[expr {[llength $arc] > 1 ? " from [lindex $arc 1]" : ""}]" }
    }
}
# The model writer gives the supply pins as plain inputs, not pg_pin groups.
set supply_as_signal {}
dict for {name direction} $model_pins {
    set mterm [$master findMTerm $name]
    if {$mterm ne "NULL" && [$mterm getSigType] in {POWER GROUND}} {
        lappend supply_as_signal $name
    } elseif {![dict exists $bits $name]} {
        miss "model: pin $name is not in the interface"
    }
}
if {[llength $supply_as_signal]} { say "model kdet_$corner: supply pins [join $supply_as_signal { and }] are written as signal pins" }
say "model kdet_$corner: [dict size $model_pins] pins, [llength [$cell timing_arc_sets]] arc sets"

# Clock tree delays of the model, rising edge at the pin
set handle [open $views/kdet_$corner.lib]
set text [read $handle]
close $handle
set tree {}
foreach clock $clock_ports {
    if {![regexp -indices [format {\n\s*pin\("%s"\)\s*\{} $clock] $text found]} continue
    set body [string range $text [lindex $found 1] end]
    if {[regexp -indices {\n\s*(pin|bus)\(} $body next]} { set body [string range $body 0 [lindex $next 0]] }
    foreach {match side value} [regexp -all -inline {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $body] {
        dict set tree $clock $side $value
    }
    if {![dict exists $tree $clock min] || ![dict exists $tree $clock max]} continue
    set spread [expr {[dict get $tree $clock max] - [dict get $tree $clock min]}]
    dict set tree $clock spread $spread
    say [format "model kdet_%s: %s tree delay min %.3f max %.3f ns, spread %.3f ns" $corner $clock \
        [dict get $tree $clock min] [dict get $tree $clock max] $spread]
}
foreach clock $clock_ports {
    if {![dict exists $tree $clock spread]} { fail "no clock tree delays for $clock in $views/kdet_$corner.lib" }
}

# Netlist view ports
set handle [open $views/kdet.v]
set declared {}
set in_module 0
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s+kdet\s*\(} $line]} {
        set in_module 1
    } elseif {$in_module && [regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> kind high low name]} {
        set count [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
        dict set declared $name [list [string toupper $kind] $count]
    } elseif {$in_module && [regexp {^\s*(wire|endmodule|\w+\s+\w+\s*\()} $line]} {
        break
    }
}
close $handle
if {![dict size $declared]} { fail "no ports of module kdet in $views/kdet.v" }
dict for {name port} $ports {
    set expected [list [dict get $port direction] [dict get $port width]]
    if {![dict exists $declared $name]} {
        miss "netlist: port $name missing"
    } elseif {[dict get $declared $name] ne $expected} {
        miss "netlist: $name declared as [dict get $declared $name], expected $expected"
    }
}
dict for {name port} $declared {
    if {![dict exists $ports $name]} { miss "netlist: port $name is not in the interface" }
}
say "netlist: [dict size $declared] ports of module kdet"

# Parasitics ports
set handle [open $views/kdet_$corner.spef]
set design ""
set names_map {}
set listed {}
set section ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET)\M} $line -> next]} {
        if {$next eq "D_NET"} break
        set section $next
    } elseif {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
    } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> key value]} {
        dict set names_map $key $value
    } elseif {$section eq "PORTS" && [regexp {^(\S+)\s+[IOB]\M} $line -> name]} {
        if {[dict exists $names_map $name]} { set name [dict get $names_map $name] }
        lappend listed [string map {\\[ [ \\] ]} $name]
    }
}
close $handle
if {$design ne "kdet"} { miss "parasitics: design '$design', expected kdet" }
dict for {bit expected} $bits {
    if {$bit ni $listed} { miss "parasitics: port $bit not listed" }
}
say "parasitics: [llength $listed] ports listed"

# Chip netlist
# Two instances, one for each wide face of the board. Clocks, resets and the
# test controls are shared, every other port goes to a port of its own face.
set shared {clk reg_clk rst_n reg_rst_n test_mode scan_en}
set faces {top bottom}
set netlist $out/kdet_chip.v
set handle [open $netlist w]
set declarations {}
set names {}
foreach name $shared {
    lappend names $name
    lappend declarations " input $name;"
}
foreach face $faces {
    dict for {name port} $ports {
        if {$name in $shared} continue
        set range [expr {[dict get $port width] > 1 ? "\[[expr {[dict get $port width] - 1}]:0\] " : ""}]
        lappend names ${face}_$name
        lappend declarations " [dict get {INPUT input OUTPUT output} [dict get $port direction]] $range${face}_$name;"
    }
}
puts $handle "module kdet_chip ([join $names {, }]);"
puts $handle [join $declarations \n]
foreach face $faces {
    set connections {}
    dict for {name port} $ports {
        lappend connections "  .${name}([expr {$name in $shared ? $name : "${face}_$name"}])"
    }
    puts $handle " kdet u_kdet_$face (\n[join $connections ,\n]);"
}
puts $handle endmodule
close $handle
if {[catch {read_verilog $netlist; link_design kdet_chip} message]} { fail "cannot link $netlist: $message" }
set block [ord::get_db_block]

# Die and instances
# The two instances are stacked with their register ports facing each other
# across a channel, the upper one mirrored about the x axis, so that both
# sensor edges face west and both grading edges face east.
set margin [expr {50 * $dbu}]
set channel [expr {100 * $dbu}]
$block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {2 * $height + $channel + 2 * $margin}]]
set bottom [$block findInst u_kdet_bottom]
set top [$block findInst u_kdet_top]
$bottom setOrient R0
$bottom setLocation $margin $margin
$top setOrient MX
$top setLocation $margin [expr {$margin + $height + $channel}]
foreach inst [list $bottom $top] { $inst setPlacementStatus FIRM }
set die [$block getDieArea]
foreach inst [list $bottom $top] {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        miss "chip: [$inst getName] outside the die"
    }
    say [format "chip: %s %s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {[[$bottom getBBox] yMax] > [[$top getBBox] yMin]} { miss "chip: the instances overlap" }
say [format "chip: die %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# Mirrored pins
# Every pin of the mirrored instance must sit where MX puts it.
set moved 0
foreach iterm [$top getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set expected_y [expr {[[$top getBBox] yMin] + $height - [$shape yMax]}]
            if {[$box yMin] != $expected_y} { incr moved }
            break
        }
    }
}
if {$moved} { miss "chip: $moved pins of the mirrored instance are not where MX puts them" }
write_def $out/kdet_chip.def

# Chip constraints
# The clocks are ideal at the chip. With an ideal clock the timing model
# takes its own clock tree delay out of its arcs, so the budgets are timed as
# the specification sets them, against the block's registers, which is what
# the chip gets when its tree balances the block's insertion delay.
set sdc $out/kdet_chip_func.sdc
set handle [open $sdc w]
puts $handle "# kdet_chip functional mode, written by scripts/view_check.tcl

# Clocks
create_clock -name clk -period 8.333 \[get_ports clk\]
create_clock -name reg_clk -period 40.0 \[get_ports reg_clk\]
set_clock_groups -asynchronous -group clk -group reg_clk
set_clock_uncertainty -setup 0.25 \[all_clocks\]
set_clock_uncertainty -hold 0.05 \[all_clocks\]

# Scan held off
set_case_analysis 0 \[get_ports scan_en\]
set_case_analysis 0 \[get_ports test_mode\]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X \[all_inputs\]
set_load 0.020 \[all_outputs\]

# Resets
set_input_delay 0.0 -clock clk \[get_ports rst_n\]
set_input_delay 0.0 -clock reg_clk \[get_ports reg_rst_n\]"
foreach face $faces {
    puts $handle "
# Sensor inputs of face $face, west edge
set_input_delay -clock clk -max 3.3 \[get_ports {${face}_sen_*}\]
set_input_delay -clock clk -min 0.0 \[get_ports {${face}_sen_*}\]

# Defect map and reports of face $face, east edge
set_output_delay -clock clk -max 4.2 \[get_ports {${face}_map_* ${face}_rpt_valid ${face}_rpt_data\[*\]}\]
set_output_delay -clock clk -min 0.0 \[get_ports {${face}_map_* ${face}_rpt_valid ${face}_rpt_data\[*\]}\]
set_input_delay -clock clk -max 4.2 \[get_ports ${face}_rpt_ready\]
set_input_delay -clock clk -min 0.0 \[get_ports ${face}_rpt_ready\]

# Register port of face $face, north edge
set_input_delay -clock reg_clk -max 20.0 \[get_ports {${face}_cfg_req ${face}_cfg_wr ${face}_cfg_addr\[*\] ${face}_cfg_wdata\[*\]}\]
set_input_delay -clock reg_clk -min 0.0 \[get_ports {${face}_cfg_req ${face}_cfg_wr ${face}_cfg_addr\[*\] ${face}_cfg_wdata\[*\]}\]
set_output_delay -clock reg_clk -max 20.0 \[get_ports {${face}_cfg_ack ${face}_cfg_rdata\[*\]}\]
set_output_delay -clock reg_clk -min 0.0 \[get_ports {${face}_cfg_ack ${face}_cfg_rdata\[*\]}\]

# Scan ports of face $face, south edge
set_input_delay -clock clk -max 2.0 \[get_ports {${face}_scan_in\[0\] ${face}_scan_in\[1\] ${face}_scan_in\[2\] ${face}_scan_in\[3\] ${face}_scan_in\[4\] ${face}_scan_in\[5\] ${face}_scan_in\[6\]}\]
set_input_delay -clock clk -min 0.0 \[get_ports {${face}_scan_in\[0\] ${face}_scan_in\[1\] ${face}_scan_in\[2\] ${face}_scan_in\[3\] ${face}_scan_in\[4\] ${face}_scan_in\[5\] ${face}_scan_in\[6\]}\]
set_output_delay -clock clk -max 2.0 \[get_ports {${face}_scan_out\[0\] ${face}_scan_out\[1\] ${face}_scan_out\[2\] ${face}_scan_out\[3\] ${face}_scan_out\[4\] ${face}_scan_out\[5\] ${face}_scan_out\[6\]}\]
set_output_delay -clock clk -min 0.0 \[get_ports {${face}_scan_out\[0\] ${face}_scan_out\[1\] ${face}_scan_out\[2\] ${face}_scan_out\[3\] ${face}_scan_out\[4\] ${face}_scan_out\[5\] ${face}_scan_out\[6\]}\]
set_input_delay -clock reg_clk -max 10.0 \[get_ports {${face}_scan_in\[7\]}\]
set_input_delay -clock reg_clk -min 0.0 \[get_ports {${face}_scan_in\[7\]}\]
set_output_delay -clock reg_clk -max 10.0 \[get_ports {${face}_scan_out\[7\]}\]
set_output_delay -clock reg_clk -min 0.0 \[get_ports {${face}_scan_out\[7\]}\]"
}
close $handle
if {[catch {read_sdc $sdc} message]} { fail "cannot read $sdc: $message" }

# Port paths
# Each budgeted bit of each instance must end a setup and a hold check
# (an input at its pin, an output at its chip port) on its own clock.
# Resets have a recovery check only. The model cannot tell which register a
# port reaches, and with an ideal clock it takes out the minimum or the
# maximum tree delay, whichever gives more slack. A check therefore needs at
# least the tree's spread in hand to hold for any register of the range.
proc interface_of {bit} {
    foreach {pattern group} {sen_* sensor rpt_ready ready map_* map rpt_* report cfg_* register scan_* scan rst_n reset reg_rst_n reset} {
        if {[string match $pattern $bit]} { return $group }
    }
    return other
}
set worst {}
set least ""
set timed 0
foreach face $faces {
    dict for {bit expected} $bits {
        set clock [dict get $expected clock]
        if {$clock eq ""} continue
        set port [dict get $expected port]
        set input [expr {[dict get $expected direction] eq "INPUT"}]
        if {$input} {
            set endpoint [get_pins -quiet u_kdet_$face/$bit]
        } else {
            set endpoint [get_ports -quiet [expr {$port in $shared ? $bit : "${face}_$bit"}]]
        }
        if {![llength $endpoint]} {
            miss "chip: no endpoint for u_kdet_$face/$bit"
            continue
        }
        set checks [expr {[dict exists $reset_clock $bit] ? {max} : {max min}}]
        foreach side $checks {
            set path [lindex [find_timing_paths -to $endpoint -path_delay $side -group_path_count 1] 0]
            if {$path eq ""} {
                miss "chip: u_kdet_$face/$bit has no [expr {$side eq "max" ? "setup" : "hold"}] path"
                continue
            }
            set path_clock [get_name [get_property $path [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]]
            if {$path_clock ne $clock} { miss "chip: u_kdet_$face/$bit timed on $path_clock, expected $clock" }
            set slack [get_property $path slack]
            set spread [dict get $tree $clock spread]
            if {$slack < $spread} {
                miss [format "chip: u_kdet_%s/%s %s slack %.3f ns, less than the %s spread of %.3f ns" \
                    $face $bit [expr {$side eq "max" ? "setup" : "hold"}] $slack $clock $spread]
            }
            if {$least eq "" || $slack - $spread < [lindex $least 0]} { set least [list [expr {$slack - $spread}] u_kdet_$face/$bit $side] }
            set key [list $face [interface_of $bit] $side]
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} { dict set worst $key [list $slack $bit] }
            incr timed
        }
    }
}

say ""
say "worst slack at the chip ports, $corner corner (ns)"
say [format "%-8s %-10s %10s %-18s %10s %-18s" face interface setup at hold at]
foreach face $faces {
    foreach group {sensor ready map report register scan reset} {
        set line [format "%-8s %-10s" $face $group]
        foreach side {max min} {
            if {[dict exists $worst [list $face $group $side]]} {
                lassign [dict get $worst [list $face $group $side]] slack bit
                append line [format " %10.3f %-18s" $slack $bit]
            } else {
                append line [format " %10s %-18s" - -]
            }
        }
        say $line
    }
}
say "timed checks: $timed"
if {$least ne ""} {
    lassign $least margin bit side
    say [format "least slack over the spread: %.3f ns (%s %s)" $margin $bit [expr {$side eq "max" ? "setup" : "hold"}]]
}

# Example paths for the record
set paths $out/view_check_${corner}_paths.txt
file delete $paths
foreach name {u_kdet_top/sen_prf_valid top_map_valid u_kdet_bottom/cfg_req bottom_cfg_ack} {
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} { set endpoint [get_ports -quiet $name] }
    foreach side {max min} {
        report_checks -to $endpoint -path_delay $side -format full_clock_expanded -digits 3 >> $paths
    }
}

say ""
if {[llength $misses]} { fail "[llength $misses] misses" }
say "view check $corner: PASS"
close $report
