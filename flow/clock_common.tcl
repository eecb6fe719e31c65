# CELL QUERIES
# Shared by the clock hooks before and after the tree.
proc lib_cell_of {inst} {
    lindex [get_lib_cells */[[$inst getMaster] getName]] 0
}

proc clock_input {inst} {
    set names {}
    foreach lib_pin [get_lib_pins -of_objects [lib_cell_of $inst]] {
        if {[get_property $lib_pin is_clock]} {
            lappend names [get_property $lib_pin name]
        }
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $names} {
            lappend found $iterm
        }
    }
    return $found
}

proc is_buffer {inst} {
    expr {![[$inst getMaster] isBlock] && [get_property [lib_cell_of $inst] is_buffer]}
}

proc single_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}
