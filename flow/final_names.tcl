# Final names: no net shares its name with an instance
# insert_buffer numbers its buffers and their nets from one counter, so the
# closure round's long-wire buffer longwire22565 and the net of another such
# buffer can both be named longwire22565, which a Verilog netlist cannot
# hold. Each such net takes a suffix, and the database, DEF, netlist and
# extraction are written again.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings_route.tcl

read_db $build/10_final.odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { append new _1 }
    $net rename $new
    incr renamed
}
puts "nets renamed: $renamed"

write_db $build/10_named.odb
write_def $build/10_named.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/10_named.v
set ::env(EXTRACT_ODB) $build/10_named.odb
set ::env(EXTRACT_SPEF) $build/10_named.spef
exec openroad -no_splash -exit $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
