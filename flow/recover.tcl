# LIBRARIES AND DATABASE
set_thread_count $::env(RECOVER_THREADS)
define_corners slow fast
foreach lib $::env(RECOVER_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(RECOVER_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(RECOVER_DB)
read_spef -corner slow $::env(RECOVER_SLOW_SPEF)
read_spef -corner fast $::env(RECOVER_FAST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RECOVER_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# MARGINS
set hold_keep $::env(RECOVER_HOLD_KEEP)      ;# hold slack a path keeps without its buffer
set hold_margin $::env(RECOVER_HOLD_MARGIN)
set setup_margin $::env(RECOVER_SETUP_MARGIN)
set setup_keep $::env(RECOVER_SETUP_KEEP)    ;# setup slack a path keeps after a resize or swap
set loop_setup_keep $::env(RECOVER_LOOP_SETUP_KEEP)  ;# leaf loop, setup at SS
set loop_hold_keep $::env(RECOVER_LOOP_HOLD_KEEP)    ;# leaf loop, hold at FF
set period [get_property [get_clocks core_clk] period]
# Removing a buffer moves its loads onto its input wire, which the extraction has not seen yet.
set wire_allowance $::env(RECOVER_WIRE_ALLOWANCE)
set max_slew $::env(RECOVER_MAX_SLEW)
set slew_margin $::env(RECOVER_SLEW_MARGIN)

# FIGURES OF THIS LAYOUT
foreach name {func_fast shift_fast func_slow shift_slow} {
    namespace eval $name [list source $::env(RECOVER_FIGURES)/$name.tcl]
}

# Every removal and every change of master so far, with what it takes to undo it.
set removed {}
set changed {}
if {[file exists $::env(RECOVER_RECORD)]} {
    source $::env(RECOVER_RECORD)
}
set round $::env(RECOVER_ROUND)
set touched {}

# Pins are named as the timer matches them: the database keeps the brackets of instance names
# escaped, and those of bus pins are escaped here.
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]"
}

proc find_iterm {name} {
    global block
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "RECOVER: no instance for $name"
    }
    return [$inst findITerm [string map {\\[ [ \\] ]} [string range $name [expr {$split + 1}] end]]]
}

# The loads recorded for a buffer can include the input of a buffer removed after it, which
# then stands for that buffer's own loads.
proc final_loads {name} {
    global removed block
    set pins {}
    foreach pin [lindex [dict get $removed $name] 4] {
        set load [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {[dict exists $removed $load] && [$block findInst $load] eq "NULL"} {
            lappend pins {*}[final_loads $load]
        } else {
            lappend pins $pin
        }
    }
    return $pins
}

proc wires_of {inst} {
    global touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend touched $net
        }
    }
}

# Slew is held under the kit's limit less a margin on every pin of a changed cell's nets, or to
# what it was. The margin is for the extraction of the wires that the change routes again: a pin
# that this stage timed at 320 ps came to 321.6 ps at sign-off (run e1b).
proc net_slews {inst} {
    set slews {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set pin [pin_name $other]
            dict set slews $pin [get_property [get_pins $pin] slew_max]
        }
    }
    return $slews
}

proc slews_kept {before} {
    global max_slew slew_margin
    dict for {pin slew} $before {
        set after [get_property [get_pins $pin] slew_max]
        if {$after ne "" && $after > $max_slew - $slew_margin && ($slew eq "" || $after > $slew)} {
            return 0
        }
    }
    return 1
}

