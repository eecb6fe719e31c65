# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, M9 straps, and a via stack from each M9 strap down to each
# rail that it crosses. The strap pitch comes from the first IR run. M8 straps across the core
# stop the grid builder, which then finds every rail between them unconnected (PDN-0179).
set strap_pitch 10.8
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}

# SRAM GRIDS
# The SRAM supply pins run across the macro on M4. M8 straps over each macro tie the M9 straps
# together there, and each M9 strap gets a via stack down to every M4 pin that it crosses.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 1.6 -pitch $strap_pitch -offset 2.0
add_pdn_connect -grid sram -layers {M4 M9}
# Wider cut spacing between M8 and M9 than the default keeps the via arrays legal.
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch {0.114 0.114}
