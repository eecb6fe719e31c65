# The specification allows 35%. A release may hold itself to less, as release 1.3 holds the
# routed layout to release 1.2's 15.03%.
set limit 35.0
if {[info exists ::env(SLVT_LIMIT)]} {
    set limit $::env(SLVT_LIMIT)
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Taps, fill and decaps are left out: they carry no logic and come in the first threshold.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "FAIL: no cells in $::env(DEF)"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT %d of %d cells, %.2f%% (limit %.2f%%)" $slvt $cells $share $limit]
if {$share > $limit} {
    puts "FAIL: too many SLVT cells"
    exit 1
}
puts "PASS"
