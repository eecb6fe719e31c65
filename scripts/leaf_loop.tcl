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

# LEAF LOOP
# The partial-sum register closes the loop: leaf decisions load it, and it steers the g function
# of every processing element in the next cycle. Paths into it and out of it are the loop.
set sums [get_cells -quiet {decoder.u_partial_sums.sums*}]
if {[llength $sums] == 0} {
    puts "FAIL: no partial-sum registers found"
    exit 1
}
set into [get_pins -of_objects $sums -filter "direction == input && name == D"]
set out_of [get_pins -of_objects $sums -filter "name == CLK"]
puts "partial-sum registers: [llength $sums]"

proc worst {corner side args} {
    set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return ""
    }
    get_property [lindex $paths 0] slack
}

# BARS
# Setup at SS keeps 5% of the period, and hold at FF keeps room for the chip top's flat timing.
# The other two checks need only be met.
set bars {slow,setup 45.0 slow,hold 0.0 fast,setup 0.0 fast,hold 15.0}

set failed 0
foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
        set bar [dict get $bars $corner,$check]
        foreach {direction endpoints} [list into [list -to $into] out_of [list -from $out_of]] {
            set slack [worst $corner $side {*}$endpoints]
            if {$slack eq ""} {
                puts [format "%-5s %-5s %-7s no path" $corner $check $direction]
                incr failed
                continue
            }
            set line [format "%-5s %-5s %-7s worst slack %7.1f ps, bar %5.1f" $corner $check $direction $slack $bar]
            if {$slack < $bar} {
                append line "  under the bar"
                incr failed
            }
            puts $line
        }
    }
}
report_checks -corner slow -path_delay max -to $into -digits 1
if {$failed} {
    puts "FAIL: the leaf loop misses $failed of 8 checks"
    exit 1
}
puts "PASS"
