# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their own delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# TEST PINS
# scan_mode is low in functional operation.
set_case_analysis 0 [get_ports scan_mode]
# scan_enable is low in functional operation. The layout flow sets SCAN_SHIFT_IN_FLOW and leaves it
# free, so that hold repair also sees the scan paths.
if {![info exists ::env(SCAN_SHIFT_IN_FLOW)]} {
    set_case_analysis 0 [get_ports scan_enable]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# SAMPLES
set sample_in [get_ports {sample_valid sample_data[*] sample_tag[*]}]
set_input_delay {*}$core -max 365 $sample_in
set_input_delay {*}$core -min 0 $sample_in

# SYNC RESULTS
set sync_in [get_ports sync_ready]
set sync_out [get_ports {sync_valid sync_data[*]}]
set_input_delay {*}$core -max 410 $sync_in
set_input_delay {*}$core -min 0 $sync_in
set_output_delay {*}$core -max 410 $sync_out
set_output_delay {*}$core -min 0 $sync_out

# HEADER SUBCARRIERS
set subcarrier_in [get_ports {subcarrier_valid subcarrier_data[*]}]
set subcarrier_out [get_ports subcarrier_ready]
set_input_delay {*}$core -max 410 $subcarrier_in
set_input_delay {*}$core -min 0 $subcarrier_in
set_output_delay {*}$core -max 410 $subcarrier_out
set_output_delay {*}$core -min 0 $subcarrier_out

# FORMAT FIELDS
set format_in [get_ports format_ready]
set format_out [get_ports {format_valid format_data[*]}]
set_input_delay {*}$core -max 500 $format_in
set_input_delay {*}$core -min 0 $format_in
set_output_delay {*}$core -max 500 $format_out
set_output_delay {*}$core -min 0 $format_out

# REGISTER PORT
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg -max 2000 $reg_in
set_input_delay {*}$cfg -min 0 $reg_in
set_output_delay {*}$cfg -max 2000 $reg_out
set_output_delay {*}$cfg -min 0 $reg_out

# SCAN PORTS
# Chains 0 to 6 shift on core_clk and chain 7 on cfg_clk. In this mode the scan inputs reach
# nothing, and a scan output is the last register of its chain.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 300 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 300 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$cfg -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[7]}]
if {[info exists ::env(SCAN_SHIFT_IN_FLOW)]} {
    set_input_delay {*}$core -max 300 [get_ports scan_enable]
    set_input_delay {*}$core -min 0 [get_ports scan_enable]
}

# RESETS
# Both resets are asynchronous to the clocks and enter through two-flop synchronizers. Bound the
# wire to the first stage by one period of its clock and drop its hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# CROSSINGS
# Settings, status snapshots, toggles and reset states cross between the clocks through two-flop
# synchronizers or as words held until a synchronized toggle loads them. Bound every such path
# by one core_clk period, so that a held word settles before its toggle is seen, and drop hold.
set_max_delay 909 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
