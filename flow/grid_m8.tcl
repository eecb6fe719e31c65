# M8 SUPPLY RING
# M8 runs parallel to the rails, and the deck keeps 1 um of clear M8 around any M8 edge of 1 um
# or longer (M8.S.8), while every rail has a stack with an M8 pad at each M9 strap of its net.
# M8 straps therefore lie only in bands that hold no rows: along the south and north edges of the
# core and along the top of the PLL keep-out. With the outermost M9 straps on the west and east
# edges and beside the keep-out they form a ring of both nets, L-shaped around the keep-out.
# Each M8 strap joins every M9 strap of its net that it crosses.
#
# The floorplan hook calls m8_cut_rows before the SRAMs are placed. The grid script calls
# m8_reserve before the grid builder and m8_draw after it, since the builder cannot draw straps
# parallel to the rails in bands of their own (PDN-0179).

# Strap width and the gap between the VSS and VDD straps of a band.
set ::m8_width 1.0
set ::m8_gap 1.0
# Offset of a band's first strap from the core edge or from the top of the keep-out. Above the
# keep-out the M9 straps start 1 um up, so the band starts 1.2 um up.
set ::m8_edge_offset 0.12
set ::m8_keepout_offset 1.2
# No rail closer than this to a strap: the deck's 1 um plus half of a stack's 0.04 um M8 pad,
# on a row boundary.
set ::m8_rail_clearance 1.1
# No stack pad closer than this to a strap.
set ::m8_pad_clearance 1.05

proc m8_um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The PLL keep-out, from its placement blockage: {x0 y0 x1 y1} in database units.
proc m8_keepout {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "no keep-out blockage in the south-east corner"
}

# Every M8 strap: {net x0 y0 x1 y1} in database units.
proc m8_straps {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign [m8_keepout] keepout_x0 - - keepout_y1
    set width [m8_um $::m8_width]
    set pitch [expr {$width + [m8_um $::m8_gap]}]
    set straps {}

    # South band, from the west edge of the core to the keep-out: VSS, then VDD above it.
    set y [expr {[$core yMin] + [m8_um $::m8_edge_offset]}]
    set east [expr {$keepout_x0 - [m8_um 0.05]}]
    lappend straps [list VSS [$core xMin] $y $east [expr {$y + $width}]]
    lappend straps [list VDD [$core xMin] [expr {$y + $pitch}] $east [expr {$y + $pitch + $width}]]

    # North band across the whole core: VDD along the edge, VSS below it.
    set y [expr {[$core yMax] - [m8_um $::m8_edge_offset] - $width}]
    lappend straps [list VDD [$core xMin] $y [$core xMax] [expr {$y + $width}]]
    lappend straps [list VSS [$core xMin] [expr {$y - $pitch}] [$core xMax] [expr {$y - $pitch + $width}]]

    # Band above the keep-out, from half an M9 pitch west of it to the east edge of the core, so
    # that it takes the two M9 straps beside the keep-out, which also cross the south band.
    set y [expr {$keepout_y1 + [m8_um $::m8_keepout_offset]}]
    set west [expr {$keepout_x0 - [m8_um 5.4]}]
    lappend straps [list VSS $west $y [$core xMax] [expr {$y + $width}]]
    lappend straps [list VDD $west [expr {$y + $pitch}] [$core xMax] [expr {$y + $pitch + $width}]]
    return $straps
}

# The depth of the north band from the top of the core, pad clearance included, in um.
proc m8_north_depth {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set lowest [$core yMax]
    foreach strap [m8_straps] {
        set y0 [lindex $strap 2]
        if {$y0 > $middle && $y0 < $lowest} {
            set lowest $y0
        }
    }
    expr {double([$core yMax] - $lowest) / [$block getDbUnitsPerMicron] + $::m8_pad_clearance}
}

# A strap grown by a clearance on every side.
proc m8_grow {strap clearance} {
    lassign $strap net x0 y0 x1 y1
    set c [m8_um $clearance]
    list [expr {$x0 - $c}] [expr {$y0 - $c}] [expr {$x1 + $c}] [expr {$y1 + $c}]
}

# Rows whose rails would come within the rail clearance of a strap are cut back to outside it.
proc m8_cut_rows {} {
    set block [ord::get_db_block]
    set cut 0
    set lost 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach strap [m8_straps] {
        lassign [m8_grow $strap $::m8_rail_clearance] cx0 cy0 cx1 cy1
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMax] <= $cy0 || [$box yMin] >= $cy1 || [$box xMax] <= $cx0 || [$box xMin] >= $cx1} {
                continue
            }
            set site [$row getSite]
            set spacing [$row getSpacing]
            lassign [$row getOrigin] origin_x origin_y
            set name [$row getName]
            set orient [$row getOrient]
            set direction [$row getDirection]
            set sites [$row getSiteCount]
            set lost [expr {$lost + double([$box dx]) * [$box dy] / $dbu / $dbu}]
            odb::dbRow_destroy $row
            incr cut
            # West part, ending at the clearance.
            set west_sites [expr {($cx0 - $origin_x) / $spacing}]
            if {$west_sites > 0} {
                odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient $direction $west_sites $spacing
                set lost [expr {$lost - double($west_sites) * $spacing * [$box dy] / $dbu / $dbu}]
            }
            # East part, starting at the clearance on a site boundary.
            set skip [expr {($cx1 - $origin_x + $spacing - 1) / $spacing}]
            set east_sites [expr {$sites - $skip}]
            if {$east_sites > 0} {
                odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $skip * $spacing}] $origin_y \
                    $orient $direction $east_sites $spacing
                set lost [expr {$lost - double($east_sites) * $spacing * [$box dy] / $dbu / $dbu}]
            }
        }
    }
    puts [format "M8 ring: %d rows cut back, %.1f um2 of rows taken out before the SRAMs are placed" $cut $lost]
}

