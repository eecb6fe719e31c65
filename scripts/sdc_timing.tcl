# LOAD
# One corner a session, as in sign-off. The design comes either as the routed DEF or as a netlist.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
if {[info exists ::env(DEF)]} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CONSTRAINTS AS READ
write_sdc -no_timestamp -digits 3 $::env(OUT).sdc

# FIGURES
# Worst slack in ps over every path, then through each port, for setup (max) and hold (min).
set out [open $::env(OUT).txt w]

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    set slacks [lmap path $paths {get_property $path slack}]
    if {[llength $slacks] == 0} {
        return none
    }
    format %.2f [tcl::mathfunc::min {*}$slacks]
}

foreach side {max min} {
    puts $out "worst $side [worst $side]"
}

# A clock gate whose SE is held high by case analysis passes no edge in OpenSTA, so the registers
# behind it get no clock arrival and no check. Count them.
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    if {![$paths has_next]} {
        incr unclocked
    }
    $paths finish
}
puts $out "unclocked [llength [all_registers -clock_pins]] $unclocked"
if {[info exists ::env(PORT_SLACKS)] && !$::env(PORT_SLACKS)} {
    close $out
    puts "wrote $::env(OUT).txt and $::env(OUT).sdc"
    exit 0
}
set ports [lsort -dictionary -index 0 [lmap object [get_ports *] {list [get_full_name $object] $object}]]
foreach entry $ports {
    lassign $entry port object
    set direction [get_property $object direction]
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        puts $out "port $port $side [worst $side $through $object]"
    }
}
close $out
puts "wrote $::env(OUT).txt and $::env(OUT).sdc"