# JUDGEMENT OF THE LAST ROUND
# A removed buffer goes back where a pin that it drove keeps less than the hold margin of its
# removal in either mode, or where one of its loads sits on a path under a margin. A change of
# master is undone where its cell's worst setup path at SS keeps less than the setup margin, or
# where the cell sits on or beside a path under a margin. The timer names cells unescaped.
set suspects {}
foreach mode {func_fast shift_fast func_slow shift_slow} {
    foreach name [concat [set ${mode}::suspects] [set ${mode}::loop_suspects]] {
        dict set suspects [string map {[ \\[ ] \\]} $name] 1
    }
}
set put_back {}
set undo {}
dict for {name entry} $removed {
    foreach pin [final_loads $name] {
        set load [string range $pin 0 [expr {[string last / $pin] - 1}]]
        foreach mode {func_fast shift_fast} {
            set slack [lindex [dict get [set ${mode}::pin_slack] $pin] 0]
            if {(($slack ne "" && $slack < $hold_keep) || [dict exists $suspects $load]) && [lsearch -exact $put_back $name] < 0} {
                lappend put_back $name
            }
        }
    }
}
dict for {name old} $changed {
    set slack [dict get $func_slow::cell_slack $name]
    if {($slack ne "" && $slack < $setup_margin) || [dict exists $suspects $name]} {
        lappend undo $name
    }
}
# On the new extraction every pin of a changed cell's nets, and every pin that a removed buffer
# drove, must keep the kit's slew limit, or the change is undone and the buffer goes back.
set over_slew 0
dict for {name old} $changed {
    set inst [$block findInst $name]
    if {[lsearch -exact $undo $name] >= 0 || $inst eq "NULL"} continue
    dict for {pin slew} [net_slews $inst] {
        if {$slew ne "" && $slew > $max_slew} {
            lappend undo $name
            incr over_slew
            break
        }
    }
}
dict for {name entry} $removed {
    if {[lsearch -exact $put_back $name] >= 0} continue
    foreach pin [final_loads $name] {
        set slew [get_property [get_pins $pin] slew_max]
        if {$slew ne "" && $slew > $max_slew} {
            lappend put_back $name
            incr over_slew
            break
        }
    }
}
puts "RECOVER: round $round puts back [llength $put_back] buffers and undoes [llength $undo] changes, $over_slew of them for a pin over $max_slew ps of slew"

# HOLD MISSES
# Repair before routing can leave a few pins under the hold margin once the layout is extracted:
# the sample port's registers take their clock about 30 ps after the mean arrival that the input
# budget counts from (8.6 ps at FF in run release-1.5a). The first round gives each pin under the
# repair margin in either mode a buffer of its own, and a later round each pin still under the
# hold margin.
set hold_limit [expr {$round == 0 ? $::env(RECOVER_HOLD_REPAIR) : $hold_margin}]
set hold_pins {}
foreach mode {func_fast shift_fast} {
    foreach {pin slack} [set ${mode}::hold_misses] {
        if {$slack >= $hold_limit || [dict exists $hold_pins [string map {[ \\[ ] \\]} $pin]]} continue
        if {[string first / $pin] < 0} {
            puts "RECOVER: port $pin keeps [format %.1f $slack] ps of hold at FF in [lindex [split $mode _] 0], which no buffer here can mend"
            continue
        }
        dict set hold_pins [string map {[ \\[ ] \\]} $pin] $slack
    }
}

# The margins bind from what the routed layout had: a miss that it brought along is reported,
# and the stage fails only where it made a path worse than that. Such a miss may move by up to
# 0.5 ps without a change on its path, because port budgets count from the mean clock arrival,
# which moves when wires beside the clock nets are routed again.
if {$round == 0} {
    set start [dict create \
        func_hold $func_fast::worst_hold shift_hold $shift_fast::worst_hold setup $func_slow::worst_setup \
        loop_setup $func_slow::leaf_loop_setup loop_hold $func_fast::leaf_loop_hold]
}
if {$round > 0 && ![llength $put_back] && ![llength $undo] && ![dict size $hold_pins]} {
    set failed {}
    foreach {figure value margin} [list \
            func_hold $func_fast::worst_hold $hold_margin shift_hold $shift_fast::worst_hold $hold_margin \
            setup $func_slow::worst_setup $setup_margin \
            loop_setup $func_slow::leaf_loop_setup $loop_setup_keep loop_hold $func_fast::leaf_loop_hold $loop_hold_keep] {
        set floor [expr {[dict get $start $figure] < $margin ? [dict get $start $figure] - 0.5 : $margin}]
        if {$value < $margin} {
            puts "RECOVER: $figure [format %.1f $value] ps against $margin ps, [format %.1f [dict get $start $figure]] ps at the start"
        }
        if {$value < $floor} {
            lappend failed $figure
        }
    }
    if {[llength $failed]} {
        error "RECOVER: worse than the routed layout and below the margins: $failed"
    }
    close [open $::env(RECOVER_OUT)/clean w]
    puts "RECOVER: round $round leaves the layout as it is"
    exit
}

