# LOAD
# One corner a session, because with several loaded every view takes the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set top [[ord::get_db_block] getName]
set corner $::env(VIEW_CORNER)

# PARASITICS
# The corner's hand-off SPEF, extracted beforehand as sign-off extracts it.
read_spef $::env(VIEW_DIR)/${top}_$corner.spef

# TIMING MODEL
# The constraints come without set_driving_cell, which the model would count into every arc.
# The hook holds settings of the layout tool's own timer that sign-off's timer does not share.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEW_HOOK)]} {
    source $::env(VIEW_HOOK)
}
write_timing_model -library_name ${top}_$corner $::env(VIEW_DIR)/${top}_$corner.lib

# ABSTRACT AND NETLIST
# Every layer in use is blocked over the whole die here, and the notch of the PLL keep-out is cut
# out of the abstract afterwards. Taps, fill and decap have no function and stay out of the netlist.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$top.lef
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(VIEW_DIR)/$top.v
}
