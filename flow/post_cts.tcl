# SRAM CLOCK PINS
# The tree builder gives each SRAM a leaf buffer of its own, at the level of the register leaves,
# and the long wire to the SRAM pin clocks it 15 to 35 ps after the registers that feed it. Every
# SRAM input then needs hold buffers. The SRAM keeps its buffer, but the buffer is fed one level
# further up the register tree. The SRAM pin stays off the shared nets, whose sinks it would slow.
proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            return $iterm
        }
    }
}

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
foreach inst $srams {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"] {
        set leaf [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        set buffer [[$leaf getFirstOutput] getInst]
        if {[llength [$leaf getITerms]] != 2} {
            puts "[$inst getName]: [$leaf getName] drives other sinks too, left as it is"
            continue
        }
        set feed [[input_of $buffer] getNet]
        set upper [[input_of [[$feed getFirstOutput] getInst]] getNet]
        [input_of $buffer] disconnect
        [input_of $buffer] connect $upper
        puts "[$inst getName]: [$buffer getName] moved from [$feed getName] to [$upper getName]"
    }
}

# PORT BUFFERS
# Repair at placement hangs logic straight on some input ports beside their buffer (sync_ready on
# an OR2 of the load enables), while sign-off wants a buffer at every port that switches. Such
# loads move behind the port's buffer, and the port nets are kept from later repair.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    set buffers {}
    set others {}
    foreach iterm [$net getITerms] {
        set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
        if {[get_property $cell is_buffer]} {
            lappend buffers $iterm
        } else {
            lappend others $iterm
        }
    }
    if {[llength $buffers] != 1} continue
    set buffered [[[[lindex $buffers 0] getInst] getFirstOutput] getNet]
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $buffered
        puts "[$bterm getName]: [[$iterm getInst] getName] moved behind [[[lindex $buffers 0] getInst] getName]"
    }
    $net setDoNotTouch 1
}

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TARLAND_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
