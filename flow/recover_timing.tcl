# LOAD
# One mode and one corner a session, on the parasitics extracted as sign-off extracts them.
foreach lib $::env(RECOVER_LIBS) {
    read_liberty $lib
}
read_db $::env(RECOVER_DB)
read_spef $::env(RECOVER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RECOVER_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(RECOVER_FIGURES) w]
set mode $::env(RECOVER_MODE)
set corner $::env(RECOVER_CORNER)
puts $out "set mode $mode"
puts $out "set corner $corner"

# WORST SLACKS
proc worst {side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set setup [worst max]
set hold [worst min]
if {$setup eq "" || $hold eq ""} {
    error "no timed path in $mode at $corner"
}
puts $out "set worst_setup $setup"
puts $out "set worst_hold $hold"

set sums [get_cells -quiet {decoder.u_partial_sums.sums*}]
if {![llength $sums]} {
    error "no partial-sum registers found"
}
set into [get_pins -of_objects $sums -filter "direction == input && name == D"]
set out_of [get_pins -of_objects $sums -filter "name == CLK"]
foreach {side name} {max setup min hold} {
    set loop [expr {min([worst $side -to $into], [worst $side -from $out_of])}]
    puts $out "set leaf_loop_$name $loop"
}

# LEAF LOOP UNDER ITS KEEP
# Cells on leaf loop paths under the loop's own setup keep at SS or hold keep at FF. Their
# changes are undone and the buffers at their pins put back.
if {$corner eq "fast"} {
    set side min
    set keep $::env(RECOVER_LOOP_HOLD_KEEP)
} else {
    set side max
    set keep $::env(RECOVER_LOOP_SETUP_KEEP)
}
set loop_suspects {}
foreach endpoints [list [list -to $into] [list -from $out_of]] {
    foreach path [find_timing_paths -path_delay $side -slack_max $keep -group_path_count 1000 -endpoint_path_count 1 {*}$endpoints] {
        foreach point [get_property $path points] {
            lappend loop_suspects [get_full_name [get_cells -of_objects [get_property $point pin]]]
        }
    }
}
puts $out [list set loop_suspects [lsort -unique $loop_suspects]]
puts "RECOVER $mode $corner: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"

# HOLD BUFFERS
# For each buffer of hold repair, at FF: the worst hold slack through its output and its own
# delay on that side, the worse of rise and fall.
proc min_delay {inst} {
    set delay 0
    foreach rf {rise fall} {
        set in [get_property [get_pins $inst/A] arrival_min_$rf]
        set out [get_property [get_pins $inst/Y] arrival_min_$rf]
        # A pin that no clocked path reaches reads an infinite arrival.
        if {$in eq "" || $out eq "" || [catch {expr {$out - $in}} difference]} continue
        if {$difference > $delay} {
            set delay $difference
        }
    }
    return $delay
}

set hold_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match {hold[0-9]*} $name] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend hold_buffers $name
    }
}
if {$corner eq "fast"} {
    foreach name [lsort $hold_buffers] {
        puts $out [list dict set buffers $name [list [get_property [get_pins $name/Y] slack_min] [min_delay $name]]]
    }
}
puts "RECOVER $mode $corner: [llength $hold_buffers] hold buffers"

# CELLS ON MISSED PATHS
# Every cell on a net of a path under the margin, loads beside the path included, since a change
# of master also changes the load that a cell puts on its driver.
if {$corner eq "fast"} {
    set side min
    set margin $::env(RECOVER_HOLD_MARGIN)
} else {
    set side max
    set margin $::env(RECOVER_SETUP_MARGIN)
}
set suspects {}
foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach other [get_pins -quiet -of_objects $net] {
                lappend suspects [get_full_name [get_cells -of_objects $other]]
            }
        }
    }
}
puts $out [list set suspects [lsort -unique $suspects]]

# PINS UNDER THE HOLD REPAIR MARGIN
if {$corner eq "fast"} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -slack_max $::env(RECOVER_HOLD_REPAIR) -group_path_count 1000 -endpoint_path_count 1] {
        lappend misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    puts $out [list set hold_misses $misses]
}

# WATCHED PINS AND CELLS
# The previous round names the pins that a removed buffer drove and the cells that changed size
# or threshold, so that it can judge them on this extraction.
if {[info exists ::env(RECOVER_WATCH)] && [file exists $::env(RECOVER_WATCH)]} {
    source $::env(RECOVER_WATCH)
    foreach pin $watch_pins {
        set object [get_pins -quiet $pin]
        if {![llength $object]} {
            error "watched pin $pin not found"
        }
        puts $out [list dict set pin_slack $pin [get_property $object slack_min] [get_property $object slack_max]]
    }
    foreach name $watch_cells {
        set worst ""
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        puts $out [list dict set cell_slack $name $worst]
    }
}
close $out
