# ==============================================================================
#  macro_clock.tcl    early clocks of the SRAM macros
# ==============================================================================
# Sourced by the clock tree and global route stages with macro_clock_estimate
# set to placement or global_routing. Any delay lines and branches of an
# earlier run are taken out first, so the lead is set on the wires at hand.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Estimates
# ------------------------------------------------------------------------------
# On global routes, each round's edits are routed before they are timed.
proc begin_edits {} {
    if {$::macro_clock_estimate eq "global_routing"} {
        global_route -start_incremental
    }
}

proc update_estimate {} {
    if {$::macro_clock_estimate eq "global_routing"} {
        global_route -end_incremental
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# ------------------------------------------------------------------------------
#  Earlier branches and delay lines
# ------------------------------------------------------------------------------
begin_edits
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        [$inst findITerm clk] disconnect
    }
}
foreach inst [$block getInsts] {
    if {[string match macro_clkbuf_* [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
set lines {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_delay_(.+)_([0-9]+)$} [$inst getName] -> target position]} {
        dict lappend lines $target [list $position $inst]
    }
}
dict for {target cells} $lines {
    set cells  [lmap entry [lsort -integer -index 0 $cells] {lindex $entry 1}]
    set parent [[[lindex $cells 0] findITerm A] getNet]
    set input  [[$block findInst $target] findITerm A]
    $input disconnect
    foreach cell $cells {
        set net [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
    $input connect $parent
}
update_estimate

# A balanced tree reaches the far macros no earlier than the registers beside
# them, so the lead cannot be tapped off the tree alone. A delay line is put
# ahead of each tree buffer at split_depth (the root, so that the line is
# common to every register pair and costs no skew), and every macro gets a
# branch of its own from a net above or within the delay lines, or from the
# tree where its registers come late: a repeater at least every
# repeater_step microns, since the delay of a bare wire grows with the square
# of its length, and a foot buffer at the clock pin. The branch delay is fitted
# to the timed result and the taps chosen again until every lead at the fast
# corner lies within the window. The window sits 11 ps above the 45 ps that the
# macros need, since extraction after detailed routing took up to 10 ps off
# the lead set on global routes.
set split_depth   1
set delay_cell    BUFx4f_ASAP7_75t_L
set branch_buffer BUFx12_ASAP7_75t_L
set foot_buffer   BUFx6f_ASAP7_75t_L
set repeater_step 60.0
set lead_required 45.0
set lead_least    56.0
set lead_aim      66.0
set lead_most     90.0
set lead_rounds   10

# Early and late arrival of the rising clock edge at a pin in one corner.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} [string trim $line] -> early late]} {
            return [list $early $late]
        }
    }
    return {}
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_cell {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Earliest feeding register of each macro at the fast corner. Paths from the
# other macros' outputs share their clock and do not count.
set macro_masters [list $data_master $tag_master]
set register_arrival {}
foreach macro $macros {
    set name   [$macro getName]
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        }
    }
    set least {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
        if {[get_property $start is_register_clock] && [get_property [get_cells -of_objects $start] ref_name] ni $macro_masters} {
            set times [clock_arrival $start fast]
            if {[llength $times]} {
                lappend least [lindex $times 0]
            }
        }
    }
    if {![llength $least]} {
        error "macro_clock: no register feeds $name"
    }
    dict set register_arrival $name [tcl::mathfunc::min {*}$least]
}

# Top of the tree: nets from the clock port down to split_depth. Each must
# drive tree buffers alone, so that every register lies behind a delay line.
set upper_nets [list [$block findNet clk]]
set level      [list [$block findNet clk]]
for {set depth 0} {$depth < $split_depth} {incr depth} {
    set below {}
    foreach net $level {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                error "macro_clock: [$inst getName] hangs on the top of the tree"
            }
            lappend below $inst
        }
    }
    if {$depth == $split_depth - 1} {
        set split_buffers $below
    } else {
        set level [lmap inst $below {[$inst findITerm Y] getNet}]
        lappend upper_nets {*}$level
    }
}

set delay_master  [[ord::get_db] findMaster $delay_cell]
set branch_master [[ord::get_db] findMaster $branch_buffer]
set foot_master   [[ord::get_db] findMaster $foot_buffer]

