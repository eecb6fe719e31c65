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

# OUTLINE, ROWS AND SRAMS
box $out die - [$block getDieArea]
foreach row [$block getRows] {
    box $out row - [$row getBBox]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        box $out sram [$inst getName] [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    box $out keepout - [$blockage getBBox]
}

# M8 AND M9 SUPPLY WIRES
# Straps only: the pads of the stacks are left out. A join of an M8 strap to an M9 strap is the
# via whose M8 is 1 um or more on both sides.
set strap [expr {$dbu * 1}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                set via [expr {$via eq "NULL" ? [$sbox getTechVia] : $via}]
                if {[[$via getBottomLayer] getName] eq "M8" && [$sbox getDX] >= $strap && [$sbox getDY] >= $strap} {
                    box $out v8 $net_name $sbox
                }
            } elseif {[[$sbox getTechLayer] getName] in {M8 M9} && [$sbox getDX] >= $strap && [$sbox getDY] >= $strap} {
                box $out [string tolower [[$sbox getTechLayer] getName]] $net_name $sbox
            }
        }
    }
}
close $out
