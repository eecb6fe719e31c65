set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# PLL KEEP-OUT
# The south-east corner belongs to the RF synthesizer's PLL: no rows, cells or wires on any layer.
# Its top edge sits on a row boundary, and the row just above it is left out too, because the
# keep-out would cut the rail that this row shares with the rows below.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepout_left [expr {[$die xMax] - round([$die dx] * $::env(KEEPOUT_WIDTH_SHARE))}]
set keepout_rows [expr {int(ceil(([$die yMin] + [$die dy] * $::env(KEEPOUT_HEIGHT_SHARE) - [$core yMin]) / double($row_height)))}]
set keepout_top [expr {[$core yMin] + $keepout_rows * $row_height}]
set keepout [list $keepout_left [$die yMin] [$die xMax] $keepout_top]

odb::dbBlockage_create $block {*}$keepout
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$keepout
    }
}

# Rows that reach into the keep-out end at its west side.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $keepout_top || [$box xMax] <= $keepout_left} {
        continue
    }
    set site [$row getSite]
    lassign [$row getOrigin] origin_x origin_y
    set spacing [$row getSpacing]
    set sites [expr {($keepout_left - $origin_x) / $spacing}]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient $direction $sites $spacing
    }
}

# Rows are cut back from the bands of the M8 ring.
source [file join $::env(FLOW_SCRIPTS) grid_m8.tcl]
m8_cut_rows

source [file join $::env(FLOW_SCRIPTS) scan_swap.tcl]