# Delay lines of a given length ahead of each split buffer.
set delay_lines {}
proc set_delay_lines {stages} {
    global block delay_lines split_buffers delay_master
    foreach inst $split_buffers {
        set input [$inst findITerm A]
        if {[dict exists $delay_lines [$inst getName]]} {
            set cells  [dict get $delay_lines [$inst getName]]
            set parent [[[lindex $cells 0] findITerm A] getNet]
            $input disconnect
            foreach cell $cells {
                set net [[$cell findITerm Y] getNet]
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $net
            }
        } else {
            set parent [$input getNet]
            $input disconnect
        }
        lassign [$inst getLocation] x y
        set cells {}
        set net   $parent
        for {set stage 0} {$stage < $stages} {incr stage} {
            set cell [odb::dbInst_create $block $delay_master "clock_delay_[$inst getName]_$stage"]
            set out  [odb::dbNet_create $block "clock_delay_[$inst getName]_${stage}_net"]
            $out setSigType CLOCK
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $out
            place_cell $cell $x $y
            lappend cells $cell
            set net $out
        }
        $input connect $net
        dict set delay_lines [$inst getName] $cells
    }
}

# Taps: every net above and within the delay lines, placed at its driver's
# output, and the tree's nets below them for the macros whose registers come
# late.
proc tap_points {} {
    global upper_nets delay_lines block
    set nets $upper_nets
    dict for {name cells} $delay_lines {
        foreach cell [lrange $cells 0 end-1] {
            lappend nets [[$cell findITerm Y] getNet]
        }
    }
    foreach inst [$block getInsts] {
        if {[string match clkbuf_* [$inst getName]] && ![string match *_pclk [$inst getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    set taps {}
    foreach net $nets {
        if {[$net getName] eq "clk"} {
            set bterm [$net get1stBTerm]
            set box   [$bterm getBBox]
            set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            set pin   [get_ports clk]
        } else {
            set driver [$net getFirstOutput]
            set place  [pin_center $driver]
            set pin    [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        }
        set times [clock_arrival $pin fast]
        if {[llength $times]} {
            lappend taps [list $net [lindex $times 0] {*}$place]
        }
    }
    return $taps
}

proc build_branch {index macro net x0 y0 extra} {
    global block dbu repeater_step branch_master foot_master
    lassign [pin_center [$macro findITerm clk]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count  [expr {max(1, int(ceil($length / ($repeater_step * $dbu)))) + $extra}]
    set cells  {}
    set driver_net $net
    for {set step 0} {$step <= $count} {incr step} {
        set master [expr {$step == $count ? $foot_master : $branch_master}]
        set inst   [odb::dbInst_create $block $master macro_clkbuf_${index}_$step]
        set output [odb::dbNet_create $block macro_clk_${index}_$step]
        $output setSigType CLOCK
        [$inst findITerm A] connect $driver_net
        [$inst findITerm Y] connect $output
        set along [expr {$length * $step / double($count)}]
        set dx    [expr {abs($x1 - $x0)}]
        if {$along <= $dx} {
            place_cell $inst [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}] $y0
        } else {
            place_cell $inst $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx)}]
        }
        lappend cells $inst
        set driver_net $output
    }
    [$macro findITerm clk] connect $driver_net
    return $cells
}

proc remove_branch {cells macro} {
    [$macro findITerm clk] disconnect
    foreach inst $cells {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Tap and count of extra repeaters that come nearest the aim. Extra
# repeaters fill the gaps between the arrivals of the taps.
proc best_tap {taps pin_x pin_y aim own} {
    global dbu branch_fixed branch_per_um branch_stage
    set best {}
    foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        for {set extra 0} {$extra < 4} {incr extra} {
            set foretold [expr {$arrival + $branch_fixed + $branch_per_um * $distance \
                                + $branch_stage * $extra + $own}]
            # Nearer taps and fewer cells win a tie, as they are foretold better.
            set cost [expr {abs($foretold - $aim) + 0.02 * $distance + 0.5 * $extra}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net $x $y $distance $arrival $extra]
            }
        }
    }
    return $best
}

# Branch delay at the fast corner: fixed part, part per micron of distance
# from the tap to the pin, and each macro's own remainder.
set branch_fixed  50.0
set branch_per_um 0.33
set branch_stage  9.0
set delay_stage   9.0
set remainder     {}
set branches      {}
set chosen        {}
set settled       {}
set stages        0
set split_pin     [get_pins [[lindex $split_buffers 0] getName]/A]
set split_base    [lindex [clock_arrival $split_pin fast] 0]
for {set round 0} {$round < $lead_rounds} {incr round} {
    # Delay lines long enough for the macro that lies farthest from a tap.
    set taps [tap_points]
    set need 0.0
    foreach macro $macros {
        set name [$macro getName]
        lassign [pin_center [$macro findITerm clk]] pin_x pin_y
        set own  [expr {[dict exists $remainder $name] ? [dict get $remainder $name] : 0.0}]
        set earliest {}
        foreach tap $taps {
            lassign $tap net arrival x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set foretold [expr {$arrival + $branch_fixed + $branch_per_um * $distance + $own}]
            if {$earliest eq "" || $foretold < $earliest} {
                set earliest $foretold
            }
        }
        set shift [expr {[lindex [clock_arrival $split_pin fast] 0] - $split_base}]
        set need  [expr {max($need, $earliest - ([dict get $register_arrival $name] + $shift - $lead_aim))}]
    }
    if {$need > 0 || $round == 0} {
        set stages [expr {$stages + max(0, int(ceil($need / $delay_stage)))}]
        begin_edits
        set_delay_lines $stages
        detailed_placement
        update_estimate
        set taps [tap_points]
        set shift [expr {[lindex [clock_arrival $split_pin fast] 0] - $split_base}]
        if {$stages} {
            set delay_stage [expr {max(2.0, $shift / $stages)}]
        }
    }

    # Branches within the window stay as they are.
    begin_edits
    set index 0
    foreach macro $macros {
        set name [$macro getName]
        incr index
        if {[dict exists $settled $name]} continue
        lassign [pin_center [$macro findITerm clk]] pin_x pin_y
        set aim  [expr {[dict get $register_arrival $name] + $shift - $lead_aim}]
        set own  [expr {[dict exists $remainder $name] ? [dict get $remainder $name] : 0.0}]
        lassign [best_tap $taps $pin_x $pin_y $aim $own] cost net x y distance arrival extra
        if {[dict exists $branches $name]} {
            remove_branch [dict get $branches $name] $macro
        }
        dict set branches $name [build_branch $index $macro $net $x $y $extra]
        dict set chosen $name [list $distance $arrival $extra]
    }

    detailed_placement
    update_estimate

    # The registers moved with the delay lines: their shift is measured on a
    # split buffer.
    set points  {}
    set leads   {}
    set outside 0
    foreach macro $macros {
        set name [$macro getName]
        set macro_arrival [lindex [clock_arrival [get_pins $name/clk] fast] 0]
        if {$macro_arrival eq ""} {
            error "macro_clock: no clk arrival at $name"
        }
        lassign [dict get $chosen $name] distance arrival extra
        lappend points [list $distance [expr {$macro_arrival - $arrival - $branch_stage * $extra}]]
        set register [expr {[dict get $register_arrival $name] + [lindex [clock_arrival $split_pin fast] 0] - $split_base}]
        set lead [expr {$register - $macro_arrival}]
        if {$lead < $lead_least || $lead > $lead_most} {
            incr outside
            dict unset settled $name
        } else {
            dict set settled $name 1
        }
        lappend leads [format %.0f $lead]
    }
    puts "macro_clock: round $round, delay lines of $stages cells, $outside macros outside a lead of $lead_least to $lead_most ps: $leads"
    if {!$outside} break

    if {$round == 0} {
        set n [llength $points]
        set sum_x 0.0; set sum_y 0.0; set sum_xx 0.0; set sum_xy 0.0
        foreach point $points {
            lassign $point x y
            set sum_x  [expr {$sum_x + $x}]
            set sum_y  [expr {$sum_y + $y}]
            set sum_xx [expr {$sum_xx + $x * $x}]
            set sum_xy [expr {$sum_xy + $x * $y}]
        }
        set spread [expr {$n * $sum_xx - $sum_x * $sum_x}]
        if {$spread > 0} {
            set branch_per_um [expr {min(0.6, max(0.1, ($n * $sum_xy - $sum_x * $sum_y) / $spread))}]
        }
        set branch_fixed [expr {($sum_y - $branch_per_um * $sum_x) / $n}]
        puts [format "macro_clock: branch delay %.1f ps + %.3f ps/um" $branch_fixed $branch_per_um]
    }
    foreach macro $macros point $points {
        lassign $point distance delay
        dict set remainder [$macro getName] [expr {$delay - $branch_fixed - $branch_per_um * $distance}]
    }
}
# Outside the window is a warning; under the lead that the macros need, a
# fault.
set least_lead [tcl::mathfunc::min {*}$leads]
if {$least_lead < $lead_required} {
    error "macro_clock: a macro clock leads its registers by $least_lead ps, under $lead_required"
}
if {$outside} {
    puts "macro_clock: $outside macro clocks outside the lead window, least lead $least_lead ps"
}

