# LIBRARIES AND DATABASE
set_thread_count $::env(ECO_THREADS)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

source $::env(ECO_CELLS)

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# START
# Every net whose pins change loses its wires, and every instance that the ECO makes or removes
# is counted, for the record and the frozen figures.
set touched {}
set created {}
set removed 0
set start_insts [llength [$block getInsts]]
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
}

# Cells of the frozen layout that no longer stand where they stood, told after each step.
proc report_moved {step} {
    global block start_places
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
            lappend moved $name
        }
    }
    puts "ECO: [llength $moved] frozen cells moved after $step [lrange $moved 0 9]"
}

# FILL
# Fill and decap come out so that the new cells find room, and go back after placement.
set fill_count 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
puts "ECO: $fill_count fill and decap cells taken out"

global_route -start_incremental

# NEW REGISTERS
# A DFFHQN of the patched netlist becomes the SDFH of the same drive and threshold, as the scan
# swap of the flow makes it, under the register's own name.
set new_registers {}
foreach entry $eco_registers {
    lassign $entry name kind master connections siblings
    if {$kind ne "added"} continue
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive threshold]} {
        error "ECO: $name is a $master, which has no scan flop"
    }
    # The database keeps brackets in names escaped, as the netlist reader writes them.
    set name [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold] $name]
    set output [odb::dbNet_create $block "${name}_QN"]
    [$inst findITerm QN] connect $output
    lappend touched $output
    lappend created $inst
    lappend new_registers [list $inst $siblings]
}

# COPIED CELLS
set eco_nets {}
foreach entry $eco_cells {
    lassign $entry name master connections
    foreach {pin source} $connections {
        if {[lindex $source 0] eq "net" && ![dict exists $eco_nets [lindex $source 1]]} {
            dict set eco_nets [lindex $source 1] [odb::dbNet_create $block [lindex $source 1]]
        }
    }
}

# A source outside the copied cones is a register's or a macro's pin, a port or a constant.
set ties {}
proc source_net {source} {
    global block db eco_nets ties created touched
    lassign $source kind name pin
    switch -- $kind {
        net {
            return [dict get $eco_nets $name]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "ECO: the layout has no $name"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "ECO: $name/$pin drives no net"
            }
            return $net
        }
        port {
            # The flow hangs the logic of an input port behind the port's buffer and keeps the
            # port net itself from later edits, so new logic goes behind that buffer too.
            set net [[$block findBTerm $name] getNet]
            if {[$net isDoNotTouch]} {
                set buffers [lmap iterm [$net getITerms] {
                    expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
                }]
                if {[llength $buffers] != 1} {
                    error "ECO: port $name has [llength $buffers] buffers"
                }
                set net [[[lindex $buffers 0] getFirstOutput] getNet]
            }
            return $net
        }
        const {
            set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set tie [odb::dbInst_create $block [$db findMaster $master] "eco_tie_[llength $ties]"]
            set net [odb::dbNet_create $block "eco_tie_[llength $ties]"]
            [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
            lappend ties $tie
            lappend created $tie
            lappend touched $net
            return $net
        }
    }
    error "ECO: source $source not understood"
}

foreach entry $eco_cells {
    lassign $entry name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "ECO: no cell $master for $name"
    }
    foreach {pin source} $connections {
        set net [source_net $source]
        [$inst findITerm $pin] connect $net
        lappend touched $net
    }
    lappend created $inst
}

# REGISTER INPUTS
# A rewired register leaves its old next-state net, which is swept below with the logic that
# drives nothing else.
set dead_nets {}
foreach entry $eco_registers {
    lassign $entry name kind master connections siblings
    set inst [$block findInst $name]
    foreach {pin source} $connections {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend dead_nets $old
            lappend touched $old
        }
        set net [source_net $source]
        $iterm connect $net
        lappend touched $net
    }
}

