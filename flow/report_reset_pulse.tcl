# ==============================================================================
#  report_reset_pulse.tcl    minimum reset pulse from the routed layout
# ==============================================================================

source flow/corners.tcl
set_thread_count 4
read_stage

read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimated wires would give figures that no layout has.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "report_reset_pulse: $::env(FLOW_INPUT) is not routed"
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set reports $::env(FLOW_REPORTS)
file mkdir $reports

# Reset pins and their clocks, base and ECO periods
set resets  {rst_n clk presetn pclk}
set periods {clk {1219.5 1176.5} pclk {10000.0}}
set corners {slow SS fast FF}

# The constraints keep no hold check from the reset pins, so their early
# arrivals at the ports are reported only with that exception taken off.
foreach {pin clock} $resets {
    unset_path_exceptions -hold -from [get_ports $pin]
}

proc worst_path {what args} {
    set ends [find_timing_paths {*}$args]
    if {![llength $ends]} {
        error "report_reset_pulse: no path $what"
    }
    lindex $ends 0
}

# A time from a path, in ps
proc figure {what time} {
    set value [sta::time_sta_ui $time]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "report_reset_pulse: no figure for $what ($value)"
    }
    return $value
}

proc early_clock_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):" [string trim $line] -> early]} {
            return $early
        }
    }
    error "report_reset_pulse: no $clock arrival at [get_full_name $pin] at the $corner corner"
}

set data_pins {}
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}

