set failures 0

proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
}

# LOAD
# A fresh session with the kit's technology and the abstract alone, as at the chip top.
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} {
    puts "FAIL: no macro $::env(TOP) in $::env(LEF)"
    exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}
set width [um [$master getWidth]]
set height [um [$master getHeight]]
puts [format "macro %s, class %s, %.3f x %.3f um" [$master getName] [$master getType] $width $height]
if {[$master getType] ne "BLOCK"} {
    fail "class [$master getType], not BLOCK"
}

# NOTCH
# The planned keep-out: a quarter of the width by a third of the height in the south-east corner.
set notch [list [expr {$width * 0.75}] 0.0 $width [expr {$height / 3.0}]]
puts [format "planned keep-out x %.3f to %.3f, y %.3f to %.3f um" {*}[list [lindex $notch 0] [lindex $notch 2] [lindex $notch 1] [lindex $notch 3]]]

proc in_notch {box} {
    lassign $::notch x0 y0 x1 y1
    expr {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1}
}

# OBSTRUCTIONS
# None may reach into the notch, and every layer must be blocked everywhere else. Coverage is
# sampled on a 1 um grid that keeps 1 um away from the notch.
set layers {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend layers $layer [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[in_notch $box]} {
        fail "obstruction on $layer reaches into the keep-out"
    }
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
foreach metal {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $layers $metal]} {
        fail "no obstruction on $metal"
    }
}
dict for {layer boxes} $layers {
    set holes 0
    for {set x 0.5} {$x < $width} {set x [expr {$x + 1.0}]} {
        for {set y 0.5} {$y < $height} {set y [expr {$y + 1.0}]} {
            if {$x > $notch_x0 - 1.0 && $y < $notch_y1 + 1.0} continue
            set inside 0
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                incr holes
            }
        }
    }
    if {$holes} {
        fail "$layer leaves $holes grid points outside the keep-out open"
    }
}
puts "obstructions read on [dict size $layers] layers: [join [dict keys $layers] { }]"

# PINS
# Each group on its planned edge and span, signals on M4 (west, east) or M5 (north), and the
# supplies on M9.
set keepout_top [expr {$height / 3.0}]
set spans [list \
    {sample_*} west M4 4.0 [expr {$height * 0.30}] \
    {sync_*} west M4 [expr {$height * 0.33}] [expr {$height * 0.62}] \
    {subcarrier_*} west M4 [expr {$height * 0.66}] [expr {$height - 4.0}] \
    {format_*} east M4 [expr {$keepout_top + 4.0}] [expr {$height - 4.0}] \
    {reg_*} north M5 [expr {$width * 0.49}] [expr {$width * 0.73}] \
    {*_clk} north M5 [expr {$width * 0.49}] [expr {$width * 0.73}] \
    {*_rst_n} north M5 [expr {$width * 0.49}] [expr {$width * 0.73}] \
    {scan_*} north M5 [expr {$width * 0.14}] [expr {$width * 0.31}]]

proc edge_of {box} {
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    if {$x0 <= 0.0} {
        return [list west [expr {($y0 + $y1) / 2}]]
    } elseif {$x1 >= $::width} {
        return [list east [expr {($y0 + $y1) / 2}]]
    } elseif {$y1 >= $::height} {
        return [list north [expr {($x0 + $x1) / 2}]]
    } elseif {$y0 <= 0.0} {
        return [list south [expr {($x0 + $x1) / 2}]]
    }
    return [list inside 0]
}

set counts {}
set supply_shapes 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes $box
            if {[in_notch $box]} {
                fail "pin $name has a shape in the keep-out"
            }
        }
    }
    if {[llength $shapes] == 0} {
        fail "pin $name has no shape"
        continue
    }
    if {$type in {POWER GROUND}} {
        foreach box $shapes {
            if {[[$box getTechLayer] getName] ne "M9"} {
                fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
            }
        }
        incr supply_shapes [llength $shapes]
        dict incr counts "$name ($type) on M9"
        continue
    }
    set matched 0
    foreach {pattern side layer from to} $spans {
        if {![string match $pattern $name]} continue
        set matched 1
        foreach box $shapes {
            lassign [edge_of $box] edge along
            set metal [[$box getTechLayer] getName]
            if {$edge ne $side || $along < $from || $along > $to || $metal ne $layer} {
                fail [format "pin %s on the %s edge at %.2f um on %s, planned %s %.2f to %.2f on %s" \
                    $name $edge $along $metal $side $from $to $layer]
            }
        }
        dict incr counts "$pattern $side $layer"
        break
    }
    if {!$matched} {
        fail "pin $name belongs to no planned group"
    }
}
dict for {group count} $counts {
    puts "pins $group: $count"
}
if {![dict exists $counts "VDD (POWER) on M9"] || ![dict exists $counts "VSS (GROUND) on M9"]} {
    fail "VDD and VSS are not both supply pins"
}
puts "supply shapes on M9: $supply_shapes"

# OUTLINE
# The L-shaped footprint is stated on OVERLAP. The kit's technology LEF has no OVERLAP layer, so
# OpenROAD drops those shapes and places the macro by its bounding box; they are read from the
# text here.
set file [open $::env(LEF)]
set text [read $file]
close $file
if {![regexp {LAYER OVERLAP ;\s*((?:RECT[^;]*;\s*)+)END} $text -> rects]} {
    fail "no OVERLAP outline in the abstract"
} else {
    set area 0.0
    foreach {- x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $rects] {
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        if {$x1 > $notch_x0 && $y0 < $notch_y1} {
            fail "OVERLAP rectangle $x0 $y0 $x1 $y1 covers the keep-out"
        }
    }
    set planned [expr {$width * $height - ($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]
    puts [format "OVERLAP outline %.1f um2, die less planned keep-out %.1f um2" $area $planned]
    if {$area > $planned || $area < $planned - ($notch_x1 - $notch_x0) * 0.54} {
        fail "the OVERLAP outline is not the die less the keep-out"
    }
}
set overlap [[[ord::get_db] getTech] findLayer OVERLAP]
puts "OVERLAP layer in the session's technology: [expr {$overlap eq "NULL" ? "none, outline shapes dropped" : "present"}]"

if {$failures} {
    puts "FAIL: $failures findings"
    exit 1
}
puts "PASS"
