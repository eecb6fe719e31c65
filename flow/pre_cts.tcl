# SRAM CLOCK GATES
# The tree is built without the SRAM clock gates, which the hook after the tree hangs on branches
# of their own. A gate left on the tree shares a leaf with registers, and once it moves away
# those registers come early: on the placement of release 1.5 the move took the register skew at
# SS from 11.5 to 24.7 ps. The gates are found as the hook after the tree finds them, back from
# each SRAM's clock pin through buffers, and only their clock input is taken off its net. The
# tree builder no longer drives the wire from a gate to its SRAM, so each gate gets the buffer
# that the builder gave it, a BUFx16f beside the gate.
source [file join [file dirname [info script]] clock_common.tcl]
set ::sram_gate_feeds {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"]
    set net [[$inst findITerm [get_property $clock_pin lib_pin_name]] getNet]
    set gate NULL
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {![is_buffer $driver]} {
            set gate $driver
            break
        }
        set net [[single_input $driver] getNet]
    }
    if {$gate eq "NULL" || [llength [clock_input $gate]] != 1} {
        error "[$inst getName]: no clock gate found in front of the clock pin"
    }
    set gate_clock [lindex [clock_input $gate] 0]
    dict set ::sram_gate_feeds [$gate getName] [[$gate_clock getNet] getName]
    $gate_clock disconnect

    set gated [[$gate getFirstOutput] getNet]
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] \
        clkbuf_sram_gate_[dict size $::sram_gate_feeds]_core_clk]
    set output [odb::dbNet_create [ord::get_db_block] clknet_sram_gate_[dict size $::sram_gate_feeds]_core_clk]
    $output setSigType CLOCK
    $gated setSigType CLOCK
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
}
puts "SRAM clock gates left out of the tree: [dict size $::sram_gate_feeds]"