# ------------------------------------------------------------------------------
#  Synchronizer first stages and gated ports
# ------------------------------------------------------------------------------
# The first stage is the register of the reset_sync chain (stages[0]) whose
# data pin the reset pin reaches. The gated ports are the outputs that the pin
# reaches, and their registers are the clocked startpoints behind them.
set figures {}
foreach {pin clock} $resets {
    set stages {}
    set ports  {}
    foreach endpoint [get_fanout -from [get_ports $pin] -flat -endpoints_only] {
        set name [get_full_name $endpoint]
        if {[get_property $endpoint is_port]} {
            lappend ports $name
        } elseif {[dict exists $data_pins $name] && [string match {*.stages\[0\]*} $name]} {
            lappend stages $endpoint
        }
    }
    if {[llength $stages] != 1} {
        error "report_reset_pulse: $pin reaches [llength $stages] reset_sync first stages, not one"
    }
    if {![llength $ports]} {
        error "report_reset_pulse: $pin gates no output port"
    }
    set data  [lindex $stages 0]
    set stage [get_cells -of_objects $data]
    set clock_pin {}
    foreach stage_pin [get_pins -of_objects $stage] {
        if {[get_property $stage_pin is_register_clock]} {
            lappend clock_pin $stage_pin
        }
    }
    if {[llength $clock_pin] != 1} {
        error "report_reset_pulse: [get_full_name $stage] has no single clock pin"
    }

    set registers {}
    foreach port [lsort $ports] {
        set starts {}
        foreach start [get_fanin -to [get_ports $port] -flat -startpoints_only] {
            if {[get_property $start is_register_clock]} {
                lappend starts $start
            }
        }
        if {![llength $starts]} {
            error "report_reset_pulse: no register drives $port"
        }
        dict set registers $port $starts
    }
    dict set figures $pin stage [get_full_name $stage]

    # --------------------------------------------------------------------------
    #  Figures at each corner
    # --------------------------------------------------------------------------
    # The pin falls to start the pulse and rises to end it. The late side is
    # taken where a figure delays the port's close, and the early side where
    # it brings the sample or the reopening forward.
    foreach {corner label} $corners {
        set sample [worst_path "from $pin to [get_full_name $data]" \
            -fall_from [get_ports $pin] -to $data -path_delay max -scene $corner]
        set pin_delay [figure "$pin to its first stage" [$sample data_arrival_time]]
        set setup     [figure "the setup of the first stage" [$sample margin]]
        set arrival   [early_clock_arrival $clock_pin $corner $clock]
        set instant   [expr {$arrival - $setup - $pin_delay}]

        set worst {}
        foreach port [dict keys $registers] {
            set close [worst_path "from the registers of $port" \
                -from [dict get $registers $port] -fall_to [get_ports $port] -path_delay max -scene $corner]
            set open [worst_path "from $pin to $port" \
                -rise_from [get_ports $pin] -to [get_ports $port] -path_delay min -scene $corner]
            set register_delay [figure "the register of $port" [$close data_arrival_time]]
            set raw_delay      [figure "$pin to $port" [$open data_arrival_time]]

            # The port gate is the first pin that both paths pass.
            set register_pins {}
            foreach point [$close points] {
                dict set register_pins [get_full_name [$point pin]] 1
            }
            set gate ""
            foreach point [$open points] {
                if {[dict exists $register_pins [get_full_name [$point pin]]]} {
                    set gate [get_full_name [$point pin]]
                    break
                }
            }
            if {$gate eq "" || $gate eq $port} {
                error "report_reset_pulse: $pin and the register of $port meet at no gate"
            }

            set gap [expr {$register_delay - $raw_delay}]
            dict set figures $pin $label port $port [list \
                [get_full_name [get_cells -of_objects [$close startpoint]]] $gate $register_delay $raw_delay]
            if {$worst eq "" || $gap > [lindex $worst 1]} {
                set worst [list $port $gap $register_delay $raw_delay]
            }
        }
        lassign $worst port gap register_delay raw_delay
        dict set figures $pin $label [dict merge [dict get $figures $pin $label] [dict create \
            pin_delay $pin_delay setup $setup arrival $arrival instant $instant \
            worst $port register $register_delay raw $raw_delay added [expr {$gap - $instant}]]]
    }
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
set out [open $reports/reset_pulse.rpt w]
proc emit {line} {
    puts $::out $line
}

set columns {}
foreach {pin clock} $resets {
    foreach {corner label} $corners {
        lappend columns [list $pin $label "$label, $clock"]
    }
}
proc row {title key {format %14.1f}} {
    set line [format %-40s $title]
    foreach column $::columns {
        lassign $column pin label
        append line [format $format [dict get $::figures $pin $label $key]]
    }
    emit $line
}

emit "Minimum reset pulse of $::env(FLOW_INPUT), times in ps"
emit ""
set line [format %-40s Figure]
foreach column $columns {
    append line [format %14s [lindex $column 2]]
}
emit $line
row "pin to first stage (falling, late)"   pin_delay
row "first stage's setup"                  setup
row "first stage's clock arrival (early)"  arrival
row "port register to pin, from the edge"  register
row "raw pin to port (rising, early)"      raw
row "sampling instant after the edge"      instant
row "port that sets the pulse"            worst %14s
emit ""
foreach {pin clock} $resets {
    emit "First stage of $pin: [dict get $figures $pin stage]"
}
emit ""

emit "Gated ports: register to pin (falling, late) and raw pin to pin (rising, early)"
emit [format "%-14s %-44s %-12s %8s %8s %8s %8s" port register "port gate" \
    "SS reg" "SS raw" "FF reg" "FF raw"]
foreach {pin clock} $resets {
    foreach port [dict keys [dict get $figures $pin SS port]] {
        lassign [dict get $figures $pin SS port $port] register gate slow_register slow_raw
        lassign [dict get $figures $pin FF port $port] register gate fast_register fast_raw
        emit [format "%-14s %-44s %-12s %8.1f %8.1f %8.1f %8.1f" $port $register $gate \
            $slow_register $slow_raw $fast_register $fast_raw]
    }
}
emit ""

# A pin that falls just after a sampling instant is sampled one edge later,
# and the logic takes its reset two edges after that. The raw pin must hold
# the port shut until the port register has fallen.
emit "Minimum pulse: three periods + port register to pin - raw pin to port - sampling instant"
emit [format "%-8s %-6s %10s %10s %10s" reset corner period added minimum]
set summary {}
foreach {pin clock} $resets {
    set parts {}
    foreach {corner label} $corners {
        set added [dict get $figures $pin $label added]
        foreach period [dict get $periods $clock] {
            emit [format "%-8s %-6s %10.1f %10.1f %10.1f" $pin $label $period $added [expr {3 * $period + $added}]]
        }
        lappend parts [format "%.1f ps at %s" $added $label]
    }
    lappend summary "$pin 3 $clock periods + [join $parts {, }]"
}
emit ""

# A pulse over four rising edges falls just ahead of the first of them and
# rises just after the last.
set period  [lindex [dict get $periods clk] end]
set instant [dict get $figures rst_n SS instant]
set first   [expr {int(ceil(-$instant / $period))}]
set slack   [expr {3 * $period + [dict get $figures rst_n SS raw] - ($first + 2) * $period \
                   - [dict get $figures rst_n SS register]}]
emit [format "Four rising clk edges of %.1f ps at SS leave %.1f ps (%s)" $period $slack \
    [dict get $figures rst_n SS worst]]
close $out

puts [format "report_reset_pulse: %s; four clk edges at SS and %.1f ps leave %.1f ps" \
    [join $summary "; "] $period $slack]
