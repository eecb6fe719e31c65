# PORTS
# The model role times them through the block's model in a wrapper, as the chip top would, and
# compares with the figures that the flat role wrote from the routed layout.
set inputs {sample_valid sample_data[0] sync_ready subcarrier_valid subcarrier_data[47] format_ready reg_req reg_wdata[31]}
set outputs {sync_valid sync_data[63] subcarrier_ready format_valid format_data[0] reg_ack reg_rdata[0]}
set clocks {core_clk 909 cfg_clk 4000}

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

# LOAD
foreach lib $::env(LIBS) {
    read_liberty $lib
}
if {$::env(ROLE) eq "flat"} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF)
    read_spef $::env(SPEF)
} else {
    # A wrapper with the block as its only instance, written from the model's own pins.
    set cell [get_lib_cells -quiet */$::env(TOP)]
    if {[llength $cell] != 1} {
        fail "the model has no cell $::env(TOP)"
    }
    set buses {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {$direction eq "internal" || [string match {*\[*} $name]} continue
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} continue
        dict set buses $name [list $direction -1]
    }
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[regexp {^(\w+)\[(\d+)\]$} [get_name $pin] -> base bit]} {
            set high [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
            dict set buses $base [list [get_property $pin direction] $high]
        }
    }
    set lines [list "module readback ([join [dict keys $buses] {, }]);"]
    set connections {}
    dict for {name entry} $buses {
        lassign $entry direction high
        set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
        lappend lines "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    lappend lines "  $::env(TOP) block ([join $connections {, }]);" "endmodule"
    set file [open $::env(OUT).wrapper.v w]
    puts $file [join $lines "\n"]
    close $file
    read_verilog $::env(OUT).wrapper.v
    link_design readback
}

# CONSTRAINTS
# Port delays of 0 against the clock edge at the pin, so that a slack reads as a clock-to-output
# time or a setup or hold time. The model carries the derates, and the layout gets them as in
# sign-off. Neither side takes uncertainty. The model adds its clock tree's insertion delay only
# to a propagated clock.
foreach {clock period} $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]
if {[info exists ::env(MODEL_DERATE)] || $::env(ROLE) eq "flat"} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
}
if {$::env(ROLE) eq "flat"} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
    set_case_analysis 0 [get_ports {scan_mode scan_enable}]
}
proc clock_of {port} {
    expr {[string match reg_* $port] ? "cfg_clk" : "core_clk"}
}
foreach port $inputs {
    set_input_delay 0 -clock [clock_of $port] [get_ports $port]
}
foreach port $outputs {
    set_output_delay 0 -clock [clock_of $port] [get_ports $port]
}

# FIGURES
proc slack {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        fail "no $side path $args"
    }
    tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

set figures {}
foreach port $inputs {
    set period [dict get $clocks [clock_of $port]]
    dict set figures "$port setup" [expr {$period - [slack max -from [get_ports $port]]}]
    dict set figures "$port hold" [expr {-[slack min -from [get_ports $port]]}]
}
foreach port $outputs {
    set period [dict get $clocks [clock_of $port]]
    dict set figures "$port clock-to-output late" [expr {$period - [slack max -to [get_ports $port]]}]
    dict set figures "$port clock-to-output early" [slack min -to [get_ports $port]]
}

if {$::env(ROLE) eq "flat"} {
    set file [open $::env(OUT).txt w]
    dict for {key value} $figures {
        puts $file [list $key $value]
    }
    close $file
    puts "wrote $::env(OUT).txt"
    exit 0
}

# COMPARISON
set file [open $::env(FLAT_FIGURES)]
set flat {}
foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 2} {
        fail "unparsed line in $::env(FLAT_FIGURES): $line"
    }
    dict set flat {*}$line
}
close $file
# A model hold above the layout's is pessimistic for the chip top, so it may exceed it by up to
# HOLD_PESSIMISM. Every other difference must stay within TOLERANCE either way.
set tolerance $::env(TOLERANCE)
set pessimism $::env(HOLD_PESSIMISM)
set misses 0
puts [format "%-40s %9s %9s %7s" "$::env(CORNER) figure" "model" "layout" "diff"]
dict for {key value} $figures {
    if {![dict exists $flat $key]} {
        fail "the layout gave no figure for $key"
    }
    set other [dict get $flat $key]
    set difference [expr {$value - $other}]
    set high [expr {[string match {* hold} $key] ? $pessimism : $tolerance}]
    set mark ""
    if {$difference > $high || $difference < -$tolerance} {
        incr misses
        set mark " over"
    }
    puts [format "%-40s %9.1f %9.1f %+7.1f%s" $key $value $other $difference $mark]
}
if {$misses} {
    puts "FAIL: $misses of [dict size $figures] figures differ by more than $tolerance ps (hold: -$tolerance to +$pessimism ps)"
    exit 1
}
puts "PASS: [dict size $figures] figures within $tolerance ps, hold within -$tolerance to +$pessimism ps"
