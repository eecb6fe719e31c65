# LOAD
# One corner a session. The libraries give the command units that set_layer_rc needs.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, and the extraction takes vias from the
# database, so the platform's via values are set first. Without them every via is a short.
source $::env(PLATFORM_RC)
foreach name {V1 V2 V3 V4 V5 V6 V7 V8} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {[$layer getResistance] <= 0} {
        puts "ERROR: cut layer $name has no resistance"
        exit 1
    }
}

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner takes model 0 and the files are equal.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
puts "wrote $::env(SPEF)"
