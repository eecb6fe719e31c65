# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their own delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# TEST PINS
# Shift mode holds scan_mode and scan_enable high, so every register loads its scan input and
# the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# SCAN CHAINS
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 2000 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 2000 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$cfg -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[7]}]

# CORE PORTS
set core_in [get_ports {sample_* sync_ready subcarrier_valid subcarrier_data[*] format_ready}]
set core_out [get_ports {sync_valid sync_data[*] subcarrier_ready format_valid format_data[*]}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# REGISTER PORT
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg -max 2000 $reg_in
set_input_delay {*}$cfg -min 0 $reg_in
set_output_delay {*}$cfg -max 2000 $reg_out
set_output_delay {*}$cfg -min 0 $reg_out

# RESETS
# With scan_mode high the reset pins bypass their synchronizers, and every register that they
# reach loads its scan input instead. Bound them by one period and drop hold, as in func mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# CROSSINGS
# Each chain stays on one clock, and the functional paths between the clocks are not selected
# while scan_enable is high. Bound them by one period and drop hold, as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
