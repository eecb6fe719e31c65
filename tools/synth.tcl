set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The slow corner gives the times. Macros come last, because the first library sets the units.
# DFFHQx4 has no scan twin, and the platform bars the weakest drives.
read_liberty -dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef $::env(SYNTH_LEFS)
flow_source $::env(SYNTH_SET_RC)

# Each constant output gets its own tie cell, which the scan stitch replaces by its chain.
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# SOURCES
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)

# REGISTERS
# Keep every register of the source, with its value and not its complement, so that the
# equivalence checks pair them by name and the scan swap finds one flop for each bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

# With the reset pins untimed, the scan bypass of each reset synchronizer is kept as a mux free of
# glitches, whose consensus term leaves the raw reset a path into the logic when scan_mode is low,
# and the crossing check then fails. Synthesis therefore times the reset pins like data.
unset_path_exceptions -from [get_ports {core_rst_n cfg_rst_n}]
set_input_delay 300 -clock core_clk [get_ports core_rst_n]
set_input_delay 1000 -clock cfg_clk [get_ports cfg_rst_n]

synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/synth.v
