set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Positions follow the floorplan of the physical design notes, drawn for a 219 x 137 um die
# and scaled to this one.
set scale_x [expr {double([$die dx]) / $dbu / 219.0}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# The highest row boundary from which an SRAM of this height stays inside the core. place_macro
# then moves it up by up to one M4 pitch to put its pins on track, hence the margin.
proc below_top {height} {
    set height [expr {$height + 0.1}]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
    set rows [expr {floor(([$core dy] / double($dbu) - $height) / $row + 1e-6)}]
    expr {double([$core yMin]) / $dbu + $rows * $row}
}

proc sram {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one SRAM named $name, found [llength $found]"
    }
    return [lindex $found 0]
}

proc size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# The SRAM pins are all on the west edge in R0, so MY turns them east.
proc put {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# LAG MEMORY
# South-west, facing each other across the autocorrelator datapath.
set lag0 [sram lag_ram0]
set lag1 [sram lag_ram1]
put $lag0 [expr {8 * $scale_x}] $core_bottom MY
put $lag1 [expr {72 * $scale_x - [lindex [size $lag1] 0]}] $core_bottom R0

# CAPTURE MEMORY
# One column in the south-centre, pins east to the shift register and lanes. capture_ram1 stands
# 0.5 um above capture_ram0: abutted, its lowest pin lay 48 nm from the M4 obstruction of
# capture_ram0, inside the 72 nm that wide M4 needs, and the router left a spacing fault there.
set capture0 [sram capture_ram0]
set capture1 [sram capture_ram1]
set column_gap 0.5
put $capture0 [expr {75 * $scale_x}] $core_bottom MY
put $capture1 [expr {75 * $scale_x}] [expr {$core_bottom + [lindex [size $capture0] 1] + $column_gap}] MY

# SUBCARRIER MEMORY
# North-west near the subcarrier pins, pins east to the estimator, with a channel to the west
# edge for the intake registers.
# It stands below the north band of the M8 ring: with the band over its top pins, their stacks
# were lost and its drop rose from 1.26% to 1.43%.
source [file join $::env(FLOW_SCRIPTS) grid_m8.tcl]
set subcarrier [sram subcarrier_ram]
put $subcarrier [expr {12 * $scale_x}] [below_top [expr {[lindex [size $subcarrier] 1] + [m8_north_depth]}]] MY

# LLR MEMORY
# North-east, both 256-bit pin edges facing the processing elements across a 57 um channel.
set llr0 [sram llr_ram0]
set llr1 [sram llr_ram1]
lassign [size $llr0] llr_width llr_height
set llr0_x [expr {72 * $scale_x}]
put $llr0 $llr0_x [below_top $llr_height] MY
put $llr1 [expr {$llr0_x + $llr_width + 57 * $scale_x}] [below_top $llr_height] R0
