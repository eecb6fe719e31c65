# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M9 straps over the whole core, with a via stack at every crossing of a strap and a rail of its
# net. M8 runs only in the ring's bands, which hold no rows (grid_m8.tcl), because an M8 strap
# over the rows cuts the rails beneath it off from every stack (PDN-0179). The first VSS strap
# is centred 1.2 um inside the core and its VDD strap 2.7 um further east, so that both wholly
# cross the 5.1 um of rows between the west edge and lag_ram0.
set strap_pitch 10.8
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch $strap_pitch -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}

# The stacks keep their cuts 0.114 um apart on every level and at most four columns wide, so
# that V6 cuts stay 45 nm apart and no M7 pad grows past the 640 nm that M7 allows.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4

# SRAM GRIDS
# Each M9 strap gets a stack down to every M4 supply pin of an SRAM that it crosses. Six columns
# of cuts keep the M7 pads at 0.602 um.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 6

# M8 RING
# The bands of the M8 ring are kept free of stacks here and drawn after the builder (grid_m8.tcl).
source [file join $::env(FLOW_SCRIPTS) grid_m8.tcl]
m8_reserve
