set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set spare_pitch 12.0      ;# um, lattice spacing and Manhattan covering radius
set spare_fill_limit 13.0 ;# um, from a row site to the nearest cluster centre
set spare_search 10.0     ;# um, how far a cluster may move off its lattice point
set spare_sample 2.0      ;# um, grid of row sites for the coverage estimate

# Three rows of a cluster, south to north, each listed west to east.
set spare_rows {
    {dff SDFHx1_ASAP7_75t_R inv2 INVx2_ASAP7_75t_R buf2 BUFx2_ASAP7_75t_R}
    {xor2 XOR2x1_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R}
    {ao22 AO22x1_ASAP7_75t_R buf4 BUFx4_ASAP7_75t_R inv4 INVx4_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R}
}

proc um {value} {
    upvar dbu dbu
    expr {round($value * $dbu)}
}

# ROWS
# Row segments by their lower edge: x span, orientation. Every row shares one site grid.
set rows {}
set row_height 0
set site_width 0
set grid_origin ""
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [$box dy]
    set site_width [$row getSpacing]
    if {$grid_origin eq ""} {
        set grid_origin [$box xMin]
    } elseif {([$box xMin] - $grid_origin) % $site_width != 0} {
        error "row [$row getName] is off the site grid"
    }
}
set row_segments {}
foreach {y segment} $rows {
    dict lappend row_segments $y $segment
}

# BLOCKED SPANS
# Fixed cells (taps, end caps, SRAMs), the SRAM halos and the placement blockages, as x spans
# on each row level that they touch.
lassign $::env(TARLAND_SPARE_HALO) halo_x halo_y
set rects {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend rects [list [expr {[$box xMin] - [um $halo_x]}] [expr {[$box yMin] - [um $halo_y]}] \
            [expr {[$box xMax] + [um $halo_x]}] [expr {[$box yMax] + [um $halo_y]}]]
    } else {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked {}
foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set first [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_height) * $row_height}]
    for {set y $first} {$y < $y1} {incr y $row_height} {
        if {$y + $row_height > $y0} {
            dict lappend blocked $y [list $x0 $x1]
        }
    }
}

proc span_free {y x0 x1} {
    upvar row_segments row_segments blocked blocked
    if {![dict exists $row_segments $y]} {
        return ""
    }
    set orient ""
    foreach segment [dict get $row_segments $y] {
        lassign $segment start end row_orient
        if {$x0 >= $start && $x1 <= $end} {
            set orient $row_orient
        }
    }
    if {$orient eq ""} {
        return ""
    }
    if {[dict exists $blocked $y]} {
        foreach span [dict get $blocked $y] {
            if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
                return ""
            }
        }
    }
    return $orient
}

# CLUSTER FOOTPRINT
set cluster_width 0
foreach row $spare_rows {
    set width 0
    foreach {type master_name} $row {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare master $master_name not found"
        }
        incr width [$master getWidth]
    }
    set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_sites [expr {($cluster_width + $site_width - 1) / $site_width}]
set cluster_width [expr {$cluster_sites * $site_width}]
set cluster_height [expr {[llength $spare_rows] * $row_height}]

# Search offsets of the cluster's corner, nearest first.
set offsets {}
set reach_rows [expr {int([um $spare_search] / $row_height)}]
set reach_sites [expr {int([um $spare_search] / $site_width)}]
for {set dy -$reach_rows} {$dy <= $reach_rows} {incr dy} {
    for {set dx -$reach_sites} {$dx <= $reach_sites} {incr dx} {
        set cost [expr {abs($dx) * $site_width + abs($dy) * $row_height}]
        if {$cost <= [um $spare_search]} {
            lappend offsets [list $cost $dx $dy]
        }
    }
}
set offsets [lsort -integer -index 0 $offsets]

# The cluster nearest to a point, its corner snapped to a site, or "" where none fits.
proc find_place {x y} {
    upvar core core row_height row_height site_width site_width grid_origin grid_origin offsets offsets \
        cluster_width cluster_width cluster_height cluster_height spare_rows spare_rows \
        row_segments row_segments blocked blocked
    set x0 [expr {$grid_origin + (($x - $cluster_width / 2 - $grid_origin) / $site_width) * $site_width}]
    set y0 [expr {[$core yMin] + (($y - $cluster_height / 2 - [$core yMin]) / $row_height) * $row_height}]
    foreach offset $offsets {
        lassign $offset cost dx dy
        set cx [expr {$x0 + $dx * $site_width}]
        set cy [expr {$y0 + $dy * $row_height}]
        set orients {}
        for {set level 0} {$level < [llength $spare_rows]} {incr level} {
            set orient [span_free [expr {$cy + $level * $row_height}] $cx [expr {$cx + $cluster_width}]]
            if {$orient eq ""} break
            lappend orients $orient
        }
        if {[llength $orients] == [llength $spare_rows]} {
            return [list $cx $cy $orients]
        }
    }
    return ""
}

