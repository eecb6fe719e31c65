set failures 0

proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
}

proc setting {name} {
    set file [open $::env(CONFIG)]
    set text [read $file]
    close $file
    if {![regexp -line "^export $name = (.*)$" $text -> value]} {
        error "$::env(CONFIG) sets no $name"
    }
    return [string trim $value]
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# The core is the settings', since a DEF has none and the rows no longer span it.
lassign [setting CORE_AREA] core_x0 core_y0 core_x1 core_y1
set core [odb::new_Rect {*}[lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] {expr {round($value * $dbu)}}]]

proc um {value} {
    expr {double($value) / $::dbu}
}

# OUTLINE
# The die is the one of the settings, 1.6 times as wide as it is tall.
lassign [setting DIE_AREA] x0 y0 x1 y1
if {abs([um [$die xMax]] - $x1) > 0.01 || abs([um [$die yMax]] - $y1) > 0.01} {
    fail "die [um [$die dx]] x [um [$die dy]] um differs from DIE_AREA"
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.6) > 0.005} {
    fail [format "die aspect %.3f, not 1.6" $aspect]
}
puts [format "outline %.3f x %.3f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]

# KEEP-OUT
# A quarter of the width by a third of the height in the south-east corner: no cell, row or
# wire there, and a routing obstruction over it on every routing layer.
set keepout_left [expr {[$die xMax] - round([$die dx] * 0.25)}]
set keepout_top [expr {[$die yMin] + round([$die dy] / 3.0)}]
proc in_keepout {box} {
    expr {[$box xMax] > $::keepout_left && [$box yMin] < $::keepout_top}
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [in_keepout [$inst getBBox]]} {
        fail "instance [$inst getName] lies in the keep-out"
    }
}
foreach row [$block getRows] {
    if {[in_keepout [$row getBBox]]} {
        fail "row [$row getName] reaches into the keep-out"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_keepout $box]} {
                fail "supply wiring of [$net getName] in the keep-out"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    set inside 0
    while {!$inside && [$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape xMax] > $keepout_left && [$shape yMin] < $keepout_top} {
                set inside 1
                break
            }
        }
    }
    if {$inside} {
        fail "wire of [$net getName] in the keep-out"
    }
}
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keepout_left && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= $keepout_top} {
        lappend covered [[$box getTechLayer] getName]
    }
}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
        fail "no routing obstruction over the keep-out on [$layer getName]"
    }
}

