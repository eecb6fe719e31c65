# The synthesized cells, each flop counted as its scan flop, plus the SRAMs, over the core less
# the PLL keep-out.
set target 52.0
set tolerance 1.0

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
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design tarland_sync

# CELL AREA
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive threshold]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# CORE LESS KEEP-OUT
lassign [setting DIE_AREA] die_x0 die_y0 die_x1 die_y1
lassign [setting CORE_AREA] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set keepout [expr {$die_width * [setting KEEPOUT_WIDTH_SHARE] * $die_height * [setting KEEPOUT_HEIGHT_SHARE]}]
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $free}]

puts [format "cells (scan flops counted) %.1f um2, %d flops" $cell_area $flops]
puts [format "SRAMs %.1f um2" $sram_area]
puts [format "die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "core less keep-out %.1f um2" $free]
puts [format "starting utilization %.2f%% (target %.0f%% +- %.0f)" $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
    puts "FAIL: starting utilization is off target"
    exit 1
}
puts "PASS"