# FILL
# Fill and decap come out so that resized and restored cells find their room, and go back at the end.
set fill_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} {
        dict incr fill_masters $master
        odb::dbInst_destroy $inst
    }
}
puts "RECOVER: [tcl::mathop::+ 0 {*}[dict values $fill_masters]] fill and decap cells taken out"

# CANDIDATES FOR RESIZING
# Logic cells and the hold buffers that stay: the clock tree, clock gates, registers, ties, taps
# and spare cells are left as they are. Masters that synthesis may not use are never chosen.
set allowed {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base drive suffix vt]} {
            dict lappend allowed "$base $vt" [list $drive $suffix $name]
        }
    }
}

proc output_slack {inst side} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

set candidates {}
if {$round == 0} {
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [dict exists $suspects [$inst getName]] || [string match spare_* [$inst getName]]} continue
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|TAP|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$clock} continue
        # More setup slack than a whole period means a net that func mode holds constant or leaves
        # untimed, such as the scan_enable tree. This session sees neither its shift timing nor
        # its slew, so the cell stays.
        set slack [output_slack $inst max]
        if {$slack ne "" && $slack > $setup_keep && $slack < $period} {
            lappend candidates [list $slack [$inst getName]]
        }
    }
    set candidates [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]]
}
puts "RECOVER: [llength $candidates] logic cells above $setup_keep ps of setup slack"

# Each change is timed at once. It stands only where the cell keeps the setup margin at SS and
# its hold slack at FF stays above the hold margin, or does not fall. The new input pins load the
# cells that drive them, so their other paths are held to the same rule.
proc drivers {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend pins [get_pins [pin_name $driver]]
        }
    }
    return $pins
}

proc keeps {before after keep strict} {
    expr {$after eq "" || $after >= $keep || (!$strict && $before ne "" && $after >= $before)}
}

# A smaller drive moves the pins, so its nets are routed again and every check is strict. A
# slower slew also reaches paths that only share a later cell, so the worst slacks of the whole
# layout must stay at their floors as well.
set setup_floor [expr {min($setup_keep, [sta::worst_slack -max])}]
set hold_floor [expr {min($hold_keep, [sta::worst_slack -min])}]

# LEAF LOOP
# Paths into and out of the partial-sum register. A change on a net of the loop's cells must leave
# the loop its own setup keep at SS.
set sums [get_cells -quiet {decoder.u_partial_sums.sums*}]
if {![llength $sums]} {
    error "RECOVER: no partial-sum registers found"
}
set loop_into [get_pins -of_objects $sums -filter "direction == input && name == D"]
set loop_out_of [get_pins -of_objects $sums -filter "name == CLK"]
set loop_nets {}
set loop_cells [concat [get_fanin -to $loop_into -flat -only_cells] \
    [get_fanout -from [get_pins -of_objects $sums -filter "direction == output"] -flat -only_cells]]
# A scan chain that ends on a partial-sum register reaches scan_out, whose cell is the top itself.
set loop_cells [lsearch -all -inline -not -exact [lmap cell $loop_cells {get_full_name $cell}] ""]
foreach cell $loop_cells {
    foreach iterm [[$block findInst $cell] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set loop_nets [[$iterm getNet] getName] 1
        }
    }
}
puts "RECOVER: [llength $loop_cells] cells and [dict size $loop_nets] nets on the leaf loop"

proc near_loop {inst} {
    global loop_nets
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [dict exists $loop_nets [[$iterm getNet] getName]]} {
            return 1
        }
    }
    return 0
}