# PIN SIDES
# Demodulator on the west (samples low, sync results in the middle, subcarriers high), format
# fields on the east above the keep-out, and the rest on the north.
proc pin_place {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} {
        return [list west [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[$box xMax] >= [$die xMax]} {
        return [list east [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[$box yMax] >= [$die yMax]} {
        return [list north [expr {([$box xMin] + [$box xMax]) / 2}]]
    } elseif {[$box yMin] <= [$die yMin]} {
        return [list south [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    return [list inside 0]
}
set height [$die dy]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        fail "port $name is not placed"
        continue
    }
    lassign [pin_place $bterm] side offset
    set share [expr {double($offset - [$die yMin]) / $height}]
    switch -glob -- $name {
        sample_* { set wanted west; set low 0.0; set high 0.34 }
        sync_* { set wanted west; set low 0.33; set high 0.67 }
        subcarrier_* { set wanted west; set low 0.66; set high 1.0 }
        format_* { set wanted east; set low [expr {double($keepout_top - [$die yMin]) / $height}]; set high 1.0 }
        default { set wanted north; set low -1; set high 2 }
    }
    if {$side ne $wanted} {
        fail "port $name is on the $side edge, not the $wanted"
    } elseif {$wanted ne "north" && ($share < $low || $share > $high)} {
        fail [format "port %s at %.0f%% of the %s edge, outside %.0f%% to %.0f%%" $name [expr {100 * $share}] $side [expr {100 * $low}] [expr {100 * $high}]]
    }
}

# MACROS
# Each SRAM by name, in the orientation that turns its pin edge (west in R0) to its logic, inside
# the core, on no other macro, and with 10 um clear in front of its pins for hold buffers.
set facing {lag_ram0 MY lag_ram1 R0 capture_ram0 MY capture_ram1 MY subcarrier_ram MY llr_ram0 MY llr_ram1 R0}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 7} {
    fail "[llength $macros] SRAMs, not 7"
}
set channel [expr {round(10.0 * $dbu)}]
dict for {name orientation} $facing {
    set found [lsearch -all -inline -regexp [lmap inst $macros { $inst getName }] "(^|\[./\])${name}(\[./\]|$)"]
    if {[llength $found] != 1} {
        fail "SRAM $name found [llength $found] times"
        continue
    }
    set inst [$block findInst [lindex $found 0]]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
        fail "$name is [$inst getOrient], not $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name reaches outside the core"
    }
    if {[in_keepout $box]} {
        fail "$name lies in the keep-out"
    }
    if {$orientation eq "MY"} {
        set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    } else {
        set front [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    }
    lassign $front fx0 fy0 fx1 fy1
    if {$fx0 < [$core xMin] || $fx1 > [$core xMax]} {
        fail "$name has no 10 um channel in front of its pins inside the core"
    }
    if {$fx1 > $keepout_left && $fy0 < $keepout_top} {
        fail "$name has the keep-out in front of its pins"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst} continue
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            fail "$name overlaps [$other getName]"
        }
        if {[$other_box xMin] < $fx1 && [$other_box xMax] > $fx0 && [$other_box yMin] < $fy1 && [$other_box yMax] > $fy0} {
            fail "[$other getName] stands in the channel in front of $name"
        }
    }
}

# SUPPLIES
# Every supply pin of every instance on VDD or VSS.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}

# LAYERS
# Signals on M1 to M7, supplies only on the M1 and M2 rails and the M8 and M9 straps. On M3 to
# M7 a supply net may have only the landing pads of its via stacks, no wider than a strap.
if {[setting MAX_ROUTING_LAYER] ne "M7" || [setting MIN_ROUTING_LAYER] ni {M1 M2}} {
    fail "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not within M1 to M7"
}
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        foreach swire [$net getSWires] {
            fail "signal net [$net getName] has special wiring"
            break
        }
        continue
    }
    set layers {}
    set pad [expr {round(2.0 * $dbu)}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {M1 M2 M8 M9} || ([$box getDX] > $pad || [$box getDY] > $pad)} {
                dict set layers $layer 1
            }
        }
    }
    set stray [lmap layer [dict keys $layers] { expr {$layer in {M1 M2 M8 M9} ? [continue] : $layer} }]
    if {[llength $stray]} {
        fail "supply net [$net getName] has straps on [join $stray {, }]"
    }
    foreach layer {M1 M2 M8 M9} {
        if {![dict exists $layers $layer]} {
            fail "supply net [$net getName] has nothing on $layer"
        }
    }
}

# M8 STRAPS
# Every M8 strap of a supply net crosses at least two M9 straps of its net and is joined to each
# by a V8 array that fills the crossing.
proc crossing {a b} {
    list [expr {max([$a xMin], [$b xMin])}] [expr {max([$a yMin], [$b yMin])}] \
        [expr {min([$a xMax], [$b xMax])}] [expr {min([$a yMax], [$b yMax])}]
}
set strap_size [expr {round(1.0 * $dbu)}]
foreach net_name {VDD VSS} {
    set m8 {}
    set m9 {}
    set joins {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getDX] < $strap_size || [$box getDY] < $strap_size} continue
            if {[$box isVia]} {
                set via [$box getBlockVia]
                set via [expr {$via eq "NULL" ? [$box getTechVia] : $via}]
                if {[[$via getBottomLayer] getName] eq "M8"} {
                    lappend joins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            } elseif {[[$box getTechLayer] getName] eq "M8"} {
                lappend m8 $box
            } elseif {[[$box getTechLayer] getName] eq "M9"} {
                lappend m9 $box
            }
        }
    }
    set length 0.0
    foreach strap $m8 {
        set joined 0
        foreach m9_strap $m9 {
            lassign [crossing $strap $m9_strap] x0 y0 x1 y1
            if {$x1 - $x0 < [$m9_strap getDX] || $y1 - $y0 < [$strap getDY]} continue
            if {[list $x0 $y0 $x1 $y1] in $joins} {
                incr joined
            }
        }
        if {$joined < 2} {
            fail "$net_name M8 strap at ([um [$strap xMin]], [um [$strap yMin]]) is joined to $joined M9 straps"
        }
        set length [expr {$length + [um [expr {max([$strap getDX], [$strap getDY])}]]}]
    }
    if {[llength $m8] == 0} {
        fail "$net_name has no M8 strap"
    }
    puts [format "%s: %d M8 straps, %.1f um long, %d joins to M9" $net_name [llength $m8] $length [llength $joins]]
}

