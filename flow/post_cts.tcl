# SRAM CLOCK PINS
# Each SRAM is clocked through the clock gate of its wrapper and a buffer after it. On a register
# leaf the SRAM would trail the registers that write it by the gate and that buffer, and every
# SRAM input would need hold buffers. The tree is therefore built without the gates (the hook
# before the tree takes their clock inputs off), and here they are fed from branches of their
# own beside the root buffer, which give the SRAMs a lead of about 48 ps at FF (derived in the
# physical design notes). No gate goes on the root net or any other net of the register tree,
# whose registers its long wire would delay. The gate's clock input is found by its Liberty clock
# role, because the gate's first input is its enable, and the enable net stays as it is.
set branch_masters {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set ::clock_tree_built 1
read_sdc $::env(TARLAND_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_common.tcl]

# The late arrival at SS and the early one at FF, in ps. The slow corner gives every late
# arrival and the fast corner every early one, so the pin properties hold both.
proc arrivals {pin} {
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

proc mean_arrivals {pins} {
    set slow 0.0
    set fast 0.0
    foreach pin $pins {
        lassign [arrivals $pin] late early
        set slow [expr {$slow + $late}]
        set fast [expr {$fast + $early}]
    }
    list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]
}

proc worst_setup {args} {
    set paths [find_timing_paths -corner slow -path_delay max -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return "none"
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

proc data_inputs {sram} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Spread of the register clock arrivals of core_clk, late at SS and early at FF, in ps.
proc register_skew {} {
    set slow {}
    set fast {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        lassign [arrivals $pin] late early
        lappend slow $late
        lappend fast $early
    }
    list [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
        [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]
}

set block [ord::get_db_block]
set db [ord::get_db]
puts [format "core_clk register skew from the tree builder: %.1f ps at SS, %.1f at FF" {*}[register_skew]]

# SRAM CLOCK BRANCHES
# Buffers beside the root buffer on the port net, one for the gates west of the root and one for
# those east of it, so that each drives half the wire. Their inputs add a few microns of wire to
# the port net and nothing to the root net.
set port_net [[$block findBTerm core_clk] getNet]
set root NULL
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set root [$iterm getInst]
    }
}
if {$root eq "NULL"} {
    error "core_clk: no root buffer on the port net"
}
lassign [$root getLocation] root_x root_y
set ::sram_branches {}

# The hook is sourced inside a procedure of the flow, so the branches are kept under ::.
proc branch_net {side root master} {
    if {[dict exists $::sram_branches $side]} {
        return [[[dict get $::sram_branches $side] getFirstOutput] getNet]
    }
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_sram_${side}_core_clk]
    set net [odb::dbNet_create $block clknet_sram_${side}_core_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$root findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    lassign [$root getLocation] x y
    set row [[$root getMaster] getHeight]
    $buffer setLocation $x [expr {$side eq "west" ? $y + $row : $y - $row}]
    $buffer setOrient [$root getOrient]
    $buffer setPlacementStatus PLACED
    dict set ::sram_branches $side $buffer
    return $net
}

set moved {}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}

foreach sram $srams {
    set name [$sram getName]
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock"]
    set clock_iterm [$sram findITerm [get_property $clock_pin lib_pin_name]]

    # GATE
    # Back from the clock pin through the gate's own buffers to the gate.
    set net [$clock_iterm getNet]
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set gate NULL
    while {[$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {![is_buffer $driver]} {
            set gate $driver
            break
        }
        set net [[single_input $driver] getNet]
        incr sinks [expr {[llength [$net getITerms]] - 2}]
    }
    if {$gate eq "NULL" || [llength [clock_input $gate]] != 1} {
        error "$name: no clock gate found in front of the clock pin"
    }
    if {$sinks != 1} {
        puts "$name: [$gate getName] drives other sinks too, left as it is"
        continue
    }
    set gate_clock [lindex [clock_input $gate] 0]
    set enable_net [[$sram findITerm ce_in] getNet]
    set enable_pins {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $enable_net} {
            lappend enable_pins [[$iterm getMTerm] getName]
        }
    }
    if {[llength $enable_pins] == 0} {
        error "$name: [$gate getName] takes no input from [$enable_net getName], the net of ce_in"
    }
    set enable [get_pins [$gate getName]/[lindex $enable_pins 0]]

    # LAUNCHING REGISTERS
    # Registers in the fan-in of the SRAM inputs, other SRAMs and ports left out.
    set launching {}
    foreach start [get_fanin -to [data_inputs $sram] -flat -startpoints_only] {
        if {[get_property $start is_register_clock] && ![[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} {
            lappend launching $start
        }
    }

    # A gate that the tree was built without has no clock net until now.
    if {[$gate_clock getNet] ne "NULL"} {
        set old_net [[$gate_clock getNet] getName]
    } else {
        set old_net "[dict get $::sram_gate_feeds [$gate getName]] before the tree"
    }
    set side [expr {[lindex [$gate getLocation] 0] < $root_x ? "west" : "east"}]
    set branch_net [branch_net $side $root [lindex $branch_masters 1]]
    $gate_clock disconnect
    $gate_clock connect $branch_net
    dict set moved $name [list $gate $gate_clock $enable $enable_net $enable_pins $old_net $launching $clock_pin $branch_net]
}

# BRANCH SIZE
# The smallest drive that keeps the slew at the gates' clock pins within branch_slew at SS on
# placement parasitics, or the sharpest edge where none does. Sign-off allows 60 ps of clock slew
# at TT, where slews came to 0.73 of those at SS (run record "Clock tree of release 1.4", Clock
# slew aim), so 82 ps at SS, less room for routing. Repair must not resize or remove the buffers
# afterwards, so they are kept from both.
set branch_slew 70.0
dict for {side branch} $::sram_branches {
    set gate_clocks {}
    foreach iterm [[[$branch getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend gate_clocks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set best ""
    foreach master $branch_masters {
        $branch swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        set latest [tcl::mathfunc::max {*}[lmap pin $gate_clocks {lindex [arrivals $pin] 0}]]
        set slew [tcl::mathfunc::max {*}[lmap pin $gate_clocks {get_property $pin slew_max}]]
        puts [format "SRAM clock branch %s: %s, %d gates, latest gate clock %.1f ps at SS, slew %.1f ps" \
            $side $master [llength $gate_clocks] $latest $slew]
        if {$best eq "" || ([lindex $best 1] > $branch_slew && $slew < [lindex $best 1])} {
            set best [list $master $slew]
        }
    }
    $branch swapMaster [$db findMaster [lindex $best 0]]
    $branch setDoNotTouch 1
    puts "SRAM clock branch $side: [lindex $best 0] taken"
}

# SETUP ON THE BRANCH
# The branch is the earliest clock that leaves the root net alone. Where the enable path into a
# gate or the SRAM inputs miss setup at SS from it by more than setup_allowance, buffers of the
# gate's own go between the branch and its clock pin, one at a time, until setup is within it.
# The register tree is never loaded, since a gate on one of its nets delays every register below.
# The slacks are those before repair, which closes a miss of a few ps on these paths and cannot
# close tens. The gate's test enable is left out, since scan_enable is free only in the flow's
# constraints.
set setup_allowance 10.0   ;# ps at SS, closed by the repair below
# An own buffer delays the SRAM by about 16 ps at FF. Where one takes the lead at FF below the
# 48 ps that the SRAM inputs need for hold (SRAM lead, physical design notes) while the miss it
# was added for is no more than repair_reach, it is taken out again and repair closes the miss.
set lead_floor 48.0        ;# ps at FF
set repair_reach 25.0      ;# ps at SS
set delay_master BUFx2_ASAP7_75t_R
set delay_limit 8
set delays 0
estimate_parasitics -placement
dict for {name entry} $moved {
    lassign $entry gate gate_clock enable enable_net enable_pins old_net launching clock_pin branch_net
    set sram [$block findInst $name]
    set chain 0
    while {1} {
        set enable_slack [worst_setup -to $enable]
        set input_slack [worst_setup -to [data_inputs $sram]]
        lassign [arrivals $clock_pin] slow fast
        lassign [mean_arrivals $launching] launch_slow launch_fast
        puts [format "%s: %d own buffers, SRAM clock %6.1f ps at SS, %6.1f at FF, lead %5.1f at SS, %5.1f at FF, setup %s and %s ps" \
            $name $chain $slow $fast [expr {$launch_slow - $slow}] [expr {$launch_fast - $fast}] $enable_slack $input_slack]
        if {$enable_slack ne "none" && $enable_slack >= -$setup_allowance && $input_slack >= -$setup_allowance} break
        if {$chain == $delay_limit} {
            puts "$name: setup still misses after $delay_limit own buffers"
            break
        }
        incr delays
        incr chain
        set buffer [odb::dbInst_create $block [$db findMaster $delay_master] clkbuf_sram_delay_${delays}_core_clk]
        set net [odb::dbNet_create $block clknet_sram_delay_${delays}_core_clk]
        $net setSigType CLOCK
        set feed [$gate_clock getNet]
        $gate_clock disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $gate_clock connect $net
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        estimate_parasitics -placement
        set misses [lmap slack [list $enable_slack $input_slack] {expr {$slack eq "none" ? [continue] : $slack}}]
        set miss [expr {[llength $misses] ? [tcl::mathfunc::min {*}$misses] : 0.0}]
        lassign [arrivals $clock_pin] slow fast
        set lead [expr {[lindex [mean_arrivals $launching] 1] - $fast}]
        if {$lead < $lead_floor && $miss >= -$repair_reach} {
            $gate_clock disconnect
            $buffer setDoNotTouch 0
            $net setDoNotTouch 0
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            $gate_clock connect $feed
            incr delays -1
            incr chain -1
            estimate_parasitics -placement
            puts [format "%s: own buffer taken out again, it left a lead of %.1f ps at FF; repair closes the miss of %.1f ps" \
                $name $lead [expr {-$miss}]]
            set enable_slack [worst_setup -to $enable]
            set input_slack [worst_setup -to [data_inputs $sram]]
            break
        }
    }
    set read_slack [worst_setup -from $clock_pin]
    dict set moved $name [list $gate $enable_net $enable_pins $old_net $branch_net $chain $launching $clock_pin \
        $enable_slack $input_slack $read_slack]
}

# REPORT
# Arrivals once every gate has moved, since each move loads the upper tree a little.
estimate_parasitics -placement
puts [format "core_clk register skew with the SRAM gates moved: %.1f ps at SS, %.1f at FF" {*}[register_skew]]
dict for {name entry} $moved {
    lassign $entry gate enable_net enable_pins old_net new_net chain launching clock_pin enable_slack input_slack read_slack
    lassign [arrivals $clock_pin] slow fast
    lassign [mean_arrivals $launching] launch_slow launch_fast
    puts "$name: gate [$gate getName], [join $enable_pins {, }] on [$enable_net getName], the net of ce_in"
    puts "$name: gate clock moved from $old_net to [$new_net getName] through $chain own buffers"
    puts [format "%s: SRAM clock %.1f ps at SS, %.1f at FF; %d launching registers %.1f and %.1f; lead %.1f and %.1f" \
        $name $slow $fast [llength $launching] $launch_slow $launch_fast \
        [expr {$launch_slow - $slow}] [expr {$launch_fast - $fast}]]
    puts "$name: setup at SS before repair, enable into the gate $enable_slack ps, SRAM inputs $input_slack ps, SRAM read $read_slack ps"
}

# LEAF SIZES
# The tree builder sizes each leaf buffer for its own wire and registers, and leaves the leaves
# that come out early as they are. This runs once the SRAM gates have left their leaves, on the
# tree as routing will take it. Each leaf buffer of core_clk takes the next smaller buffer of
# the tree's list (CTS_BUF_LIST, from the smallest up) as long as the registers under its parent,
# its own and its siblings', stay within the earliest and the latest register arrival of the tree
# at SS, and its own registers' slew within 45 ps at SS, or within the slew they had where that
# was above it. A smaller leaf slows its own registers and, by its smaller
# input, speeds its siblings. That evens the tree, and a leaf buffer that clocks free-running
# registers saves the internal power of the larger cell at every edge.
proc net_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc late_range {pins} {
    set late [lmap pin $pins {lindex [arrivals $pin] 0}]
    list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]
}

proc max_slew {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]
}

set leaf_sizes $::env(CTS_BUF_LIST)
# Sign-off allows 60 ps of clock slew at TT, about 82 ps at SS; the leaves keep well within it.
set leaf_aim 45.0
set register_clocks {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend register_clocks $pin
    }
}
lassign [late_range $register_clocks] tree_earliest tree_latest
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_core_clk [$inst getName]]} {
        lappend leaves [list [$inst getName] $inst]
    }
}
set downsized 0
set steps 0
set width 0
foreach entry [lsort -dictionary -index 0 $leaves] {
    set leaf [lindex $entry 1]
    set index [lsearch -exact $leaf_sizes [[$leaf getMaster] getName]]
    set own [net_sinks [[$leaf getFirstOutput] getNet]]
    if {$index <= 0 || ![llength $own]} continue
    # The registers under the parent: every leaf on the parent's net.
    set family {}
    foreach iterm [[[single_input $leaf] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getFirstOutput] ne "NULL"} {
            lappend family {*}[net_sinks [[[$iterm getInst] getFirstOutput] getNet]]
        }
    }
    set slew_bar [expr {max($leaf_aim, [max_slew $own])}]
    set taken 0
    while {$index > 0} {
        set master [$leaf getMaster]
        $leaf swapMaster [$db findMaster [lindex $leaf_sizes [expr {$index - 1}]]]
        lassign [late_range $family] earliest latest
        if {$earliest < $tree_earliest || $latest > $tree_latest || [max_slew $own] > $slew_bar} {
            $leaf swapMaster $master
            break
        }
        set width [expr {$width + [$master getWidth] - [[$leaf getMaster] getWidth]}]
        incr index -1
        incr taken
    }
    if {$taken} {
        incr downsized
        incr steps $taken
    }
}
puts [format "Leaf sizes: %d of %d leaf buffers smaller by %d steps in all, %.2f um of cell width less; registers %.1f to %.1f ps at SS" \
    $downsized [llength $leaves] $steps [expr {$width / double([$block getDbUnitsPerMicron])}] $tree_earliest $tree_latest]
