foreach lib $::env(EXPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(EXPORT_DB)
write_def $::env(EXPORT_DEF)

# Taps and fill have no function, so the netlist for the equivalence check leaves them out.
write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER* DECAP*}] $::env(EXPORT_VERILOG)
