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

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TARLAND_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
