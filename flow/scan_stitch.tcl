set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port that a clock pin's net comes from, through buffers, inverters and clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

# Whether a register looks like a synchronizer's first stage: its D input sees, within a few
# gates, a register of another clock or a reset pin, and its output goes to one register alone.
# Such a register must not end a chain.
proc first_stage {inst domain domains} {
    set loads {}
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} {
                return 0
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[dict exists $domains [$load getName]]} {
                    lappend loads [$load getName]
                } elseif {[llength [lsearch -all -inline [lmap term [$load getITerms] { $term isOutputSignal }] 1]] == 1} {
                    lappend next {*}[lmap term [$load getITerms] { expr {[$term isOutputSignal] ? [$term getNet] : [continue]} }]
                }
            }
        }
        set nets $next
    }
    set loads [lsort -unique $loads]
    if {[llength $loads] != 1 || [lindex $loads 0] eq [$inst getName]} {
        return 0
    }

    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[string match *_rst_n [$bterm getName]]} {
                    return 1
                }
            }
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[[$source getMaster] isBlock]} continue
            if {[dict exists $domains [$source getName]]} {
                if {[dict get $domains [$source getName]] ne $domain} {
                    return 1
                }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

proc centre {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

# A chain runs south down the west half of its strip and back north up the east half, so that
# it starts and ends near the scan pins on the north edge.
proc order_strip {insts} {
    set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $by_x $half end]]
    lmap entry [concat $down $up] { lindex $entry 0 }
}

proc split_strips {insts count} {
    set by_x [lmap entry [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]] { lindex $entry 0 }]
    set strips {}
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * [llength $by_x] / $count}]
        set last [expr {($strip + 1) * [llength $by_x] / $count - 1}]
        lappend strips [order_strip [lrange $by_x $first $last]]
    }
    return $strips
}

# CLOCK DOMAINS
set domains {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set domains [$inst getName] [clock_port [[$inst findITerm CLK] getNet]]
    }
}
set core_flops {}
set cfg_flops {}
dict for {name port} $domains {
    switch -- $port {
        core_clk { lappend core_flops [$block findInst $name] }
        cfg_clk { lappend cfg_flops [$block findInst $name] }
        default { error "register $name is clocked from '$port', which no chain serves" }
    }
}

# CHAINS
# Seven chains on core_clk and the last on cfg_clk.
set chains [concat [split_strips $core_flops 7] [split_strips $cfg_flops 1]]

# STITCH
# SDFH has only QN, so each link inverts. The scan output keeps the last register's QN.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set domain [dict get $domains [[lindex $flops 0] getName]]

    # A chain may not end on a synchronizer's first stage: the last other register goes last.
    if {[first_stage [lindex $flops end] $domain $domains]} {
        for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
            if {![first_stage [lindex $flops $index] $domain $domains]} break
        }
        if {$index < 0} {
            error "chain $chain holds only synchronizer stages"
        }
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
    }

    # The RTL ties the scan output low: drop the tie cell and hang the port on the chain.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
            set tie [[driver_of $tied] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $previous
    puts "Scan chain $chain ($domain): [llength $flops] registers"
}

# SPARE CELLS
# Spares come after the stitch, so that no chain takes a spare register.
source [file join $::env(FLOW_SCRIPTS) spares.tcl]