# The swire of a supply net that the grid builder made.
proc m8_swire {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    set swires [$net getSWires]
    if {[llength $swires] == 0} {
        error "$net_name has no special wiring to add the M8 straps to"
    }
    return [lindex $swires 0]
}

# The M9 straps of a supply net, from every grid that the builder made.
proc m8_m9_straps {net_name} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
                lappend boxes $sbox
            }
        }
    }
    return $boxes
}

# A V8 array filling a crossing of w x h database units, cuts 0.114 um apart with 20 nm of
# enclosure on every side, made once for each size.
proc m8_via {w h} {
    set block [ord::get_db_block]
    set name "m8_m9_${w}x${h}"
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set tech [[ord::get_db] getTech]
    set via [odb::dbVia_create $block $name]
    set cut [m8_um 0.04]
    set pitch [m8_um 0.114]
    set enclosure [m8_um 0.02]
    set columns [expr {($w - 2 * $enclosure - $cut) / $pitch + 1}]
    set rows [expr {($h - 2 * $enclosure - $cut) / $pitch + 1}]
    if {$columns < 1 || $rows < 1} {
        error "no V8 cut fits a crossing of $w x $h"
    }
    set x0 [expr {-(($columns - 1) * $pitch + $cut) / 2}]
    set y0 [expr {-(($rows - 1) * $pitch + $cut) / 2}]
    odb::dbBox_create $via [$tech findLayer M8] [expr {-$w / 2}] [expr {-$h / 2}] [expr {$w - $w / 2}] [expr {$h - $h / 2}]
    odb::dbBox_create $via [$tech findLayer M9] [expr {-$w / 2}] [expr {-$h / 2}] [expr {$w - $w / 2}] [expr {$h - $h / 2}]
    set v8 [$tech findLayer V8]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set x [expr {$x0 + $i * $pitch}]
            set y [expr {$y0 + $j * $pitch}]
            odb::dbBox_create $via $v8 $x $y [expr {$x + $cut}] [expr {$y + $cut}]
        }
    }
    return $via
}

# Before the grid builder: an M8 obstruction over each strap and its pad clearance, so that the
# builder makes no stack through it. Only the stacks onto SRAM pins can lie there, since no row
# does.
proc m8_reserve {} {
    set block [ord::get_db_block]
    set m8 [[[ord::get_db] getTech] findLayer M8]
    foreach strap [m8_straps] {
        odb::dbObstruction_create $block $m8 {*}[m8_grow $strap $::m8_pad_clearance]
    }
}

# After the grid builder: the obstructions off again, then the straps, each joined to the M9
# straps of its net.
proc m8_draw {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set m8 [$tech findLayer M8]
    set straps [m8_straps]

    set reserved {}
    foreach strap $straps {
        lappend reserved [m8_grow $strap $::m8_pad_clearance]
    }
    set released 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m8 && \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $reserved} {
            odb::dbObstruction_destroy $obstruction
            incr released
        }
    }
    if {$released != [llength $straps]} {
        error "found $released of the [llength $straps] M8 obstructions that m8_reserve made"
    }

    # No stack may have been made near a strap.
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                foreach box $reserved {
                    lassign $box cx0 cy0 cx1 cy1
                    if {[$sbox isVia] && [$sbox xMax] > $cx0 && [$sbox xMin] < $cx1 && [$sbox yMax] > $cy0 && [$sbox yMin] < $cy1} {
                        error "a $net_name stack lies within the clearance of an M8 strap at\
                            ([$sbox xMin], [$sbox yMin])"
                    }
                }
            }
        }
    }

    # Straps and their vias. A crossing counts when the M8 strap spans the M9 strap's width and
    # the M9 strap spans the M8 strap's height.
    set joined 0
    foreach strap $straps {
        lassign $strap net_name x0 y0 x1 y1
        set crossings {}
        foreach sbox [m8_m9_straps $net_name] {
            set cx0 [expr {max($x0, [$sbox xMin])}]
            set cx1 [expr {min($x1, [$sbox xMax])}]
            set cy0 [expr {max($y0, [$sbox yMin])}]
            set cy1 [expr {min($y1, [$sbox yMax])}]
            if {$cx1 - $cx0 == [$sbox getDX] && $cy1 - $cy0 == $y1 - $y0} {
                lappend crossings [list $cx0 $cy0 $cx1 $cy1]
            }
        }
        if {[llength $crossings] < 2} {
            error "the $net_name M8 strap at y [expr {double($y0) / [$block getDbUnitsPerMicron]}] um crosses\
                [llength $crossings] M9 straps of its net, fewer than two"
        }

        set swire [m8_swire $net_name]
        odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
        foreach crossing $crossings {
            lassign $crossing cx0 cy0 cx1 cy1
            set via [m8_via [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}]]
            odb::dbSBox_create $swire $via [expr {($cx0 + $cx1) / 2}] [expr {($cy0 + $cy1) / 2}] STRIPE
        }
        incr joined [llength $crossings]
    }
    puts "M8 ring: [llength $straps] straps, $joined joins to M9"
}
