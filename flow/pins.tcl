set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set keepout_top [expr {$height * $::env(KEEPOUT_HEIGHT_SHARE)}]

proc ports_named {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -dictionary -unique $names]
}

proc span {side from to} {
    format "%s:%.2f-%.2f" $side $from $to
}

# WEST EDGE
# The demodulator sits to the west: samples low, sync results in the middle, subcarriers high.
set_io_pin_constraint -region [span left 4 [expr {$height * 0.30}]] \
    -pin_names [ports_named {sample_*}]
set_io_pin_constraint -region [span left [expr {$height * 0.33}] [expr {$height * 0.62}]] \
    -pin_names [ports_named {sync_*}]
set_io_pin_constraint -region [span left [expr {$height * 0.66}] [expr {$height - 4}]] \
    -pin_names [ports_named {subcarrier_*}]

# EAST EDGE
# Format fields go to the MAC, above the PLL keep-out.
set_io_pin_constraint -region [span right [expr {$keepout_top + 4}] [expr {$height - 4}]] \
    -pin_names [ports_named {format_*}]

# NORTH EDGE
# Register port, clocks and resets over the decoder channel, scan over the north-west band,
# both clear of the SRAMs that stand on the north edge.
set_io_pin_constraint -region [span top [expr {$width * 0.49}] [expr {$width * 0.73}]] \
    -pin_names [ports_named {reg_* core_clk cfg_clk core_rst_n cfg_rst_n}]
set_io_pin_constraint -region [span top [expr {$width * 0.14}] [expr {$width * 0.31}]] \
    -pin_names [ports_named {scan_*}]

# BUS ORDER
foreach bus {sample_data sample_tag sync_data subcarrier_data format_data reg_addr reg_wdata reg_rdata} {
    set_io_pin_constraint -group -order -pin_names [ports_named [list "${bus}\\\[*"]]
}