# SWEEP
# Logic that now drives nothing goes, cell by cell back from the old next-state nets. A cell
# that still drives a pin or a port stays.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set removed_cells {}
while {[llength $dead_nets]} {
    set net [lindex $dead_nets 0]
    set dead_nets [lrange $dead_nets 1 end]
    if {[catch {$net getName}] || [loads $net]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
        set live 0
        foreach output $outputs {
            if {$output ne "NULL" && [loads $output]} {
                set live 1
            }
        }
        if {$live || [[$inst getMaster] isBlock] || [string match SDF* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend dead_nets [$iterm getNet]
                lappend touched [$iterm getNet]
            }
        }
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
        foreach output $outputs {
            if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                odb::dbNet_destroy $output
            }
        }
    } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "ECO: [llength $created] cells added, [llength $removed_cells] removed"
foreach name [lsort $removed_cells] {
    puts "ECO removed: $name"
}

# PLACEMENT
# Each new cell starts at the mean place of the placed cells that it shares nets with, twice
# over so that cells which see only other new cells follow them. Then only the new cells are
# legalized: every other cell is locked for detailed_placement and set back to placed after it.
proc neighbours_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lassign [centre $neighbour] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

for {set round 0} {$round < 3} {incr round} {
    foreach inst $created {
        set place [neighbours_centre $inst]
        if {[llength $place]} {
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $created {
    if {![$inst isPlaced]} {
        error "ECO: [$inst getName] shares no net with a placed cell"
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $created $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
report_moved "the placement of the new cells"

# CLOCK AND SCAN OF THE NEW REGISTERS
# Each new register hangs on the leaf net that clocks the nearest of its siblings, the registers
# that share its clock in the patched RTL, and takes scan enable from the same sibling.
foreach entry $new_registers {
    lassign $entry inst siblings
    set best {}
    foreach sibling $siblings {
        set other [$block findInst $sibling]
        if {$other eq "NULL"} continue
        set gap [distance [centre $inst] [centre $other]]
        if {$best eq {} || $gap < [lindex $best 0]} {
            set best [list $gap $other]
        }
    }
    set sibling [lindex $best 1]
    foreach pin {CLK SE} {
        set net [[$sibling findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        lappend touched $net
    }
}

# The new registers join the chain of the nearest sibling, just ahead of it, in an order that
# walks from the sibling's scan input to the sibling.
if {[llength $new_registers]} {
    set anchor [lindex $best 1]
    set pending [lmap entry $new_registers { lindex $entry 0 }]
    set scan_input [$anchor findITerm SI]
    set previous [$scan_input getNet]
    $scan_input disconnect
    lappend touched $previous
    set driver [$previous getFirstOutput]
    set here [centre [expr {$driver eq "NULL" ? $anchor : [$driver getInst]}]]
    while {[llength $pending]} {
        set best {}
        foreach inst $pending {
            set gap [distance $here [centre $inst]]
            if {$best eq {} || $gap < [lindex $best 0]} {
                set best [list $gap $inst]
            }
        }
        set inst [lindex $best 1]
        set pending [lsearch -all -inline -not -exact $pending $inst]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set here [centre $inst]
    }
    $scan_input connect $previous
    puts "ECO: [llength $new_registers] registers joined the chain ahead of [$anchor getName]"
}

# TIMING REPAIR
# Only the new logic is sized and buffered: every cell of the frozen layout is kept from repair
# and locked in place, and the buffers that repair adds are legalized with the new cells.
set frozen_insts {}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $created $inst] < 0} {
        $inst setDoNotTouch 1
        lappend frozen_insts $inst
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_moved "repair"

detailed_placement
foreach inst $frozen_insts {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
report_moved "the placement of the repair buffers"

# Every net on a cell that was not there at the start gets new wires.
foreach inst [$block getInsts] {
    if {[lsearch -exact $frozen_insts $inst] >= 0} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched [$iterm getNet]
        }
    }
}

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_tns
report_worst_slack -max
report_worst_slack -min

# ROUTING
set touched [lsort -unique $touched]
set rerouted 0
foreach net $touched {
    if {[catch {$net getName}]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO: $rerouted nets lose their wires"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/eco_drc.rpt
report_moved "routing"

# FILL AND SUPPLIES
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement -verbose
report_moved "fill"

write_db $::env(ECO_OUT)/6_1_fill.odb
write_sdc $::env(ECO_OUT)/6_1_fill.sdc
puts "ECO: [llength [$block getInsts]] instances against $start_insts at the start"
