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
report_worst_slack -max -digits 1

# LIMITS
set hold_buffer_limit 1700
set sram_hold_buffer_limit 100

# RELEASE 1.2
# Figures of this script on the routed ECO layout of release 1.2, with sign-off's extraction of
# that layout, for comparison only.
set release_12 {
    core_clk {slow {281.0 21.9} fast {150.1 15.3} tree_buffers 425}
    cfg_clk {slow {123.6 2.9} fast {66.7 3.1} tree_buffers 11}
    hold_buffers {2154 451}
}

# ARRIVALS
# The late arrival in ps of the rising edge of a clock at a pin, at each corner.
proc arrival {pin clock} {
    set found {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} {
                continue
            }
            if {$name eq $clock} {
                set time [expr {[$path arrival] * 1e12}]
                if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
                    dict set found $corner $time
                }
            }
        }
        $paths finish
    }
    return $found
}

proc on_macro {pin} {
    [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The mean late arrival over registers at a corner, or "" when one of them has none.
proc mean_arrival {pins clock corner} {
    set times {}
    foreach pin $pins {
        set found [arrival $pin $clock]
        if {![dict exists $found $corner]} {
            return ""
        }
        lappend times [dict get $found $corner]
    }
    mean $times
}

# Registers in the fan-in of an SRAM's data inputs, other SRAMs and ports left out.
proc launching_registers {sram_pin} {
    set inst [$sram_pin instance]
    set data {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
            lappend data $pin
        }
    }
    set found {}
    foreach start [get_fanin -to $data -flat -startpoints_only] {
        if {[get_property $start is_register_clock] && ![on_macro $start]} {
            lappend found $start
        }
    }
    return $found
}

# CLOCK TREE BUFFERS
# Buffers and inverters from the clock port down to the registers, behind clock gates too.
set block [ord::get_db_block]

proc tree_buffer_count {port} {
    set count 0
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell eq ""} continue
            set output [$inst getFirstOutput]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                incr count
            } elseif {![string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $count
}

# INSERTION DELAY AND SKEW
# Registers are the edge-triggered cells that the clock reaches. Clock gates are no sinks, and the
# SRAMs are judged on their own below.
set failed 0
set corners {slow fast}
set average {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set srams {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[on_macro $pin]} {
            lappend srams $pin
        } else {
            lappend registers $pin
        }
    }
    puts "\n$name: [llength $registers] registers, [llength $srams] SRAMs, [tree_buffer_count [get_full_name [lindex [get_property $clock sources] 0]]] clock tree buffers\
        (release 1.2: [dict get $release_12 $name tree_buffers])"
    puts [format "%-6s %9s %9s %9s %9s   %s" corner earliest mean latest skew "release 1.2 mean, skew"]
    foreach corner $corners {
        set times {}
        foreach pin $registers {
            set found [arrival $pin $name]
            if {![dict exists $found $corner]} {
                puts "  [get_full_name $pin]: no clock arrival at $corner"
                incr failed
                continue
            }
            lappend times [dict get $found $corner]
        }
        if {![llength $times]} {
            puts "  $name reaches no register at $corner"
            incr failed
            continue
        }
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        dict set average $name $corner [mean $times]
        lassign [dict get $release_12 $name $corner] old_mean old_skew
        puts [format "%-6s %9.1f %9.1f %9.1f %9.1f   %9.1f %6.1f" $corner $earliest [mean $times] $latest \
            [expr {$latest - $earliest}] $old_mean $old_skew]
    }

    # SRAM CLOCK PINS
    # An SRAM must be clocked no later than the mean register, and no later than the mean of its
    # own launching registers. Each ps that it trails its launching registers costs hold delay on
    # every SRAM input.
    if {[llength $srams]} {
        puts [format "  %-42s %6s %15s %15s" "SRAM clock pin" corner "arrival (mean)" "lead on launch"]
    }
    foreach pin $srams {
        set found [arrival $pin $name]
        set launching [launching_registers $pin]
        foreach corner $corners {
            set label [format "  %-42s %6s" [expr {$corner eq "slow" ? [get_full_name $pin] : ""}] $corner]
            if {![dict exists $found $corner] || ![dict exists $average $name $corner]} {
                puts "$label no arrival"
                incr failed
                continue
            }
            set time [dict get $found $corner]
            set middle [dict get $average $name $corner]
            set launch [mean_arrival $launching $name $corner]
            if {$launch eq ""} {
                puts "$label no arrival at a launching register"
                incr failed
                continue
            }
            set line [format "%s %6.1f (%+6.1f) %6.1f of %4d" $label $time [expr {$time - $middle}] \
                [expr {$launch - $time}] [llength $launching]]
            if {$time > $middle} {
                append line " late on the registers"
                incr failed
            }
            if {$time > $launch} {
                append line " late on its launching registers"
                incr failed
            }
            puts $line
        }
    }
}

# HOLD BUFFERS
# All hold buffers, and those in the fan-in of an SRAM input up to the registers.
set total 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr total
    }
}
set seen {}
set at_srams 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set cell [$driver getInst]
        if {[dict exists $seen [$cell getName]] || [[$cell getMaster] isBlock]} {
            continue
        }
        dict set seen [$cell getName] 1
        if {[lsearch [lmap iterm [$cell getITerms] {[$iterm getMTerm] getSigType}] CLOCK] >= 0} {
            continue
        }
        if {[string match hold* [$cell getName]]} {
            incr at_srams
        }
        foreach iterm [$cell getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
}
lassign [dict get $release_12 hold_buffers] old_total old_at_srams
puts "\nhold buffers: $total, of which $at_srams in the fan-in of SRAM inputs\
    (release 1.2: $old_total and $old_at_srams; limits $hold_buffer_limit and $sram_hold_buffer_limit)"
if {$total > $hold_buffer_limit} {
    puts "hold buffers over the limit of $hold_buffer_limit"
    incr failed
}
if {$at_srams > $sram_hold_buffer_limit} {
    puts "hold buffers at SRAM inputs over the limit of $sram_hold_buffer_limit"
    incr failed
}

if {$failed} {
    puts "FAIL: $failed faults among the arrivals, the SRAM clocks and the hold buffer counts"
    exit 1
}
puts "PASS"
