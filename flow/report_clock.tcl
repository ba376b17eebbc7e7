# ==============================================================================
#  report_clock.tcl    insertion delay, skew and macro clock lead
# ==============================================================================

source flow/corners.tcl
read_stage

read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# A routed design is timed on its extracted wires, a placed one on estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

set reports $::env(FLOW_REPORTS)
set stage   [file rootname [file tail $::env(FLOW_INPUT)]]
file mkdir $reports

# The macro clocks must lead their feeding registers by this much at the fast
# corner, so that the macros' hold is met without buffers.
set lead_required 45.0

# Early and late arrival of the rising edge of a clock at a pin in one corner.
proc clock_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" [string trim $line] -> early late]} {
            return [list $early $late]
        }
    }
    return {}
}

proc spread {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# ------------------------------------------------------------------------------
#  Register clock pins
# ------------------------------------------------------------------------------
# Macros and clock gates are no sinks of the register tree.
set macro_masters [list $data_master $tag_master]
set sinks {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_masters || [string match ICG* [get_property $cell ref_name]]} continue
    lappend sinks $pin
}

set port_cells {}
foreach pin [get_fanout -from [all_inputs] -endpoints_only] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}

set out [open $reports/$stage.clock.txt w]
proc emit {line} {
    puts $::out $line
    puts $line
}

# ------------------------------------------------------------------------------
#  Insertion delay and skew
# ------------------------------------------------------------------------------
# Each sink counts at the middle of its early and late arrival, as the port
# budgets do.
emit [format "%-6s %-6s %-6s %9s %9s %9s %9s %9s" clock corner sinks least mean most skew ports]
set arrivals {}
foreach clock {clk pclk} {
    foreach corner {slow fast} {
        set all  {}
        set port {}
        foreach pin $sinks {
            set times [clock_arrival $pin $corner $clock]
            if {![llength $times]} continue
            set middle [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
            lappend all $middle
            dict set arrivals $corner [get_full_name $pin] $times
            if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
                lappend port $middle
            }
        }
        if {![llength $all]} {
            error "report_clock: no sinks of $clock at the $corner corner"
        }
        lassign [spread $all] least mean most
        set port_gap 0.0
        foreach value $port {
            set port_gap [expr {max($port_gap, abs($value - $mean))}]
        }
        emit [format "%-6s %-6s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $all] \
            $least $mean $most [expr {$most - $least}] $port_gap]
    }
}
emit "(times in ps; ports: largest gap of a port register from the mean)"
emit ""

# ------------------------------------------------------------------------------
#  Macro clock lead
# ------------------------------------------------------------------------------
# Lead is the earliest arrival of a feeding register less the macro's arrival,
# both early in one corner; the derate and the common path of the two are left
# to the hold slack, which is the worst at the macro's inputs.
emit [format "%-58s %8s %8s %8s %8s" macro lead_fast lead_slow register macro_hold]
set worst_lead {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] ni $macro_masters} continue
    set name   [get_full_name $cell]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set data   {}
    foreach pin $inputs {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend data $pin
        }
    }
    set leads {}
    set count 0
    foreach corner {fast slow} {
        set macro_early [lindex [clock_arrival [get_pins $name/clk] $corner clk] 0]
        if {$macro_early eq ""} {
            error "report_clock: $name has no clock arrival"
        }
        set least {}
        foreach start [get_fanin -to $data -flat -startpoints_only] {
            if {![get_property $start is_register_clock] || [get_property [get_cells -of_objects $start] ref_name] in $::macro_masters} continue
            set times [clock_arrival $start $corner clk]
            if {[llength $times]} {
                lappend least [lindex $times 0]
            }
        }
        set count [llength $least]
        lappend leads [expr {[tcl::mathfunc::min {*}$least] - $macro_early}]
    }
    set hold {}
    foreach pin $data {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < 1e20} {
            lappend hold $slack
        }
    }
    set hold [expr {[llength $hold] ? [format %.1f [tcl::mathfunc::min {*}$hold]] : "n/a"}]
    emit [format "%-58s %8.1f %8.1f %8d %8s" $name {*}$leads $count $hold]
    lappend worst_lead [lindex $leads 0]
}
emit "(times in ps; register: feeding registers counted)"
emit ""

# ------------------------------------------------------------------------------
#  Hold buffers by path
# ------------------------------------------------------------------------------
# A hold buffer counts for the pin at the end of its string of hold buffers: a
# scan input is a shift path, a macro pin a macro input, the rest functional.
proc hold_buffer {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

set hold_kinds [dict create shift 0 macro 0 functional 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {![hold_buffer $inst]} continue
    set kind functional
    set front [list $inst]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach buffer $front {
            set net [[$buffer getFirstOutput] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[hold_buffer $load]} {
                    if {![dict exists $seen [$load getName]]} {
                        dict set seen [$load getName] 1
                        lappend next $load
                    }
                } elseif {[[$load getMaster] isBlock]} {
                    set kind macro
                } elseif {[[$iterm getMTerm] getName] eq "SI" && $kind ne "macro"} {
                    set kind shift
                }
            }
        }
        set front $next
    }
    dict incr hold_kinds $kind
}
emit [format "hold buffers: shift %d, macro input %d, functional %d, total %d" \
    [dict get $hold_kinds shift] [dict get $hold_kinds macro] [dict get $hold_kinds functional] \
    [expr {[dict get $hold_kinds shift] + [dict get $hold_kinds macro] + [dict get $hold_kinds functional]}]]
close $out

set least_lead [tcl::mathfunc::min {*}$worst_lead]
puts [format "report_clock: least macro lead at the fast corner %.1f ps, required %.1f" $least_lead $lead_required]
if {$least_lead < $lead_required} {
    error "report_clock: a macro clock leads its registers by less than $lead_required ps"
}
