# LOAD
foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# The constraints are read from the project root, as sign-off reads them, and the SPEF once more
# after them, because the mean clock arrival that they ask for fixes each net's reduced model.
set here [pwd]
cd $::env(PROJECT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
cd $here
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The timer passes no clock edge through a clock gate whose SE is held at 1, which would leave
# every register behind a gate unclocked in shift mode. The gates' own SE pins are held at 0, so
# the gates pass the clock as they do in shift, and the scan flops keep their SE.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
if {[llength $gate_enables]} {
    set_case_analysis 0 $gate_enables
}
read_spef $::env(SPEF)

set buffers [get_cells -quiet [expr {[info exists ::env(BUFFERS)] ? $::env(BUFFERS) : "hold*"}]]
if {[llength $buffers] == 0} {
    puts "ERROR: no hold buffers in $::env(DEF)"
    exit 1
}
puts "hold buffers: [llength $buffers]"
puts "worst hold slack: [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# The buffer or gate that drives a clock pin.
proc clock_leaf {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 0} {
        return port
    }
    return [get_full_name [get_cells -of_objects $driver]]
}

# The timer gives no arrival at a register's clock pin, so the launch clock, the uncertainty and
# the reconvergence credit are read from the expanded report of the path.
proc report_figures {through instance} {
    sta::redirect_string_begin
    report_checks -path_delay min -through $through -format full_clock_expanded -digits 2
    set text [sta::redirect_string_end]
    set figures [dict create launch ? uncertainty ? credit ?]
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+\s+(\S+)\s+[\^v]\s+(\S+)/(?:CLK|clk)\s} $line -> time pin] && $pin eq $instance} {
            dict set figures launch $time
        } elseif {[regexp {^\s*(\S+)\s+\S+\s+clock uncertainty} $line -> value]} {
            dict set figures uncertainty $value
        } elseif {[regexp {^\s*(\S+)\s+\S+\s+clock reconvergence pessimism} $line -> value]} {
            dict set figures credit [format %.2f [expr {abs($value)}]]
        }
    }
    return $figures
}

# The launching register's clock leaf follows its clock pin in the path's pins, which run from
# the endpoint back to the clock port.
proc launch_leaf {path} {
    set after_clock 0
    foreach pin [[$path path] pins] {
        if {$after_clock} {
            return [get_full_name [get_cells -of_objects $pin]]
        }
        set after_clock [regexp {/(CLK|clk)$} [get_full_name $pin]]
    }
    return ?
}

proc endpoint_kind {endpoint} {
    set name [get_full_name $endpoint]
    if {[string first / $name] < 0} {
        return port
    }
    set pin [lindex [split $name /] end]
    set cell [get_property [get_cells -of_objects $endpoint] ref_name]
    if {[string match fakeram* $cell]} {
        return sram
    }
    if {$pin eq "SI"} {
        return scan
    }
    return register
}

# BUFFERS
# For each buffer, the worst hold path through it, the delay that each hold buffer adds on that
# path, the clock arrivals at both ends and every endpoint in its fan-out.
set out [open $::env(OUT) w]
puts $out [join {buffer cell x_um y_um slack_ps own_delay_ps path_hold_delay_ps path_hold_buffers startpoint endpoint
    launch_clock_ps launch_leaf capture_clock_ps capture_leaf required_ps margin_ps uncertainty_ps credit_ps
    endpoints sram_endpoints scan_endpoints port_endpoints register_endpoints first_endpoint} \t]
set block [ord::get_db_block]
foreach buffer $buffers {
    set name [get_full_name $buffer]
    set output [get_pins $name/Y]
    set location [[$block findInst $name] getLocation]
    set x [expr {[lindex $location 0] / 1000.0}]
    set y [expr {[lindex $location 1] / 1000.0}]

    set kinds [dict create sram 0 scan 0 port 0 register 0]
    set endpoints [get_fanout -from $output -endpoints_only -flat]
    foreach endpoint $endpoints {
        dict incr kinds [endpoint_kind $endpoint]
    }
    set first [expr {[llength $endpoints] ? [get_full_name [lindex $endpoints 0]] : "-"}]

    set path [lindex [find_timing_paths -path_delay min -through $output -group_path_count 1] 0]
    if {$path eq "" || [$path is_unconstrained]} {
        puts $out [join [list $name [get_property $buffer ref_name] $x $y - - - - - - - - - - - - - - \
            [llength $endpoints] {*}[dict values $kinds] $first] \t]
        continue
    }

    set own 0.0
    set chain 0.0
    set chained 0
    set input_arrival ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set pin_name [get_full_name $pin]
        set arrival [get_property $point arrival]
        if {[regexp {^(hold[^/]*)/A$} $pin_name -> instance]} {
            set input_arrival $arrival
        } elseif {$input_arrival ne "" && [regexp {^(hold[^/]*)/Y$} $pin_name -> instance]} {
            set delay [expr {$arrival - $input_arrival}]
            set chain [expr {$chain + $delay}]
            incr chained
            if {$instance eq $name} {
                set own $delay
            }
            set input_arrival ""
        }
    }

    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set capture [list - output]
    set capture_path [$path target_clk_path]
    if {$capture_path ne "NULL"} {
        set capture [list [format %.2f [expr {[$capture_path arrival] * 1e12}]] [clock_leaf [$capture_path pin]]]
    }
    set slack [format %.2f [get_property $path slack]]
    set required [format %.2f [expr {[$path data_required_time] * 1e12}]]
    set margin [format %.2f [expr {[$path margin] * 1e12}]]

    # An input's launch is its own arrival, the mean clock arrival less nothing at -min 0. The
    # report runs a new search, which frees the path found above, so it comes last.
    set launch [list [format %.2f [expr {[[[$path path] start_path] arrival] * 1e12}]] input]
    set register [expr {[string first / $start] >= 0}]
    if {$register} {
        set launch [list ? [launch_leaf $path]]
    }
    set figures [report_figures $output [file dirname $start]]
    if {$register} {
        lset launch 0 [dict get $figures launch]
    }
    puts $out [join [list $name [get_property $buffer ref_name] $x $y \
        $slack [format %.2f $own] [format %.2f $chain] $chained \
        $start $end {*}$launch {*}$capture \
        $required $margin [dict get $figures uncertainty] [dict get $figures credit] \
        [llength $endpoints] {*}[dict values $kinds] $first] \t]
}
close $out
puts "wrote $::env(OUT)"