proc loop_setup {} {
    global loop_into loop_out_of
    set worst ""
    foreach endpoints [list [list -to $loop_into] [list -from $loop_out_of]] {
        foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 1 {*}$endpoints] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc floors_kept {} {
    global setup_floor hold_floor
    expr {[sta::worst_slack -max] >= $setup_floor && [sta::worst_slack -min] >= $hold_floor}
}

proc try_master {inst master strict} {
    global setup_keep hold_keep loop_setup_keep
    set old [$inst getMaster]
    set on_loop [near_loop $inst]
    if {$on_loop} {
        set loop_before [loop_setup]
    }
    set checks [list [list [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] \
        [output_slack $inst max] [output_slack $inst min]]]
    foreach pin [drivers $inst] {
        lappend checks [list $pin [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    set slews [net_slews $inst]
    if {![$inst swapMaster $master]} {
        return 0
    }
    set setup_after [output_slack $inst max]
    set good [expr {$setup_after ne "" && $setup_after >= $setup_keep}]
    foreach check $checks {
        if {!$good} break
        lassign $check pins setup hold
        foreach pin $pins {
            if {![keeps $setup [get_property $pin slack_max] $setup_keep $strict] || ![keeps $hold [get_property $pin slack_min] $hold_keep $strict]} {
                set good 0
            }
        }
    }
    if {$good && $on_loop && ![keeps $loop_before [loop_setup] $loop_setup_keep $strict]} {
        set good 0
    }
    if {$good && [floors_kept] && [slews_kept $slews]} {
        return 1
    }
    $inst swapMaster $old
    return 0
}

# HIGHER THRESHOLD
# The flavours share their footprints, so a swap needs no new wires. The swaps come before the
# routing session, which takes the wires off every net whose cells change within it, and are
# timed on the extraction alone. SLVT goes to LVT and LVT to RVT, one step a pass.
set swapped 0
foreach step {{SL L} {L R}} {
    lassign $step from to
    foreach candidate $candidates {
        set inst [$block findInst [lindex $candidate 1]]
        set old [$inst getMaster]
        if {![regexp "^(.+)_ASAP7_75t_$from\$" [$old getName] -> stem]} continue
        set master [$db findMaster ${stem}_ASAP7_75t_$to]
        if {$master eq "NULL"} continue
        if {[try_master $inst $master 0]} {
            if {![dict exists $changed [$inst getName]]} {
                dict set changed [$inst getName] [$old getName]
            }
            incr swapped
        }
    }
}
puts "RECOVER: $swapped threshold swaps"

global_route -start_incremental

# PUT BACK
# A buffer returns under its own name, place and output net, between the net that now feeds its
# old loads and those loads. Buffers go back in the reverse order of their removal, which
# rebuilds a chain. Nets merged in this round are timed as lumps of their extracted wires (HOLD
# BUFFERS, below) and get them back.
set lumped {}
set merged {}
proc put_in {name} {
    global block db removed touched
    lassign [dict get $removed $name] master x y orient loads output_name
    set loads [final_loads $name]
    set input [[find_iterm [lindex $loads 0]] getNet]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $output_name]
    foreach pin $loads {
        set iterm [find_iterm $pin]
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend touched $input $output
    # Put back in the round that took it out, both nets get their extracted wires again.
    global merged
    if {[dict exists $merged $output_name]} {
        lassign [dict get $merged $output_name] input_wire output_wire
        lump $input $input_wire
        lump $output $output_wire
        dict unset merged $output_name
    }
    dict unset removed $name
    return $inst
}

set restored {}
foreach name [lreverse [dict keys $removed]] {
    if {[lsearch -exact $put_back $name] >= 0} {
        lappend restored [put_in $name]
    }
}

foreach name $undo {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "RECOVER: $name is to be undone but is not in the layout"
    }
    $inst swapMaster [$db findMaster [dict get $changed $name]]
    wires_of $inst
    lappend restored $inst
    dict unset changed $name
}

if {[llength $restored]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $restored $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# HOLD REPAIR
# A buffer goes between the pin and its net, beside the pin's cell, where the pin keeps enough
# setup at SS for its delay. Its name keeps it out of the hold buffers that this stage removes.
set added {}
dict for {pin slack} $hold_pins {
    set setup [get_property [get_pins $pin] slack_max]
    if {$setup ne "" && $setup < $setup_keep + 30} {
        puts "RECOVER: $pin keeps [format %.1f $slack] ps of hold at FF, since [format %.1f $setup] ps of setup leave no room for a buffer"
        continue
    }
    set iterm [find_iterm $pin]
    set input [$iterm getNet]
    set name hold_routed_${round}_[dict size $added]
    set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
    lassign [[$iterm getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $output
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend touched $input $output
    dict set added $name [format "added after routing: %s kept %.1f ps of hold at FF" $pin $slack]
}
if {[dict size $added]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
puts "RECOVER: [dict size $added] hold buffers added ahead of pins under [format %.1f $hold_limit] ps of hold at FF"

# HOLD BUFFERS
# A buffer is a candidate where its hold slack at FF less its own delay keeps the margin in both
# modes. Each candidate is then taken out and timed at once on the functional constraints: every
# pin that it drove must keep the margin at FF, and the cell that now drives them the setup
# margin at SS, or the buffer goes back. The merged net is timed on estimated wires until it is
# routed and extracted again, and the next round judges it on the new extraction.
proc estimate {name} {
    global wire_allowance
    set worst ""
    foreach mode {func_fast shift_fast} {
        set entries [set ${mode}::buffers]
        if {![dict exists $entries $name]} {
            return ""
        }
        lassign [dict get $entries $name] slack delay
        if {$slack eq ""} {
            return ""
        }
        set left [expr {$slack - $delay - $wire_allowance}]
        if {$worst eq "" || $left < $worst} {
            set worst $left
        }
    }
    return $worst
}

# The timer keeps the extracted wire of the input net and knows nothing of the wire that the
# merged net gains from the buffer's output net: a repair buffer before a scan input 82 um away
# came out on 1.5 fF of wire and met 20.3 fF on the next extraction, 54 ps short (run
# slew-margin). The merged net is timed as one lump of both extracted wires, which the timer
# puts before the parasitics of the net, until it is routed and extracted again.
proc wire_of {net} {
    global lumped
    if {[dict exists $lumped [$net getName]]} {
        return [dict get $lumped [$net getName]]
    }
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        return 0
    }
    set timed [get_nets -of_objects [get_pins [pin_name $iterm]]]
    return [expr {[$timed wire_capacitance [sta::find_corner slow] max] * 1e15}]
}

proc lump {net wire} {
    global lumped
    dict set lumped [$net getName] $wire
    set_load $wire [get_nets -of_objects [get_pins [pin_name [$net getFirstOutput]]]]
}

proc take_out {inst} {
    global block removed touched merged
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads [pin_name $iterm]
        }
    }
    set input_wire [wire_of $input]
    set output_wire [wire_of $output]
    set output_name [$output getName]
    lassign [$inst getLocation] x y
    dict set removed [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] $loads [$output getName]]
    foreach pin $loads {
        set iterm [find_iterm $pin]
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend touched $input
    if {[$input getFirstOutput] ne "NULL"} {
        dict set merged $output_name [list $input_wire $output_wire]
        lump $input [expr {$input_wire + $output_wire}]
    }
}

# Every hold buffer that stays gets its reason in the kept list: what asks for it, or what stopped
# its removal.
set kept $added
set ranked {}
if {$round == 0} {
    dict for {name entry} $func_fast::buffers {
        set value [estimate $name]
        if {$value ne "" && $value >= $hold_keep} {
            lappend ranked [list $value $name]
            continue
        }
        set reasons {}
        foreach mode {func_fast shift_fast} {
            lassign [dict get [set ${mode}::buffers] $name] slack delay
            if {$slack eq ""} {
                lappend reasons "no hold path through it in [lindex [split $mode _] 0]"
            } elseif {$slack - $delay - $wire_allowance < $hold_keep} {
                lappend reasons [format "asked for by %s at FF, %.1f ps of hold without it" [lindex [split $mode _] 0] \
                    [expr {$slack - $delay - $wire_allowance}]]
            }
        }
        dict set kept $name [join $reasons "; "]
    }
}
set taken 0
foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $ranked]] {
    set name [lindex $entry 1]
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[$input isDoNotTouch] || [$input getFirstOutput] eq "NULL"} {
        dict set kept $name "its input is a port net, which keeps the one buffer that sign-off asks for"
        continue
    }
    if {[llength [$output getBTerms]]} {
        dict set kept $name "it drives an output port"
        continue
    }
    set driver [get_pins [pin_name [$input getFirstOutput]]]
    set slews [net_slews $inst]
    take_out $inst
    set reason ""
    set driver_setup [get_property $driver slack_max]
    if {$driver_setup < $setup_keep} {
        set reason [format "without it the driver keeps %.1f ps of setup at SS" $driver_setup]
    } elseif {![floors_kept]} {
        set reason "without it the worst slack of the layout falls below its floor"
    }
    foreach pin [lindex [dict get $removed $name] 4] {
        set hold [get_property [get_pins $pin] slack_min]
        if {$reason eq "" && $hold < $hold_keep + $wire_allowance} {
            set reason [format "without it %s keeps %.1f ps of hold at FF" $pin $hold]
        }
    }
    dict unset slews $name/A
    dict unset slews $name/Y
    if {$reason eq "" && ![slews_kept $slews]} {
        set reason "without it a pin of its nets goes over the slew limit"
    }
    if {$reason eq ""} {
        incr taken
        # A buffer that took a higher threshold before it came out has no change left to undo.
        dict unset changed $name
    } else {
        dict set kept $name $reason
        put_in $name
    }
}
if {$round == 0} {
    set list [open $::env(RECOVER_KEPT) w]
} else {
    set list [open $::env(RECOVER_KEPT) a]
    foreach name $put_back {
        dict set kept $name "put back in round $round: a pin that it drove keeps under $hold_keep ps of hold at FF, sits on a path under a margin or goes over the slew limit"
    }
}
dict for {name reason} $kept {
    puts $list "$name\t$reason"
}
close $list
puts "RECOVER: $taken of [llength $ranked] candidate hold buffers taken out"

# REPAIR BUFFERS
# Repair before the tree and at global routing left buffers on paths that the routed layout no
# longer needs them on. Each goes out only where its driver and loads keep the setup keep and the
# repair keep more at SS, its loads the hold keep at FF, its nets the slew limit, and the layout
# its floors and its count of capacitance and fanout misses. The merged net is timed on estimated
# wires until the next round's extraction, which puts back a buffer whose loads then miss.
set repair_keep $::env(RECOVER_REPAIR_KEEP)
set repair_fanout $::env(RECOVER_REPAIR_FANOUT)
set repair_candidates {}
if {$round == 0} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match rebuffer* $name] || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set output [[$inst findITerm Y] getNet]
        set input [[$inst findITerm A] getNet]
        if {$output eq "NULL" || $input eq "NULL" || [llength [$output getBTerms]] || [$input getFirstOutput] eq "NULL" || [$input isDoNotTouch]} continue
        # The merged net is timed on estimated wires, which on a wide net can hide a slew and
        # capacitance miss (a tree of the reset enable went from 46 to 130 loads and 129 ps of
        # setup). Only narrow nets are merged.
        if {[llength [$input getITerms]] + [llength [$output getITerms]] - 3 > $repair_fanout} continue
        set slack [output_slack $inst max]
        if {$slack ne "" && $slack > $setup_keep + $repair_keep && $slack < $period} {
            lappend repair_candidates [list $slack $name]
        }
    }
}
set cap_violations [sta::max_capacitance_violation_count]
set fanout_violations [sta::max_fanout_violation_count]
set repair_taken 0
set repair_area 0
foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $repair_candidates]] {
    set name [lindex $entry 1]
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set driver [get_pins [pin_name [$input getFirstOutput]]]
    set slews [net_slews $inst]
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
    take_out $inst
    dict unset slews $name/A
    dict unset slews $name/Y
    set good [expr {[get_property $driver slack_max] >= $setup_keep + $repair_keep && [floors_kept] && [slews_kept $slews]}]
    foreach pin [lindex [dict get $removed $name] 4] {
        if {!$good} break
        set object [get_pins $pin]
        if {[get_property $object slack_max] < $setup_keep + $repair_keep || [get_property $object slack_min] < $hold_keep + $wire_allowance} {
            set good 0
        }
    }
    if {$good && ([sta::max_capacitance_violation_count] > $cap_violations || [sta::max_fanout_violation_count] > $fanout_violations)} {
        set good 0
    }
    if {$good} {
        dict unset changed $name
        incr repair_taken
        set repair_area [expr {$repair_area + $area}]
    } else {
        put_in $name
    }
}
puts [format "RECOVER: %d of %d repair buffers taken out, %.1f um2 less" $repair_taken [llength $repair_candidates] $repair_area]

