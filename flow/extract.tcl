# Parasitics of a routed database, in a session of its own
# extract_parasitics drops the router's patches from the database in memory,
# so the session that extracts never writes a database.
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(EXTRACT_ODB)
puts "cut layers at the technology LEF's resistance: [set_lef_cut_resistance]"
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
