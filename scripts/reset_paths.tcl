# No asynchronous reset edge in the fan-in of the register file's acknowledge and read-data gate
yosys -import
source $::env(FLOW_DIR)/settings.tcl

set rtl_root [expr {[info exists ::env(RESET_PATHS_RTL)] ? $::env(RESET_PATHS_RTL) : "."}]
set work $::env(RESET_PATHS_WORK)
set top $::env(DESIGN_TOP)
file mkdir $work

proc fail {message} {
    puts "RESET PATHS FAIL: $message"
    exit 1
}

# Objects of a selection, one per line, without the module name
proc listed {args} {
    global work
    tee -q -o $work/selection.txt select -list {*}$args
    set handle [open $work/selection.txt]
    set names {}
    foreach line [split [read $handle] "\n"] {
        if {$line ne ""} { lappend names [regsub {^[^/]*/} $line {}] }
    }
    close $handle
    return $names
}

# Elaboration, with kit cells and SRAM macros as black boxes
if {![info exists ::env(RTL_FILES)] || [llength $::env(RTL_FILES)] == 0} {
    fail "no RTL files given"
}
read_liberty -lib $cell_lib(slow)
set masters {}
foreach file $::env(RTL_FILES) {
    set handle [open $rtl_root/$file]
    set text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline {\m(RM_IHPSG13_\w+)\M} $text] {
        if {$name ni $masters} { lappend masters $name }
    }
}
foreach master $masters {
    read_liberty -lib $sram_dir/lib/${master}_$sram_corner(slow).lib
}
if {[catch {
    foreach file $::env(RTL_FILES) { read_verilog -defer -sv $rtl_root/$file }
    hierarchy -check -top $top
} message]} {
    fail "the design does not elaborate: $message"
}

# Processes become flops and the hierarchy is flattened. A reset tied inactive
# (the request synchronizer's) is taken off, and nothing else is optimized, so
# the walk sees the logic as written.
yosys proc
flatten
opt_clean
opt_dff -nodffe -nosdff
opt_clean

set flops {t:$*dff* t:$*latch* %u t:$sr %u t:$ff %u}
set async_flops {t:$adff t:$adffe %u t:$aldff %u t:$aldffe %u t:$dffsr %u t:$dffsre %u t:$adlatch %u t:$dlatchsr %u t:$sr %u}
set reset_ports {rst_n reg_rst_n}
set failures {}

# Each endpoint is a cell, and every input but its clock starts the walk.
set endpoints [list \
    "acknowledge flop" [list w:u_regfile.core_ack %ci1 {*}$flops %i] \
    "read-data gate" [list c:u_regfile.u_read_gate.u_cell]]

foreach {label pattern} $endpoints {
    set cells [listed {*}$pattern]
    if {[llength $cells] != 1} {
        fail "$label: expected one cell, found [llength $cells] ($cells)"
    }
    select -set endpoint {*}$pattern
    set inputs [listed @endpoint %ci1:-\[CLK\] w:* %i]
    if {[llength $inputs] == 0} {
        fail "$label: [lindex $cells 0] has no input besides its clock"
    }

    # Combinational fan-in, then the cells that drive it from outside
    select -set cone @endpoint %ci1:-\[CLK\] w:* %i %cie*
    select -set edge @cone %ci1 @cone %d
    select -set edge_flops @edge {*}$flops %i
    select -set edge_async @edge {*}$async_flops %i
    set others [listed @edge @edge_flops %d]
    set async_names [listed @edge_async %co1:+\[Q\] w:* %i]
    set ports [listed @cone i:* %i]

    set outputs [listed @endpoint %co1:-\[CLK\] w:* %i]
    puts "$label [lindex $cells 0], driving [join $outputs {, }]"
    puts "  inputs walked: [join $inputs {, }]"
    puts "  cone: [llength [listed @cone c:* %i]] cells, [llength [listed @cone w:* %i]] wires"
    puts "  flops reached: [join [lsort [listed @edge_flops %co1:+\[Q\] w:* %i]] {, }]"
    puts "  input ports reached: [expr {[llength $ports] ? [join [lsort $ports] {, }] : {none}}]"
    if {[llength $async_names] > 0} {
        puts "  with an asynchronous reset or set: [join [lsort $async_names] {, }]"
        lappend failures "$label reaches an asynchronous flop ([join [lsort $async_names] {, }])"
    }
    foreach port $reset_ports {
        if {$port in $ports} { lappend failures "$label reaches the port $port" }
    }
    if {[llength $others] > 0} {
        lappend failures "$label is driven by cells of unknown kind ([join $others {, }])"
    }
}

if {[llength $failures] > 0} {
    fail [join $failures "; "]
}
puts "RESET PATHS PASS"
