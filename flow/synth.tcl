# Yosys synthesis of kdet
yosys -import
source $::env(FLOW_DIR)/settings.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
set top $::env(DESIGN_TOP)
set files $::env(RTL_FILES)
file mkdir $reports

# SRAM masters named in the RTL
set masters {}
foreach file $files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline {\m(RM_IHPSG13_\w+)\M} $text] {
        if {$name ni $masters} { lappend masters $name }
    }
}
set libs [list $cell_lib(slow)]
foreach master $masters { lappend libs $sram_dir/lib/${master}_$sram_corner(slow).lib }

foreach lib $libs { read_liberty -overwrite -setattr liberty_cell -lib $lib }
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# Elaboration
foreach file $files { read_verilog -defer -sv $file }
hierarchy -check -top $top -chparam MUL_LANES $::env(MUL_LANES)

# Registers that the RTL marks keep are copies of one register that drive
# separate banks of a wide lookup (the label table's pair lookup). Their
# flop cells get keep too, so that opt_merge does not join the copies.
yosys proc
select -set kept_regs w:* a:keep %i %ci1 t:\$adff t:\$dff t:\$adffe t:\$dffe %u %u %u %i
setattr -set keep 1 @kept_regs
tee -o $reports/synth_kept_regs.txt select -count @kept_regs

# Generic synthesis, hierarchy kept for the unit report
synth -top $top -run :fine
synth -top $top -run fine:check -extra-map $::env(ORFS_FLOW)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Flops are named after their register bits, so equivalence can match them.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Technology mapping
techmap -map $platform_dir/cells_latch.v
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(ORFS_FLOW)/scripts/abc_area.script {*}$lib_args {*}$dont_use_args -constr $build/abc.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
tee -o $reports/synth_check.txt check -assert -mapped

# Cells per unit, without the buffers that ABC inserts
# The count works on a copy whose buffers are replaced by wires. The
# netlist keeps them until the floorplan removes them in OpenROAD.
design -save mapped
set unbuffer $build/unbuffer.v
set handle [open $unbuffer w]
foreach size {1 2 4 8 16} {
    puts $handle "module sg13g2_buf_$size (input A, output X); assign X = A; endmodule"
}
close $handle
techmap -map $unbuffer t:sg13g2_buf_*
opt_clean -purge
tee -o $reports/synth_stat.txt stat {*}$lib_args -top $top

design -load mapped
tee -o $reports/synth_stat_buffered.txt stat {*}$lib_args -top $top

# Flat netlist
# Cells get public names before flattening, so each keeps its unit's
# instance path and the floorplan can tell the units apart.
yosys rename -enumerate -pattern _%_ t:*
flatten
opt_clean -purge

# Cells per unit instance, without buffers
set units {}
foreach cell [split [string trim [tee -q -s result.string select -list t:* t:sg13g2_buf_* %d]] "\n"] {
    set name [lindex [split $cell /] end]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    dict incr units $unit
}
set handle [open $reports/synth_units.txt w]
puts $handle [format "%-24s %8s" unit cells]
set total 0
foreach unit [lsort [dict keys $units]] {
    puts $handle [format "%-24s %8d" $unit [dict get $units $unit]]
    incr total [dict get $units $unit]
}
puts $handle [format "%-24s %8d" total $total]
close $handle
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
