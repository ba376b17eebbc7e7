# ==============================================================================
#  macro_lead.tcl    macro clock lead mended on the routed design
# ==============================================================================
# Sourced by hold_fast.tcl with the fast corner loaded and the routed wires
# extracted, ahead of its hold repair. The leads that macro_clock.tcl sets on
# global routes lose 0 to 28 ps in detailed routing, by an amount that differs
# from one netlist to the next. Each macro under lead_mend_below has its
# branch moved up its tap's chain, one driver at a time, until the timed gain
# covers lead_mend_aim. Only the tap nets are routed again.

set lead_required   45.0
set lead_mend_below 52.0
set lead_mend_aim   60.0

proc early_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} [string trim $line] -> early late]} {
            return $early
        }
    }
    return {}
}

# ------------------------------------------------------------------------------
#  Feeding registers
# ------------------------------------------------------------------------------
# Paths from the other macros' outputs share their clock and do not count.
set lead_masters [list $data_master $tag_master]
set lead_macros  {}
set lead_starts  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set data {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend data $pin
        }
    }
    set starts {}
    foreach start [get_fanin -to $data -flat -startpoints_only] {
        if {[get_property $start is_register_clock] &&
            [get_property [get_cells -of_objects $start] ref_name] ni $lead_masters} {
            lappend starts $start
        }
    }
    if {![llength $starts]} {
        error "macro_lead: no register feeds $name"
    }
    lappend lead_macros $inst
    dict set lead_starts $name $starts
}

proc macro_leads {} {
    global lead_macros lead_starts
    set leads {}
    foreach inst $lead_macros {
        set name  [$inst getName]
        set macro [early_arrival [get_pins $name/clk]]
        if {$macro eq ""} {
            error "macro_lead: no clk arrival at $name"
        }
        set least {}
        foreach start [dict get $lead_starts $name] {
            set time [early_arrival $start]
            if {$time ne ""} {
                lappend least $time
            }
        }
        dict set leads $name [expr {[tcl::mathfunc::min {*}$least] - $macro}]
    }
    return $leads
}

# ------------------------------------------------------------------------------
#  Taps moved up
# ------------------------------------------------------------------------------
# The branch head is the first macro_clkbuf_ cell behind the macro's pin. The
# tap moves to the input net of the cell that drives it, until the arrival at
# the new tap is earlier by the lead still missing. A tap driven by the clock
# port cannot move.
proc branch_head {inst} {
    set net  [[$inst findITerm clk] getNet]
    set head {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match macro_clkbuf_* [[$driver getInst] getName]]} break
        set head [$driver getInst]
        set net  [[$head findITerm A] getNet]
    }
    return $head
}

proc net_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [early_arrival [get_ports clk]]
    }
    early_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

set leads_before [macro_leads]
set lead_moves   {}
set touched      {}
global_route -start_incremental
foreach inst $lead_macros {
    set name [$inst getName]
    set lead [dict get $leads_before $name]
    if {$lead >= $lead_mend_below} continue
    set head [branch_head $inst]
    if {$head eq ""} {
        error "macro_lead: $name has no branch of its own"
    }
    set tap    [[$head findITerm A] getNet]
    set start  [net_arrival $tap]
    set target $tap
    while {[net_arrival $target] > $start - ($lead_mend_aim - $lead)} {
        set driver [$target getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set target [$input getNet]
    }
    if {$target eq $tap} {
        puts [format "macro_lead: %s leads by %.1f ps and its tap %s cannot move" $name $lead [$tap getName]]
        continue
    }
    [$head findITerm A] disconnect
    [$head findITerm A] connect $target
    dict set touched [$tap getName] $tap
    dict set touched [$target getName] $target
    lappend lead_moves [format "%s %.1f ps, tap %s to %s (%.1f ps earlier)" $name $lead \
        [$tap getName] [$target getName] [expr {$start - [net_arrival $target]}]]
}

# ------------------------------------------------------------------------------
#  Routing of the tap nets
# ------------------------------------------------------------------------------
dict for {net_name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
if {[dict size $touched]} {
    detailed_route -output_drc $reports/$stage.drc_lead.rpt {*}$route_args
    extract_parasitics -ext_model_file $rc_rules -for_timing
}

set leads_after [macro_leads]
foreach move $lead_moves {
    puts "macro_lead: moved $move"
}
set least_before [tcl::mathfunc::min {*}[dict values $leads_before]]
set least_after  [tcl::mathfunc::min {*}[dict values $leads_after]]
puts [format "macro_lead: %d taps moved, least lead at the fast corner %.1f ps before, %.1f ps after" \
    [llength $lead_moves] $least_before $least_after]
if {$least_after < $lead_required} {
    error [format "macro_lead: a macro clock leads its registers by %.1f ps, under %.1f" $least_after $lead_required]
}