# SMALLER DRIVE
# One step down a pass; a cell that took a smaller drive is tried again in the next pass.
# A buffer put back above is timed on lumped wires until it is routed again, which can read
# several ps of hold under its extraction (a scan input from 12.4 to 8.2 ps in run release-1.5a),
# and would then hold every change below to that floor. The floors are taken again here, and the
# next round judges the layout on the new extraction.
set setup_floor [expr {min($setup_keep, [sta::worst_slack -max])}]
set hold_floor [expr {min($hold_keep, [sta::worst_slack -min])}]
set resized 0
set area_before 0
set area_after 0
set passes 0
while {[llength $candidates] && $passes < $::env(RECOVER_DRIVE_PASSES)} {
    incr passes
    set next {}
    foreach candidate $candidates {
        set inst [$block findInst [lindex $candidate 1]]
        if {$inst eq "NULL"} continue
        set old [$inst getMaster]
        if {![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} [$old getName] -> base drive suffix vt]} continue
        set smaller {}
        foreach option [lsort -integer -decreasing -index 0 [dict get $allowed "$base $vt"]] {
            lassign $option other_drive other_suffix other
            if {$other_drive < $drive && $other_suffix eq $suffix} {
                set smaller $other
                break
            }
        }
        if {$smaller eq ""} continue
        set master [$db findMaster $smaller]
        # Some x1 cells are wider than their x2 (XOR2, XNOR2), and a wider cell would overlap its neighbour.
        if {[$master getWidth] >= [$old getWidth]} continue
        if {[try_master $inst $master 1]} {
            if {![dict exists $changed [$inst getName]]} {
                dict set changed [$inst getName] [$old getName]
            }
            wires_of $inst
            incr resized
            set area_before [expr {$area_before + [$old getWidth] * [$old getHeight] / 1e6}]
            set area_after [expr {$area_after + [$master getWidth] * [$master getHeight] / 1e6}]
            lappend next $candidate
        }
    }
    set candidates $next
}
puts [format "RECOVER: %d changes to a smaller drive in %d passes, %.1f um2 less" $resized $passes [expr {$area_before - $area_after}]]

