source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_transition 0.75 [current_design]

# WEST PORT
set west_inputs [get_ports {w_valid w_first w_last w_i[*] w_q[*] w_carrier[*] w_tag[*]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4.5 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 4.5 [get_ports w_ready]
set_output_delay {*}$outside -min 0.0 [get_ports w_ready]

# EAST PORT
set east_outputs [get_ports {e_valid e_first e_last e_i[*] e_q[*] e_carrier[*] e_tag[*]}]
set_input_delay {*}$outside -max 5.8 [get_ports e_ready]
set_input_delay {*}$outside -min 0.0 [get_ports e_ready]
set_output_delay {*}$outside -max 5.8 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# TEST PORTS
# Chain 0 holds the clk_reg flops and chains 1 to 7 the clk_core flops. Test
# ports get 40% of their clock period outside the block.
set test_share 0.4
set core_test_inputs [get_ports {test_mode scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max [expr {$test_share * $core_period}] $core_test_inputs
set_input_delay {*}$outside -min 0.0 $core_test_inputs
set_output_delay {*}$outside -max [expr {$test_share * $core_period}] $core_test_outputs
set_output_delay {*}$outside -min 0.0 $core_test_outputs

# REGISTER PORT
set register_inputs [get_ports {r_req r_write r_addr[*] r_wdata[*]}]
set register_outputs [get_ports {r_ack r_rdata[*]}]
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 20.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 20.0 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs
set_input_delay {*}$outside -max [expr {$test_share * $reg_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max [expr {$test_share * $reg_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0]}]

# RESETS
# Both resets assert asynchronously and are released through synchronizers, so
# the raw pins get a bound of one clk_core period instead of a clocked budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# CLOCK CROSSINGS
# The register handshake holds address and data stable while request and
# acknowledge pass two-flop synchronizers, so paths between the clocks are
# bounded by one clk_core period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
