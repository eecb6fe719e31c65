# LOAD
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# SIGN-OFF CONSTRAINTS
# The flow's own branches test an environment variable, which stays unset here as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc fail {text} {
    puts "ERROR: $text"
    exit 1
}

# RESOLVED WORDS
# Each 'set NAME [at_mean_arrival CLOCK]' of the source becomes its words with the reference pin
# named, and a comment that gives the mean arrival at both corners.
set resolved {}
set notes {}

proc resolve {name clock} {
    if {![info exists ::$name]} {
        fail "the constraints set no $name"
    }
    set words {}
    set reference ""
    foreach {option value} [set ::$name] {
        if {$option eq "-reference_pin"} {
            set reference [string map {[ \\[ ] \\]} [get_full_name $value]]
            set value "\$${name}_reference"
        }
        lappend words $option $value
    }
    dict set ::resolved $name [join $words]
    set slow [mean_clock_arrival $clock slow]
    set fast [mean_clock_arrival $clock fast]
    set lines [list \
        [format "# Delays on %s count from its mean arrival at the registers, %.1f ps at SS and %.1f ps" $clock $slow $fast] \
        "# at FF. The reference pin is the register nearest that mean at both corners."]
    if {$reference eq ""} {
        fail "$name has no reference pin: is the clock tree in the layout?"
    }
    lappend lines "set ${name}_reference \[get_pins {$reference}\]"
    dict set ::notes $name [join $lines "\n"]
}

# TEXT
set file [open $::env(SDC)]
set source [split [read $file] "\n"]
close $file

set out {}
set comments {}

proc flush_comments {} {
    foreach line $::comments {
        lappend ::out $line
    }
    set ::comments {}
}

# Sentences of a comment that name a variable of the layout flow are left out with its branch.
proc drop_sentences {lines names} {
    set text [string trim [join [lmap line $lines {string range $line 2 end}] " "]]
    set kept {}
    foreach sentence [regexp -all -inline {[^.]+\.?} $text] {
        set sentence [string trim $sentence]
        set named 0
        foreach name $names {
            if {[string first $name $sentence] >= 0} {
                set named 1
            }
        }
        if {$sentence ne "" && !$named} {
            lappend kept $sentence
        }
    }
    set lines {}
    set line "#"
    foreach word [split [join $kept " "]] {
        if {[string length "$line $word"] > 100} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    if {$line ne "#"} {
        lappend lines $line
    }
    return $lines
}

proc emit {command} {
    regexp {^\s*(\S+)} $command -> word

    if {$word eq "source"} {
        set ::comments {}
        return
    }

    if {$word eq "set" && [regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $command -> name clock]} {
        resolve $name $clock
        flush_comments
        lappend ::out [dict get $::notes $name]
        return
    }

    if {$word eq "if"} {
        if {[llength $command] != 3} {
            fail "an if with an else is not handled: $command"
        }
        lassign $command - condition body
        set names [regexp -all -inline {::env\(\w+\)} $condition]
        set names [lmap name $names {string range $name 6 end-1}]
        set ::comments [drop_sentences $::comments $names]
        if {[uplevel #0 [list expr $condition]]} {
            flush_comments
            walk [lmap line [split [string trim $body "\n"] "\n"] {regsub {^    } $line ""}]
        } else {
            set ::comments {}
        }
        return
    }

    foreach name [dict keys $::resolved] {
        set command [string map [list "{*}\$$name" [dict get $::resolved $name]] $command]
    }
    foreach unresolved {at_mean_arrival mean_clock_arrival clock_arrival ::env} {
        if {[string first $unresolved $command] >= 0} {
            fail "unresolved $unresolved in: $command"
        }
    }
    if {[string first "{*}" $command] >= 0} {
        fail "unresolved expansion in: $command"
    }
    flush_comments
    lappend ::out $command
    if {$word eq "create_clock"} {
        set ::last_clock [llength $::out]
    }
}

proc walk {lines} {
    set command ""
    foreach line $lines {
        if {$command eq ""} {
            if {[string match "#*" [string trim $line]]} {
                lappend ::comments [string trim $line]
                continue
            }
            if {[string trim $line] eq ""} {
                flush_comments
                lappend ::out ""
                continue
            }
        }
        append command $line "\n"
        if {[info complete $command]} {
            emit [string trimright $command "\n"]
            set command ""
        }
    }
    if {$command ne ""} {
        fail "incomplete command at the end: $command"
    }
}

walk $source
flush_comments

if {![info exists last_clock]} {
    fail "the constraints create no clock"
}
set out [linsert $out $last_clock \
    "# The port delays count from the routed tree, so the clocks are propagated." \
    "set_propagated_clock \[all_clocks\]"]

# WRITE
set name [file tail $::env(SDC)]
set header [list \
    "# Written by scripts/sdc_view.tcl from constraints/$name on the routed layout. Edit the source" \
    "# constraints, not this file." \
    ""]
while {[lindex $out end] eq ""} {
    set out [lrange $out 0 end-1]
}
set file [open $::env(VIEW_SDC) w]
puts $file [join [concat $header $out] "\n"]
close $file
puts "wrote $::env(VIEW_SDC): [llength $out] lines, reference pins:"
dict for {name words} $resolved {
    puts "  $name $words"
}
