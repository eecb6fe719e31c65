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
# ASAP7 has one set of extraction rules, so both corners take the same SPEF.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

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
    puts "\n$name: [llength $registers] registers, [llength $srams] SRAMs"
    puts [format "%-6s %9s %9s %9s %9s" corner earliest mean latest skew]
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
        puts [format "%-6s %9.1f %9.1f %9.1f %9.1f" $corner $earliest [mean $times] $latest \
            [expr {$latest - $earliest}]]
    }

    # SRAM CLOCK PINS
    # An SRAM must be clocked no later than the mean register. Each ps that it trails the
    # registers feeding it costs hold delay on every SRAM input.
    foreach pin $srams {
        set found [arrival $pin $name]
        set line [format "  %-42s" [get_full_name $pin]]
        foreach corner $corners {
            if {![dict exists $found $corner] || ![dict exists $average $name $corner]} {
                append line "  $corner no arrival"
                incr failed
                continue
            }
            set time [dict get $found $corner]
            set middle [dict get $average $name $corner]
            append line [format "  %s %6.1f (%+.1f)" $corner $time [expr {$time - $middle}]]
            if {$time > $middle} {
                append line " late"
                incr failed
            }
        }
        puts $line
    }
}

# HOLD BUFFERS
# The count that the SRAM clocking is judged by: all hold buffers, and those in the fan-in of an
# SRAM input up to the registers.
set block [ord::get_db_block]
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
puts "\nhold buffers: $total, of which $at_srams in the fan-in of SRAM inputs"

if {$failed} {
    puts "FAIL: $failed clock pins without an arrival, or SRAMs clocked after the registers"
    exit 1
}
puts "PASS"
