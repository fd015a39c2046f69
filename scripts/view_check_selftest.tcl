# Runs the view check on damaged copies of the views; the originals must pass and each copy must fail
foreach {name value} {VIEW_CHECK_VIEWS build/kdet/views VIEW_CHECK_OUT build/view-check} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
set views [file normalize $::env(VIEW_CHECK_VIEWS)]
set scratch [file normalize $::env(VIEW_CHECK_OUT)/selftest]
set openroad_binary [info nameofexecutable]
file delete -force $scratch
file mkdir $scratch

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# End of the brace group that opens at or after start
proc group_end {text start} {
    set depth 0
    set length [string length $text]
    for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $index } }
        }
    }
    error "unbalanced group after $start"
}

# The body of pin(name) in a Liberty text, as {first last}
proc liberty_pin {text name} {
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} { error "no pin $name in the model" }
    return [list $start [group_end $text $start]]
}

# Removes the timing group of a pin whose text matches pattern
proc remove_timing {text pin pattern} {
    lassign [liberty_pin $text $pin] first last
    set at $first
    while {[set at [string first "timing()" $text $at]] >= 0 && $at < $last} {
        set end [group_end $text $at]
        if {[regexp $pattern [string range $text $at $end]]} {
            return [string replace $text $at $end ""]
        }
        set at $end
    }
    error "no timing group of $pin matches $pattern"
}

# Replaces the shapes of one pin in a LEF text
proc move_pin {text pin layer rect} {
    set first [string first "PIN $pin\n" $text]
    set last [string first "END $pin\n" $text $first]
    if {$first < 0 || $last < 0} { error "no pin $pin in the abstract" }
    set body [string range $text $first $last]
    regsub {LAYER \S+ ;} $body "LAYER $layer ;" body
    regsub {RECT [^;]*;} $body "RECT $rect ;" body
    return [string replace $text $first $last $body]
}

set height [regexp -inline {SIZE \S+ BY (\S+) ;} [read_text $views/kdet.lef]]
set height [lindex $height 1]

# Each case: name, corner, damaged view, text the failure must show, damage to text
set cases [list \
    pin_moved slow kdet.lef "abstract: sen_rgb_data\[5\] on edge 'north', expected west" {
        set text [move_pin $text {sen_rgb_data[5]} Metal3 [format "100.00 %.2f 100.20 %.2f" [expr {$height - 0.72}] $height]]
    } \
    pin_layer slow kdet.lef "abstract: map_valid on Metal2, expected Metal3" {
        set first [string first "PIN map_valid\n" $text]
        set last [string first "END map_valid\n" $text $first]
        set text [string replace $text $first $last [string map {"LAYER Metal3" "LAYER Metal2"} [string range $text $first $last]]]
    } \
    pin_removed slow kdet.lef "abstract: pin cfg_ack missing" {
        set first [string first "  PIN cfg_ack\n" $text]
        set last [string first "END cfg_ack\n" $text $first]
        set text [string replace $text $first [expr {$last + 11}] ""]
    } \
    setup_arc_removed slow kdet_slow.lib "model: sen_prf_sol has no setup arc from clk" {
        set text [remove_timing $text sen_prf_sol setup_rising]
    } \
    output_arc_removed fast kdet_fast.lib "model: rpt_data\[10\] has no Reg Clk to Q arc from clk" {
        set text [remove_timing $text {rpt_data[10]} rising_edge]
    } \
    arc_on_wrong_clock slow kdet_slow.lib "model: cfg_wr has no setup arc from reg_clk" {
        lassign [liberty_pin $text cfg_wr] first last
        set text [string replace $text $first $last [string map {{"reg_clk"} {"clk"}} [string range $text $first $last]]]
    } \
    output_late slow kdet_slow.lib "chip: u_kdet_top/map_valid setup slack" {
        lassign [liberty_pin $text map_valid] first last
        set body [string range $text $first $last]
        set at [string first "cell_rise" $body]
        regexp -start $at -indices {values\("([^"]*)"\)} $body match numbers
        set later [join [lmap value [split [string range $body {*}$numbers] ,] { format %.5f [expr {$value + 3.0}] }] ,]
        set body [string replace $body {*}$numbers $later]
        set text [string replace $text $first $last $body]
    } \
    model_truncated fast kdet_fast.lib "cannot read" {
        set text [string range $text 0 [expr {[string length $text] / 2}]]
    } \
    netlist_port_removed slow kdet.v "netlist: port rpt_ready missing" {
        regsub {\n input rpt_ready;} $text "" text
    } \
]

proc check {directory out corner} {
    set status [catch {exec env VIEW_CHECK_VIEWS=$directory VIEW_CHECK_OUT=$out VIEW_CHECK_CORNER=$corner \
        $::openroad_binary -no_splash -exit scripts/view_check.tcl 2>@1} output]
    return [list $status $output]
}

set failed 0
set passed 0
foreach corner {slow fast} {
    lassign [check $views $scratch/original $corner] status output
    if {$status == 0 && [string match "*view check $corner: PASS*" $output]} {
        puts "selftest original $corner: passes"
        incr passed
    } else {
        puts "selftest original $corner: FAIL, the check does not pass on $views"
        puts [join [lrange [split $output \n] end-10 end] \n]
        incr failed
    }
}
foreach {name corner damaged expected damage} $cases {
    set directory $scratch/$name
    file mkdir $directory
    foreach path [glob $views/*] {
        if {[file tail $path] ne $damaged} { file link -symbolic $directory/[file tail $path] $path }
    }
    set text [read_text $views/$damaged]
    eval $damage
    set handle [open $directory/$damaged w]
    puts -nonewline $handle $text
    close $handle
    lassign [check $directory $directory $corner] status output
    if {$status != 0 && [string first $expected $output] >= 0} {
        puts "selftest $name: check failed as required ($expected)"
        incr passed
    } else {
        puts "selftest $name: FAIL, the check did not report '$expected'"
        puts [join [lrange [split $output \n] end-10 end] \n]
        incr failed
    }
}
puts "selftest: $passed passed, $failed failed"
if {$failed} { exit 1 }
