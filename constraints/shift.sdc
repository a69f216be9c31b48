# CLOCKS
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.2 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Shift mode: every reset synchronizer passes its port straight through, so the tester drives the
# resets.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every flop takes its scan input and every SRAM enable is held low.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]
set share [expr {0.4 * 50.0}]

# Pixel, sensor and core test ports on clk
set core_inputs [get_ports {in_valid in_sof in_sol in_data[*] out_ready sensor_ambient_valid sensor_ambient[*] sensor_temp_valid sensor_temp[*] test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {in_ready out_valid out_sof out_sol out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max $share $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $share $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Register port and its chain on reg_clk
set port_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[8]}]
set port_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$port_clock -max $share $port_inputs
set_input_delay {*}$port_clock -min 0.0 $port_inputs
set_output_delay {*}$port_clock -max $share $port_outputs
set_output_delay {*}$port_clock -min 0.0 $port_outputs

# RESETS
# The resets stay asynchronous in shift and reach the flops through the synchronizer bypass.
# Each port is clocked by its own domain at zero delay, and its paths are held to one core
# period with no hold check.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay 7.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# No chain crosses between the clocks, which stay unrelated in shift. The functional crossings
# keep their bound of one core period and have no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