# SCAN CHAINS
# Eight chains from scan_in[k] to scan_out[k] through SI and QN, through buffers and inverters
# only: 0 to 6 on core_clk and 7 on cfg_clk, every functional scan flop in exactly one chain and
# every spare in none, every SE on scan_enable, and no chain ending on a synchronizer's first
# stage.
proc single_input_cell {inst} {
    expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc root_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$driver findITerm $pin]
        if {$iterm eq "NULL"} {
            return ""
        }
        set net [$iterm getNet]
    }
    return ""
}

# The scan inputs and scan output ports that a net reaches through buffers and inverters.
proc next_links {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $load]
            } elseif {[single_input_cell $load]} {
                lappend nets [output_net $load]
            }
        }
    }
    return $found
}

# The scan input port or scan flop that a net reaches back through buffers and inverters.
proc chain_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        if {![single_input_cell $driver]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Spare flops are found by the spare table's own naming rule. They are tied off and belong to
# no chain.
if {[catch {exec python3 [file join [file dirname [info script]] spare_table.py] --names --def $::env(DEF)} spare_names]} {
    fail "spare instances not listed: $spare_names"
    set spare_names {}
}
set spares {}
foreach name $spare_names {
    dict set spares $name 1
}

set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[dict exists $spares [$inst getName]]} {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr spare_flops
            set source [chain_source [[$inst findITerm SI] getNet]]
            if {[string match scan_in* $source] || ($source ne "" && ![dict exists $spares $source])} {
                fail "spare flop [$inst getName]/SI hangs on the chain after $source"
            }
        }
        continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
        if {[root_port [[$inst findITerm SE] getNet]] ne "scan_enable"} {
            fail "[$inst getName]/SE is not on scan_enable"
        }
    }
}
set core_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set wanted_clock [expr {$chain < 7 ? "core_clk" : "cfg_clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        fail "no port scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set ended ""
    while {1} {
        set links [next_links $net]
        if {[llength $links] != 1} {
            fail "chain $chain: [llength $links] scan links after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        lassign [lindex $links 0] kind target
        if {$kind eq "port"} {
            set ended $target
            break
        }
        set name [$target getName]
        if {[dict exists $spares $name]} {
            fail "chain $chain holds the spare $name"
            break
        }
        if {![dict exists $scan_flops $name]} {
            fail "chain $chain reaches $name, which is no scan flop"
            break
        }
        if {[dict get $scan_flops $name]} {
            fail "chain $chain meets $name a second time"
            break
        }
        dict set scan_flops $name 1
        if {[root_port [[$target findITerm CLK] getNet]] ne $wanted_clock} {
            fail "chain $chain holds $name, which is not on $wanted_clock"
        }
        incr length
        set last $target
        set net [[$target findITerm QN] getNet]
    }
    if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $ended"
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "chain $chain ($wanted_clock): $length registers"
    if {$chain < 7} {
        lappend core_lengths $length
    }
}
set missed [lmap {name seen} $scan_flops { expr {$seen ? [continue] : $name} }]
if {[llength $missed]} {
    fail "[llength $missed] scan flops are in no chain, such as [lindex $missed 0]"
}
puts "[dict size $spares] spare instances left out of the chains, $spare_flops of them flops"
# The core chains set the shift time, so they may differ by at most 10 registers.
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 10} {
    fail "core chains differ by $spread registers, more than 10"
}

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "PASS"
