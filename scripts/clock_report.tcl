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
set skew_limit 30.0            ;# ps, core_clk registers at SS
set sram_lead 48.0             ;# ps, early arrivals at FF
set hold_buffer_limit 540
set sram_hold_buffer_limit 10

# EARLIER RELEASES
# Figures of this script on the routed layouts of releases 1.2 and 1.3, with sign-off's
# extraction of each, for comparison only.
set releases {
    1.2 {
        core_clk {slow {281.0 21.9} fast {150.1 15.3} tree_buffers 425}
        cfg_clk {slow {123.6 2.9} fast {66.7 3.1} tree_buffers 11}
        hold_buffers {2154 451}
    }
    1.3 {
        core_clk {slow {293.0 71.4} fast {162.7 46.8} tree_buffers 386}
        cfg_clk {slow {121.0 4.0} fast {64.4 4.9} tree_buffers 11}
        hold_buffers {596 5}
    }
}

proc release_figures {args} {
    global releases
    join [lmap release {1.2 1.3} {dict get $releases $release {*}$args}]
}

# ARRIVALS
# The arrival in ps of the rising edge of a clock at a pin at each corner, the latest (max) or
# the earliest (min).
proc arrival {pin clock {side max}} {
    set found {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} {
                continue
            }
            if {$name eq $clock} {
                set time [expr {[$path arrival] * 1e12}]
                if {![dict exists $found $corner] || ($side eq "max" ? $time > [dict get $found $corner] : $time < [dict get $found $corner])} {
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

# The mean arrival over registers at a corner, or "" when one of them has none.
proc mean_arrival {pins clock corner {side max}} {
    set times {}
    foreach pin $pins {
        set found [arrival $pin $clock $side]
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

# Worst setup slack at SS in ps into the data inputs of an SRAM, or "" without a timed path.
proc input_setup {sram_pin} {
    set data {}
    foreach pin [get_pins -of_objects [$sram_pin instance] -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
            lappend data $pin
        }
    }
    set paths [find_timing_paths -corner slow -path_delay max -group_path_count 1 -to $data]
    if {![llength $paths]} {
        return ""
    }
    get_property [lindex $paths 0] slack
}

# INSERTION DELAY AND SKEW
# Registers are the edge-triggered cells that the clock reaches, spare registers included. Clock
# gates are no sinks, and the SRAMs are judged on their own below. Skew is the spread of the late
# arrivals at a corner.
set failed 0
set corners {slow fast}
set average {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set srams {}
    set spares 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[on_macro $pin]} {
            lappend srams $pin
        } else {
            lappend registers $pin
            if {[string match spare_c*_dff [get_name [$pin instance]]]} {
                incr spares
            }
        }
    }
    puts "\n$name: [llength $registers] registers ($spares spare), [llength $srams] SRAMs,\
        [tree_buffer_count [get_full_name [lindex [get_property $clock sources] 0]]] clock tree buffers\
        (releases 1.2 and 1.3: [join [release_figures $name tree_buffers] { and }])"
    puts [format "%-6s %9s %9s %9s %9s   %s" corner earliest mean latest skew "mean/skew of releases 1.2 and 1.3"]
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
        set skew [expr {$latest - $earliest}]
        dict set average $name $corner [mean $times]
        puts [format "%-6s %9.1f %9.1f %9.1f %9.1f   %s" $corner $earliest [mean $times] $latest $skew \
            [join [lmap {old_mean old_skew} [release_figures $name $corner] {format %.1f/%.1f $old_mean $old_skew}] "  "]]
        if {$name eq "core_clk" && $corner eq "slow" && $skew > $skew_limit} {
            puts [format "  %s register skew at SS %.1f ps, over %.1f" $name $skew $skew_limit]
            incr failed
        }
    }

    # SRAM CLOCK PINS
    # Each SRAM must lead the mean of its own launching registers by sram_lead on early arrivals
    # at FF, as the lead is derived. Leading by more costs setup into the SRAM inputs at SS, where
    # a ps at FF is about ratio ps, the ratio of the mean register arrivals at the two corners. An
    # SRAM short of the lead passes only where its input setup at SS is smaller than what the
    # missing lead would cost, and both figures are printed.
    if {![llength $srams]} continue
    set ratio [expr {[dict get $average $name slow] / [mean_arrival $registers $name fast min]}]
    puts [format "  %-42s %9s %9s %9s %12s" "SRAM clock pin, early arrivals at FF" arrival launch lead "setup at SS"]
    set most 0
    foreach pin $srams {
        set found [arrival $pin $name min]
        set launching [launching_registers $pin]
        set most [expr {max($most, [llength $launching])}]
        set label [format "  %-42s" [get_full_name $pin]]
        if {![dict exists $found fast]} {
            puts "$label no arrival at FF"
            incr failed
            continue
        }
        set launch [mean_arrival $launching $name fast min]
        if {$launch eq ""} {
            puts "$label no arrival at a launching register"
            incr failed
            continue
        }
        set time [dict get $found fast]
        set lead [expr {$launch - $time}]
        set setup [input_setup $pin]
        set line [format "%s %9.1f %9.1f %9.1f %12s" $label $time $launch $lead \
            [expr {$setup eq "" ? "none" : [format %.1f $setup]}]]
        if {$lead < $sram_lead} {
            set cost [expr {($sram_lead - $lead) * $ratio}]
            if {$setup ne "" && $setup < $cost} {
                append line [format "  short by %.1f ps, which would cost %.1f ps of setup at SS" \
                    [expr {$sram_lead - $lead}] $cost]
            } else {
                append line [format "  short by %.1f ps with setup to spare" [expr {$sram_lead - $lead}]]
                incr failed
            }
        }
        puts $line
    }
    puts [format "  %d launching registers at most, SS to FF arrival ratio %.2f" $most $ratio]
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
puts "\nhold buffers: $total, of which $at_srams in the fan-in of SRAM inputs\
    (releases 1.2 and 1.3: [join [lmap {all sram} [release_figures hold_buffers] {format "$all and $sram"}] {, }];\
    limits $hold_buffer_limit and $sram_hold_buffer_limit)"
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
