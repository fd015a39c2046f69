# Extraction and final products after the trunk layer passes
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl
source $::env(FLOW_DIR)/eco_procs.tcl

open_stage $build/11_trunk.odb 1
read_extraction $build/11_trunk.odb $build/11_trunk.spef
report_stage_timing trunk
round_misses trunk

write_stage 11_final
write_def $build/11_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/11_final.v
file rename -force $build/11_trunk.spef $build/11_final.spef