puts [format "core_clk register skew after the leaf sizes: %.1f ps at SS, %.1f at FF" {*}[register_skew]]

# PORT BUFFERS
# Repair at placement hangs logic straight on some input ports beside their buffer (sync_ready on
# an OR2 of the load enables), or takes the buffer away and leaves only logic on the port
# (sync_ready on an AND2 and an OR2 in release 1.4's second layout), while sign-off wants a buffer
# at every port that switches. Such loads move behind the port's buffer, or behind a new BUFx2
# where the port has none, and the port nets are kept from later repair.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    set buffers {}
    set others {}
    foreach iterm [$net getITerms] {
        set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
        if {[get_property $cell is_buffer]} {
            lappend buffers $iterm
        } elseif {![get_property $cell is_inverter]} {
            lappend others $iterm
        }
    }
    set clocked 0
    foreach iterm $others {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {[llength $buffers] == 0 && [llength $others] && !$clocked} {
        set port [string map {[ _ ] {}} [$bterm getName]]
        set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] portbuf_$port]
        set buffered [odb::dbNet_create [ord::get_db_block] portbuf_${port}_y]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        set xs 0
        set ys 0
        foreach iterm $others {
            lassign [[$iterm getInst] getLocation] x y
            incr xs $x
            incr ys $y
        }
        $buffer setLocation [expr {$xs / [llength $others]}] [expr {$ys / [llength $others]}]
        $buffer setPlacementStatus PLACED
        lappend buffers [$buffer findITerm A]
        puts "[$bterm getName]: [$buffer getName] added, the port had no buffer"
    }
    if {[llength $buffers] != 1} continue
    set buffered [[[[lindex $buffers 0] getInst] getFirstOutput] getNet]
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $buffered
        puts "[$bterm getName]: [[$iterm getInst] getName] moved behind [[[lindex $buffers 0] getInst] getName]"
    }
    $net setDoNotTouch 1
}

