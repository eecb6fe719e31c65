# LOAD
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc worst {corner side args} {
    set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        return ""
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# WHOLE LAYOUT
puts "layout: setup at SS [worst slow max] ps, hold at FF [worst fast min] ps"

# TOUCHED NETS
# Each net that exists in this layout: its driver's slew at SS, and the worst setup at SS and
# hold at FF of the paths through its driver.
set in [open $::env(TOUCHED)]
set touched [split [string trim [read $in]] \n]
close $in
foreach name $touched {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts [format "net %-28s not in this layout" $name]
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {$driver eq ""} {
        puts [format "net %-28s has no driver" $name]
        continue
    }
    set slew [format %.1f [expr {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall])}]]
    puts [format "net %-28s %-28s %3d loads  slew %6s ps  setup %7s ps  hold %7s ps" \
        $name [get_full_name $driver] [llength $loads] $slew \
        [worst slow max -through $driver] [worst fast min -through $driver]]
}

# CLOCK ARRIVALS
# The late arrival at SS and the early one at FF at every clock pin of a register or SRAM. With
# a reference file from the layout before the change, the largest difference is printed.
set out [open $::env(ARRIVALS) w]
set count 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $out "[get_full_name $pin]\t$late\t$early"
    incr count
}
close $out
puts "clock arrivals: $count clock pins"
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
    array set before {}
    set in [open $::env(REFERENCE)]
    while {[gets $in line] >= 0} {
        lassign [split $line \t] name late early
        set before($name) [list $late $early]
    }
    close $in
    set largest 0.0
    set missing 0
    set out [open $::env(ARRIVALS)]
    while {[gets $out line] >= 0} {
        lassign [split $line \t] name late early
        if {![info exists before($name)]} {
            incr missing
            continue
        }
        lassign $before($name) was_late was_early
        set largest [expr {max($largest, abs($late - $was_late), abs($early - $was_early))}]
    }
    close $out
    puts [format "clock arrivals: largest change %.2f ps over %d pins, %d pins not in the reference" \
        $largest $count $missing]
}
