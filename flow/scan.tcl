# Scan flop replacement
# Done by odb before the power grid: scan_replace crashes on IHP once the
# grid exists. Each flop is rebuilt under its own name on its scan twin, so
# the registers keep the names that equivalence matches.
source $::env(FLOW_DIR)/setup.tcl

open_stage $build/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

set replaced 0
set twins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match sg13g2_df* $name]} continue
    set twin [$db findMaster [regsub {^sg13g2_(df)} $name {sg13g2_s\1}]]
    if {$twin eq "NULL"} { error "flop master $name has no scan twin" }

    set instance_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $instance_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    dict incr twins "$name -> [$twin getName]"
    incr replaced
}

set handle [open $reports/scan_replace.txt w]
puts $handle "replaced $replaced"
dict for {pair count} $twins { puts $handle "$pair $count" }
close $handle
puts "scan replace: $replaced flops"

write_stage 3_scan
