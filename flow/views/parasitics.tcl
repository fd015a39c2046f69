# Extracted parasitics of kdet for one corner
source $::env(FLOW_DIR)/setup.tcl
set corner $::env(VIEW_CORNER)

read_db $::env(VIEW_ODB)
read_liberty $cell_lib($corner)
foreach master [sram_masters_in_block] {
    read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}

# The kit's rules hold one process model. As in sign-off, cuts take the
# technology LEF's resistance and the capacitance unit of the SPEF carries
# the corner's scale (1.12 slow, 0.88 fast).
file delete $::env(VIEW_OUT)
set_lef_cut_resistance
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(VIEW_OUT)
if {[catch {exec grep -m1 -n {^\*C_UNIT} $::env(VIEW_OUT)} unit] || ![regexp {^(\d+):\*C_UNIT 1 PF$} $unit -> line]} {
    error "no capacitance unit of 1 PF in $::env(VIEW_OUT)"
}
exec sed -i -e "${line}s/.*/*C_UNIT $rc_scale($corner) PF/" $::env(VIEW_OUT)

# write_spef only warns when nothing was extracted
if {![file exists $::env(VIEW_OUT)] || [catch {exec grep -c {^\*D_NET} $::env(VIEW_OUT)} nets] || $nets == 0} {
    error "no extracted nets in $::env(VIEW_OUT); the database is not routed"
}
puts "parasitics: $nets nets"
