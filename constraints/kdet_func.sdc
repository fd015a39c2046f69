# kdet functional mode

set core_period 8.333
set register_period 40.0
set crossing_bound 8.333

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Register port clock
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan held off
# The flow leaves both pins free (kdet_flow.sdc), so shift paths get repaired too.
if {![info exists ::kdet_test_pins_free]} {
    set_case_analysis 0 [get_ports scan_en]   ;# the tester holds scan off in functional mode
    set_case_analysis 0 [get_ports test_mode] ;# the tester holds test mode off in functional mode
}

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

# Sensor inputs, west edge
set sensor_inputs [get_ports {sen_rgb_* sen_trc_* sen_prf_*}]
set_input_delay {*}$core_outside -max 3.3 $sensor_inputs
set_input_delay {*}$core_outside -min 0.0 $sensor_inputs

# Defect map, east edge
set map_outputs [get_ports {map_valid map_sol map_data[*]}]
set_output_delay {*}$core_outside -max 4.2 $map_outputs
set_output_delay {*}$core_outside -min 0.0 $map_outputs

# Blob reports, east edge
set_input_delay {*}$core_outside -max 4.2 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_outside -max 4.2 $report_outputs
set_output_delay {*}$core_outside -min 0.0 $report_outputs

# Register port, north edge
set register_inputs [get_ports {cfg_req cfg_wr cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$register_outside -max 20.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$register_outside -max 20.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# Test port, south edge
# Chains 0 to 6 shift on clk and chain 7 on reg_clk. In this mode the scan
# pins carry nothing, but they keep a budget of a quarter period so that
# every endpoint stays constrained.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 2.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$register_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[7]}]
if {[info exists ::kdet_test_pins_free]} {
    set_input_delay {*}$core_outside -max 2.0 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
    set_input_delay {*}$core_outside 0.0 [get_ports test_mode]
}

# Asynchronous resets
# Both resets are asserted without a clock and released through a
# synchronizer, so only a wire bound applies and their hold check is void.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]     ;# asynchronous assertion, wire bound only
set_false_path -hold -from [get_ports rst_n]                                    ;# release is synchronized on clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports reg_rst_n] ;# asynchronous assertion, wire bound only
set_false_path -hold -from [get_ports reg_rst_n]                                ;# release is synchronized on reg_clk

# Crossings between clk and reg_clk
# The handshake crosses through two-flop synchronizers and the held address,
# data and read data are stable for two destination cycles before they are
# sampled, so each path is bounded to one core period and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] ;# read data and acknowledge, synchronized or held
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]                                ;# asynchronous clocks, no common edge
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] ;# request, address and write data, synchronized or held
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]                                ;# asynchronous clocks, no common edge
