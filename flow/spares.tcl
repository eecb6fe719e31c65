set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set spare_pitch 16.0      ;# um, lattice spacing and Manhattan covering radius
set spare_phase 0.5       ;# pitches from the core's south-west corner to the first lattice point
set spare_fill_limit 16.5 ;# um, from a row site to the nearest cluster centre
set spare_least 930       ;# spares, 2% of release 1.3's 46,467 placed cells
set spare_search 10.0     ;# um, how far a cluster may move off its lattice point
set spare_sample 2.0      ;# um, grid of row sites for the coverage estimate

# Four rows of a cluster, south to north, each listed west to east.
set spare_rows {
    {dff SDFHx1_ASAP7_75t_R inv2 INVx2_ASAP7_75t_R buf2 BUFx2_ASAP7_75t_R inv4 INVx4_ASAP7_75t_R}
    {xor2 XOR2x1_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R buf3 BUFx3_ASAP7_75t_R}
    {ao22 AO22x1_ASAP7_75t_R buf4 BUFx4_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R}
    {xnor2 XNOR2x1_ASAP7_75t_R maj MAJx2_ASAP7_75t_R nand3 NAND3x1_ASAP7_75t_R nor3 NOR3x1_ASAP7_75t_R}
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

set reach [um $spare_pitch]

# LATTICE
# A square lattice turned by 45 degrees (points where i + j is even) leaves every point within
# one pitch, Manhattan, of a lattice point.
set places {}
set dropped 0
set columns [expr {int(ceil([$core dx] / double($reach)))}]
set levels [expr {int(ceil([$core dy] / double($reach)))}]
set targets {}
for {set j 0} {$j <= $levels} {incr j} {
    for {set i 0} {$i <= $columns} {incr i} {
        set x [expr {[$core xMin] + round(($i + $spare_phase) * $reach)}]
        set y [expr {[$core yMin] + round(($j + $spare_phase) * $reach)}]
        if {($i + $j) % 2 == 0} {
            lappend targets [list $x $y base]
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
# Row sites on a coarse grid, each to its nearest cluster centre. Where sites lie beyond the fill
# limit, a cluster goes to the free place that brings the most of them within it, tried at every
# second such site, until none is left.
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
proc nearest_centre {x y centres} {
    set nearest ""
    foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}
proc worst_sample {} {
    upvar samples samples places places cluster_width cluster_width cluster_height cluster_height
    set worst 0
    set worst_at ""
    set centres [lmap place $places { centre_of $place }]
    foreach sample $samples {
        set nearest [nearest_centre {*}$sample $centres]
        if {$nearest > $worst} {
            set worst $nearest
            set worst_at $sample
        }
    }
    list $worst $worst_at
}
set limit [um $spare_fill_limit]
set filled 0
while {1} {
    set centres [lmap place $places { centre_of $place }]
    set open {}
    foreach sample $samples {
        if {[nearest_centre {*}$sample $centres] > $limit} {
            lappend open $sample
        }
    }
    if {![llength $open]} break
    set best ""
    set best_count 0
    foreach {target -} $open {
        set place [find_place {*}$target]
        if {$place eq ""} continue
        lassign [centre_of $place] cx cy
        set count 0
        foreach sample $open {
            if {abs([lindex $sample 0] - $cx) + abs([lindex $sample 1] - $cy) <= $limit} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best $place
            set best_count $count
        }
    }
    if {$best eq ""} {
        error "no room for a spare cluster near [llength $open] row sites, first at [lmap value [lindex $open 0] { expr {$value / double($dbu)} }] um"
    }
    reserve $best
    lappend places [concat $best fill]
    incr filled
}

# COUNT
# Every type but the tie cell is a spare.
set per_cluster 0
foreach row $spare_rows {
    foreach {type master_name} $row {
        if {$type ne "tie"} {
            incr per_cluster
        }
    }
}
if {[llength $places] * $per_cluster < $spare_least} {
    error "[llength $places] clusters of $per_cluster spares are fewer than $spare_least spares"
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
    # The tie net too, so that tie fan-out repair keeps one tie cell to a cluster.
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
puts "Spare clusters: $cluster ([join [lmap {kind count} $by_kind { list $kind $count }] {, }]), $dropped lattice points dropped"
puts "Spare cells: [join [lmap {type count} $counts { list $type $count }] {, }]"
puts [format "Spare cell area: %.3f um2 in clusters of %.3f x %.3f um" [expr {$area / double($dbu) / $dbu}] \
    [expr {$cluster_width / double($dbu)}] [expr {$cluster_height / double($dbu)}]]
puts [format "Spare coverage: every row site within %.2f um of a cluster centre, worst at (%.2f, %.2f)" \
    [expr {$worst / double($dbu)}] {*}[lmap value $worst_at { expr {$value / double($dbu)} }]]
