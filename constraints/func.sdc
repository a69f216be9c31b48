# CLOCKS
create_clock -name clk -period 7.1428 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.2 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Functional operation needs both test controls low, so the scan muxes, the reset bypass and the
# SRAM enable gating are timed in their functional state only.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is timed in its own mode, with scan_en high.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]
set core_share [expr {0.4 * 7.1428}]
set port_share [expr {0.4 * 40.0}]

# Pixel input, west edge
set pixel_inputs [get_ports {in_valid in_sof in_sol in_data[*]}]
set_input_delay {*}$core_clock -max 2.9 $pixel_inputs
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs
set_output_delay {*}$core_clock -max 2.9 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports in_ready]

# Pixel output, east edge
set pixel_outputs [get_ports {out_valid out_sof out_sol out_data[*]}]
set_output_delay {*}$core_clock -max 3.2 $pixel_outputs
set_output_delay {*}$core_clock -min 0.0 $pixel_outputs
set_input_delay {*}$core_clock -max 3.2 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports out_ready]

# Sensors
set sensor_inputs [get_ports {sensor_ambient_valid sensor_ambient[*] sensor_temp_valid sensor_temp[*]}]
set_input_delay {*}$core_clock -max 3.6 $sensor_inputs
set_input_delay {*}$core_clock -min 0.0 $sensor_inputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_clock -max 20.0 $register_inputs
set_input_delay {*}$port_clock -min 0.0 $register_inputs
set_output_delay {*}$port_clock -max 20.0 $register_outputs
set_output_delay {*}$port_clock -min 0.0 $register_outputs

# Test ports, chains 0 to 7 on clk and chain 8 on reg_clk
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max $core_share $core_test_inputs
set_input_delay {*}$core_clock -min 0.0 $core_test_inputs
set_output_delay {*}$core_clock -max $core_share $core_test_outputs
set_output_delay {*}$core_clock -min 0.0 $core_test_outputs
set_input_delay {*}$port_clock -max $port_share [get_ports {scan_in[8]}]
set_input_delay {*}$port_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$port_clock -max $port_share [get_ports {scan_out[8]}]
set_output_delay {*}$port_clock -min 0.0 [get_ports {scan_out[8]}]

# RESETS
# Both resets are asserted asynchronously and released through synchronizers of their own
# domain, and each also enters the other domain through a two-flop synchronizer. Each port is
# clocked by its own domain at zero delay, and its paths are held to one core period with no
# hold check. These two exceptions cover the clear pin of every flop, reached through the reset
# synchronizers' clear arcs while a reset is asserted, which is most of the excepted endpoints
# that sign-off counts, and the D inputs of the two cross-domain reset synchronizers and of
# reg_ack's flop, which sample a reset by design. No pixel, configuration or register-port data
# path passes through a reset port.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay 7.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# clk and reg_clk are unrelated. Every path between them ends in a two-flop synchronizer or in a
# held word that a synchronized request qualifies, so each direction is held to one core period
# and has no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
