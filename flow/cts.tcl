# Clock tree at the slow corner, then setup and hold repair on propagated clocks
source $::env(FLOW_DIR)/setup.tcl

open_stage $build/5_place.odb
set block [ord::get_db_block]
apply_padding

# Clock trunk rule
# Double spacing on Metal4 and Metal5, the only layers of clock nets above
# the leaf level.
set trunk_spacing {}
set trunk_width {}
foreach layer {Metal4 Metal5} {
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    lappend trunk_spacing $layer [expr {2 * [$tech_layer getSpacing] / 1000.0}]
    lappend trunk_width $layer [expr {[$tech_layer getWidth] / 1000.0}]
}
create_ndr -name clock_trunk -spacing $trunk_spacing -width $trunk_width

# Tree
# The Liberty fanout limit of eight binds the leaves too.
set_wire_rc -clock -layer Metal5
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -apply_ndr none -dont_use_dummy_load
set_kit_rc

# Trunk nets get the rule: every clock net that drives no register clock pin
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} { set leaf 1; break }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "clock trunk nets with the rule: $trunks"

# Port budgets follow the tree
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin $setup_slack_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_slack_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/cts_hold.txt

write_stage 6_cts