# ROUTING
set rerouted 0
foreach net [lsort -unique $touched] {
    if {[catch {$net getName}]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "RECOVER: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(RECOVER_OUT)/drc_$round.rpt

# FILL AND SUPPLIES
filler_placement [lsort [dict keys $fill_masters]]
global_connect
check_placement -verbose

write_db $::env(RECOVER_OUT)/round[expr {$round + 1}].odb

# RECORD
# The record carries the changes to the next round, and the watch list tells its timing sessions
# which pins and cells to report.
set record [open $::env(RECOVER_RECORD).new w]
puts $record [list set start $start]
dict for {name entry} $removed {
    puts $record [list dict set removed $name $entry]
}
dict for {name old} $changed {
    puts $record [list dict set changed $name $old]
}
close $record
file rename -force $::env(RECOVER_RECORD).new $::env(RECOVER_RECORD)

set watch [open $::env(RECOVER_OUT)/watch.tcl w]
set pins {}
dict for {name entry} $removed {
    lappend pins {*}[final_loads $name]
}
puts $watch [list set watch_pins [lsort -unique $pins]]
puts $watch [list set watch_cells [lsort [dict keys $changed]]]
close $watch
puts "RECOVER: round $round done, [dict size $removed] buffers out, [dict size $changed] cells changed"
