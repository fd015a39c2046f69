# kdet scan shift mode

set shift_period 40.0
set crossing_bound 8.333

# Shift clocks
# The tester drives the 25 MHz shift clock into both clock pins. Chains 0 to 6
# shift on clk and chain 7 on reg_clk, and no chain crosses between them.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan mode
set_case_analysis 1 [get_ports test_mode] ;# shift runs with the clock gates open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]   ;# every scan flop takes its scan input

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Scan chains 0 to 6 on clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# Scan chain 7 on reg_clk
set_input_delay {*}$register_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[7]}]

# Functional ports
# Their registers shift in this mode, so the ports keep their functional
# budgets against the shift clock of their side.
set core_inputs [get_ports {sen_rgb_* sen_trc_* sen_prf_* rpt_ready}]
set_input_delay {*}$core_outside -max 4.2 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {map_valid map_sol map_data[*] rpt_valid rpt_data[*]}]
set_output_delay {*}$core_outside -max 4.2 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set register_inputs [get_ports {cfg_req cfg_wr cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$register_outside -max 20.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$register_outside -max 20.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# Asynchronous resets
# In test mode both resets reach every flop of their side directly. The
# tester holds them inactive during shift, so only a wire bound applies.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]     ;# static during shift, wire bound only
set_false_path -hold -from [get_ports rst_n]                                    ;# static during shift
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports reg_rst_n] ;# static during shift, wire bound only
set_false_path -hold -from [get_ports reg_rst_n]                                ;# static during shift

# Crossings between clk and reg_clk
# No chain crosses between the clocks, and the functional crossings are not
# selected while scan_en is high. They keep the functional bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] ;# functional crossing, deselected in shift
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]                                ;# clocks driven apart, no common edge assumed
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] ;# functional crossing, deselected in shift
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]                                ;# clocks driven apart, no common edge assumed
