# LAYOUT
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# TIMING AT SS
# Placement estimates are enough to keep the change off paths with little setup slack.
source $::env(ECO_SET_RC)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set touched {}    ;# nets whose pins change, in the order the change reaches them
set used {}       ;# spares that the change takes

# QUERIES AND EDITS
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
    global dbu
    return [expr {double(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $dbu}]
}

proc is_input {iterm} {
    return [expr {[$iterm getIoType] eq "INPUT"}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[is_input $iterm]} {
            lappend result $iterm
        }
    }
    return $result
}

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [center [$iterm getInst]] cx cy
        incr x $cx
        incr y $cy
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The loads farthest from the driver, half of them rounded up.
proc farther_half {net} {
    set origin [center [[driver $net] getInst]]
    set ranked {}
    foreach iterm [loads $net] {
        lappend ranked [list [distance_um $origin [center [$iterm getInst]]] $iterm]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set count [expr {([llength $ranked] + 1) / 2}]
    set result {}
    foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
        lappend result [lindex $entry 1]
    }
    return $result
}

proc touch {net} {
    global touched
    if {[$net getSigType] eq "CLOCK"} {
        error "ECO: [$net getName] is a clock net, which a metal-only change must leave alone"
    }
    if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
    }
}

# Worst setup slack at SS of the paths through the net's driver, in ps.
proc setup_slack {net} {
    set source [driver $net]
    set pin [get_pins -quiet "[[$source getInst] getName]/[[$source getMTerm] getName]"]
    if {$pin eq ""} {
        error "ECO: no timing pin for the driver of [$net getName]"
    }
    return [get_property $pin slack_max]
}

# Nets that a timing fix may take: signal nets driven by a logic cell, with no scan enable among
# their loads, since func mode holds that tree constant, and with min_slack ps of setup slack
# for the spare's delay.
proc candidate_net {net {min_slack ""}} {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]} {
        return 0
    }
    set source [driver $net]
    if {$source eq "" || [string match spare_* [[$source getInst] getName]]} {
        return 0
    }
    foreach iterm [loads $net] {
        if {[[$iterm getMTerm] getName] eq "SE"} {
            return 0
        }
    }
    if {$min_slack ne "" && [setup_slack $net] < $min_slack} {
        puts [format "ECO: %s has %d loads and %.1f ps of setup slack, too little" \
            [$net getName] [llength [loads $net]] [setup_slack $net]]
        return 0
    }
    return 1
}

proc highest_fanout_net {min_slack} {
    global block
    set ranked {}
    foreach net [$block getNets] {
        set count [llength [loads $net]]
        if {$count > 1 && [candidate_net $net]} {
            lappend ranked [list $count [$net getName] $net]
        }
    }
    foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $ranked]] {
        set net [lindex $entry 2]
        if {[candidate_net $net $min_slack]} {
            return $net
        }
    }
    error "ECO: no signal net to split"
}

# Masters of each spare type's function, by name.
array set function_pattern {
    inv2 {^INVx} inv4 {^INVx} buf2 {^BUFx} buf4 {^BUFx} nand2 {^NAND2x} nor2 {^NOR2x}
    aoi22 {^AOI22x} oai22 {^OAI22x} ao22 {^AO22x} xor2 {^XOR2x}
}

proc highest_fanout_gate {type min_slack} {
    global block function_pattern
    set ranked {}
    foreach inst [$block getInsts] {
        if {![regexp $function_pattern($type) [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [candidate_net [$iterm getNet]]} {
                lappend ranked [list [llength [loads [$iterm getNet]]] [$inst getName] $inst]
            }
        }
    }
    foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $ranked]] {
        set inst [lindex $entry 2]
        if {[candidate_net [[$inst findITerm Y] getNet] $min_slack]} {
            return $inst
        }
    }
    error "ECO: no $type gate to clone"
}

# A free spare has every input on its cluster's tie net and an unloaded output. The flop's
# clock stays on the tree.
proc free_spare {inst} {
    if {![regexp {^spare_c([0-9]{3})_} [$inst getName] -> cluster]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[is_input $iterm] && $pin ne "CLK"} {
            if {$net eq "NULL" || [$net getName] ne "spare_c${cluster}_low"} {
                return 0
            }
        } elseif {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

# The nearest free spare of a type that lies at least min_distance um from the point.
proc nearest_spare {type point min_distance} {
    global block used
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match "spare_c*_$type" [$inst getName]] || [lsearch -exact $used $inst] >= 0 || ![free_spare $inst]} {
            continue
        }
        set distance [distance_um $point [center $inst]]
        if {$distance >= $min_distance && ($best eq "" || $distance < $best_distance)} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no free $type spare at $min_distance um or more"
    }
    puts [format "ECO: %s takes %s (%s) at %.1f um" $type [$best getName] [[$best getMaster] getName] $best_distance]
    return $best
}

# The spare's inputs leave the tie net, which is rerouted with the rest.
proc take_spare {inst} {
    global used
    lappend used $inst
    foreach iterm [$inst getITerms] {
        if {[is_input $iterm] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
            $iterm disconnect
        }
    }
}

proc connect_pin {inst pin net} {
    touch $net
    [$inst findITerm $pin] connect $net
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

proc move_loads {iterms net} {
    touch $net
    foreach iterm $iterms {
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
}

# CHANGE
source $::env(ECO_CHANGE)

# STATED COUNT
set names {}
foreach net $touched {
    lappend names [$net getName]
}
puts "ECO: [llength $names] touched nets: $names"
if {[llength $names] != $stated_touched_nets} {
    error "ECO: the change touches [llength $names] nets, and its file states $stated_touched_nets"
}

# PATCHED LAYOUT
# Each touched net loses its wires, so the scratch session routes it from its pins.
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_def $::env(ECO_PATCHED_DEF)
set out [open $::env(ECO_TOUCHED) w]
puts $out [join $names \n]
close $out
