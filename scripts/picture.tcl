foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(PICTURE_BOXES) w]

proc box {out kind name rect} {
    set dbu $::dbu
    puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind $name \
        [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
        [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
}

# OUTLINE
box $out die - [$block getDieArea]
box $out core - [$block getCoreArea]

# CELLS
# Registers keep their unit's name in the flat netlist, so they show where each unit is placed.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        box $out sram [$inst getName] [$inst getBBox]
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
        set name [$inst getName]
        set unit other
        if {[regexp {^([A-Za-z_]+)\.} $name -> prefix]} {
            set unit $prefix
        }
        box $out cell $unit [$inst getBBox]
    }
}

# PINS AND KEEP-OUT
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            box $out pin [$bterm getName] $shape
        }
    }
}
foreach blockage [$block getBlockages] {
    box $out keepout - [$blockage getBBox]
}
close $out
