# PINS FROM THE TABLE
# Every signal pin takes the layer, shape and place that it had in the routed layout of release
# 1.2, and is fixed there, so the pin placer that runs next finds nothing to place. A new netlist
# would otherwise shift the pins within their spans. The supply pins are drawn by the grid
# builder, so they are left alone here and only compared by the pin check.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {$dbu != 1000} {
    error "pin table is in DEF units of 1/1000 um, the database has $dbu a micron"
}

set rows {}
set file [open $::env(TARLAND_PIN_TABLE)]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 10} {
        error "pin table: unreadable line '$line'"
    }
    lassign $line port use layer x0 y0 x1 y1 x y orient
    if {$use ne "SIGNAL"} continue
    if {$orient ne "N"} {
        error "pin table: $port is in orientation $orient"
    }
    dict lappend rows $port [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}
close $file

set placed 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $rows $port]} {
        error "port $port is not in the pin table"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $rows $port] {
        lassign $shape layer_name left bottom right top
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "pin table: $port is on $layer_name, which the technology lacks"
        }
        odb::dbBox_create $bpin $layer $left $bottom $right $top
    }
    $bpin setPlacementStatus FIRM   ;# written as FIXED in a DEF
    dict unset rows $port
    incr placed
}
if {[dict size $rows]} {
    error "pin table holds ports that the netlist lacks: [dict keys $rows]"
}
puts "Pins: $placed placed from $::env(TARLAND_PIN_TABLE), all fixed"