proc reserve {place} {
    upvar blocked blocked row_height row_height cluster_width cluster_width spare_rows spare_rows
    lassign $place cx cy
    for {set level 0} {$level < [llength $spare_rows]} {incr level} {
        dict lappend blocked [expr {$cy + $level * $row_height}] [list $cx [expr {$cx + $cluster_width}]]
    }
}

proc centre_of {place} {
    upvar cluster_width cluster_width cluster_height cluster_height
    lassign $place cx cy
    list [expr {$cx + $cluster_width / 2}] [expr {$cy + $cluster_height / 2}]
}

# DENSE ZONES
# Twice the clusters where late fixes gather: the leaf loop's partial-sum register, each SRAM's
# pin edge (hold buffers on the SRAM inputs) and the port edges (hold fixes from the chip top's
# flat timing). Each zone reaches one pitch out from what it serves.
set reach [um $spare_pitch]
set zones {}

set sums_box {}
foreach inst [$block getInsts] {
    if {![string match decoder.u_partial_sums.sums* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$sums_box eq ""} {
        set sums_box [list $x $y $x $y]
    }
    lassign $sums_box x0 y0 x1 y1
    set sums_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
if {$sums_box eq ""} {
    error "no partial-sum register (decoder.u_partial_sums.sums*) found"
}
lassign $sums_box x0 y0 x1 y1
lappend zones [list leaf_loop [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins_x 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        incr pins_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        incr count
    }
    if {$count == 0} continue
    set pins_x [expr {$pins_x / $count}]
    if {$pins_x - [$box xMin] < [$box xMax] - $pins_x} {
        lappend zones [list "[$inst getName] pins" [expr {[$box xMin] - $reach - [um $halo_x]}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        lappend zones [list "[$inst getName] pins" [$box xMax] [$box yMin] [expr {[$box xMax] + $reach + [um $halo_x]}] [$box yMax]]
    }
}

# Port edges, over the span of the core_clk data ports on the west and east edges. The pins
# are placed only after this hook, so their places come from the pin table.
set port_spans {}
set file [open $::env(TARLAND_PIN_TABLE)]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [llength $line] != 10} continue
    lassign $line port use layer x0 y0 x1 y1 x y orient
    if {$use ne "SIGNAL" || ![regexp {^(sample|sync|subcarrier|format)_} $port]} continue
    set side [expr {$x < [$core xMin] ? "west" : ($x > [$core xMax] ? "east" : "")}]
    if {$side eq ""} continue
    if {![dict exists $port_spans $side]} {
        dict set port_spans $side [list $y $y]
    }
    lassign [dict get $port_spans $side] low high
    dict set port_spans $side [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
}
close $file
dict for {side span} $port_spans {
    lassign $span low high
    if {$side eq "west"} {
        lappend zones [list "$side ports" [$core xMin] $low [expr {[$core xMin] + $reach}] $high]
    } else {
        lappend zones [list "$side ports" [expr {[$core xMax] - $reach}] $low [$core xMax] $high]
    }
}

proc in_zone {x y} {
    upvar zones zones
    foreach zone $zones {
        lassign $zone name x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# LATTICE
# A square lattice turned by 45 degrees (points where i + j is even) leaves every point within
# one pitch, Manhattan, of a lattice point. Dense zones take the other points as well.
set places {}
set dropped 0
set columns [expr {int(ceil([$core dx] / double($reach)))}]
set levels [expr {int(ceil([$core dy] / double($reach)))}]
set targets {}
for {set j 0} {$j <= $levels} {incr j} {
    for {set i 0} {$i <= $columns} {incr i} {
        set x [expr {[$core xMin] + $i * $reach}]
        set y [expr {[$core yMin] + $j * $reach}]
        if {($i + $j) % 2 == 0} {
            lappend targets [list $x $y base]
        } elseif {[in_zone $x $y]} {
            lappend targets [list $x $y dense]
        }
    }
}
foreach target $targets {
    lassign $target x y kind
    set place [find_place $x $y]
    if {$place eq ""} {
        incr dropped
        continue
    }
    # A point pushed off an SRAM or the keep-out is dropped where it lands beside another cluster.
    lassign [centre_of $place] px py
    set crowded 0
    foreach other $places {
        lassign [centre_of $other] ox oy
        if {abs($px - $ox) + abs($py - $oy) < $reach / 2} {
            set crowded 1
            break
        }
    }
    if {$crowded} {
        incr dropped
        continue
    }
    reserve $place
    lappend places [concat $place $kind]
}

# COVERAGE
# Row sites on a coarse grid, each to its nearest cluster centre. Any beyond the fill limit
# gets a cluster of its own, the worst first.
set samples {}
set step [um $spare_sample]
dict for {y segments} $row_segments {
    if {($y - [$core yMin]) % $step >= $row_height} continue
    foreach segment $segments {
        lassign $segment start end
        for {set x $start} {$x < $end} {incr x $step} {
            lappend samples [list $x $y]
        }
    }
}
proc worst_sample {} {
    upvar samples samples places places cluster_width cluster_width cluster_height cluster_height
    set worst 0
    set worst_at ""
    set centres [lmap place $places { centre_of $place }]
    foreach sample $samples {
        lassign $sample x y
        set nearest ""
        foreach centre $centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_at $sample
        }
    }
    list $worst $worst_at
}
set filled 0
while {1} {
    lassign [worst_sample] worst worst_at
    if {$worst <= [um $spare_fill_limit]} break
    set place [find_place {*}$worst_at]
    if {$place eq ""} {
        error "no room for a spare cluster near [lmap value $worst_at { expr {$value / double($dbu)} }] um"
    }
    reserve $place
    lappend places [concat $place fill]
    incr filled
}

# CREATE
# Clusters are numbered south to north, then west to east.
set places [lsort -integer -index 0 $places]
set places [lsort -integer -index 1 $places]
set clock_net [[$block findBTerm core_clk] getNet]
if {$clock_net eq "NULL"} {
    error "core_clk has no net"
}
set counts {}
set area 0
set cluster 0
foreach place $places {
    lassign $place cx cy orients kind
    set prefix [format spare_c%03d $cluster]
    if {[$block findNet ${prefix}_low] ne "NULL"} {
        error "net ${prefix}_low exists already"
    }
    set low [odb::dbNet_create $block ${prefix}_low]
    set spares {}
    for {set level 0} {$level < [llength $spare_rows]} {incr level} {
        set x $cx
        foreach {type master_name} [lindex $spare_rows $level] {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$type]
            if {$inst eq "NULL"} {
                error "could not create ${prefix}_$type"
            }
            $inst setOrient [lindex $orients $level]
            $inst setLocation $x [expr {$cy + $level * $row_height}]
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            lappend spares $inst
            dict incr counts $type
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    foreach inst $spares {
        set master_name [[$inst getMaster] getName]
        if {[string match TIELO* $master_name]} {
            [$inst findITerm L] connect $low
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $low
            }
        }
    }

    # A dont_touch register stops the tree builder, so the spare flop is held by its status alone.
    foreach inst $spares {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    incr cluster
}
global_connect

# REPORT
lassign [worst_sample] worst worst_at
set by_kind {}
foreach place $places {
    dict incr by_kind [lindex $place 3]
}
foreach zone $zones {
    lassign $zone name x0 y0 x1 y1
    puts [format "Spare zone %-36s x %7.2f to %7.2f, y %7.2f to %7.2f um" $name \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
puts "Spare clusters: $cluster ([join [lmap {kind count} $by_kind { list $kind $count }] {, }]), $dropped lattice points dropped"
puts "Spare cells: [join [lmap {type count} $counts { list $type $count }] {, }]"
puts [format "Spare cell area: %.3f um2 in clusters of %.3f x %.3f um" [expr {$area / double($dbu) / $dbu}] \
    [expr {$cluster_width / double($dbu)}] [expr {$cluster_height / double($dbu)}]]
puts [format "Spare coverage: every row site within %.2f um of a cluster centre, worst at (%.2f, %.2f)" \
    [expr {$worst / double($dbu)}] {*}[lmap value $worst_at { expr {$value / double($dbu)} }]]