# SCAN ORDER BY CLOCK ARRIVAL
# The chains were stitched by place before the tree existed, so half of their links join
# registers on different leaf nets. A link whose capture register is clocked later than its
# launch register needs a hold buffer at FF, even on one leaf. Each chain keeps its registers,
# its first net and its last register, but takes its registers leaf by leaf, the leaves from the
# latest mean clock arrival at FF to the earliest and the registers of a leaf the same way, so
# that most links run from a later clock into an earlier one. Links join QN to SI directly, and
# the buffers and inverters that fed only SI pins go.
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set next [scan_successor [[$inst getFirstOutput] getNet]]
            if {$next ne "NULL"} {
                return $next
            }
        }
    }
    return NULL
}

# Early arrival at FF of every register clock pin, by instance name
estimate_parasitics -placement
set clock_arrival {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_arrival [[sta::sta_to_db_inst [$pin instance]] getName] [lindex [arrivals $pin] 1]
}
set dbu [$block getDbUnitsPerMicron]

proc link_figures {order arrival dbu} {
    set leaf_changes 0
    set later 0
    set length 0.0
    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
        if {[[$capture findITerm CLK] getNet] ne [[$launch findITerm CLK] getNet]} {
            incr leaf_changes
        }
        if {[dict get $arrival [$capture getName]] > [dict get $arrival [$launch getName]]} {
            incr later
        }
        lassign [$launch getLocation] x0 y0
        lassign [$capture getLocation] x1 y1
        set length [expr {$length + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    }
    list $leaf_changes $later $length
}

set removed 0
for {set chain 0} {$chain < 8} {incr chain} {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set flop [scan_successor $head]
    while {$flop ne "NULL" && [llength $flops] < 100000} {
        lappend flops $flop
        set flop [scan_successor [[$flop findITerm QN] getNet]]
    }
    if {[llength $flops] < 3} {
        error "scan chain $chain: [llength $flops] registers traced"
    }
    set first_net [[[lindex $flops 0] findITerm SI] getNet]
    set last [lindex $flops end]

    set leaves {}
    foreach flop [lrange $flops 0 end-1] {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set groups {}
    dict for {leaf members} $leaves {
        foreach flop $members {
            if {![dict exists $clock_arrival [$flop getName]]} {
                error "scan chain $chain: [$flop getName] has no clock arrival"
            }
        }
        set timed [lsort -real -decreasing -index 0 [lmap flop $members {list [dict get $clock_arrival [$flop getName]] $flop}]]
        set mean [expr {[tcl::mathop::+ {*}[lmap pair $timed {lindex $pair 0}]] / [llength $timed]}]
        lappend groups [list $mean [lmap pair $timed {lindex $pair 1}]]
    }
    set ordered [concat {*}[lmap group [lsort -real -decreasing -index 0 $groups] {lindex $group 1}] [list $last]]
    if {[llength $ordered] != [llength $flops]} {
        error "scan chain $chain: [llength $ordered] registers ordered of [llength $flops]"
    }
    set figures {}
    foreach order [list $flops [concat {*}[dict values $leaves] [list $last]] $ordered] {
        lappend figures {*}[link_figures $order $clock_arrival $dbu]
    }

    set stale {}
    set previous $first_net
    foreach flop $ordered {
        set si [$flop findITerm SI]
        lappend stale [$si getNet]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # Buffers and inverters left without loads
    while {[llength $stale]} {
        set stale [lassign $stale net]
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
        set input [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        lappend stale $input
    }
    puts [format "Scan chain %d: %d registers; as stitched, by leaf, by arrival: %d, %d, %d links across leaf nets, %d, %d, %d into a later clock, %.0f, %.0f, %.0f um of links" \
        $chain [llength $flops] {*}[lmap index {0 3 6 1 4 7 2 5 8} {lindex $figures $index}]]
}
puts "Scan order: $removed buffers and inverters on scan links removed"

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TARLAND_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
