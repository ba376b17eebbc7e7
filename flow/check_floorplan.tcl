# ==============================================================================
#  check_floorplan.tcl    floorplan and scan targets of the placed design
# ==============================================================================
# CHECK_STAGE=floorplan holds FLOW_INPUT to the outline rules, and
# CHECK_STAGE=placed to those and the pin, scan and layer rules. A file named
# by CHECK_CASE is sourced after loading, to alter the design. Any failed rule
# ends the run with exit code 1.

source flow/common.tcl

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}
proc pass {text} {
    puts "pass $text"
}
proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} {
    error "check: CHECK_STAGE must be floorplan or placed"
}
read_db $::env(FLOW_INPUT)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left  [um [$core xMin]]
set core_right [um [$core xMax]]
set core_low   [um [$core yMin]]
set core_top   [um [$core yMax]]

# ------------------------------------------------------------------------------
#  Outline and utilization
# ------------------------------------------------------------------------------
if {$stage eq "floorplan"} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]]} continue
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {$used / ($core_right - $core_left) / ($core_top - $core_low)}]
    if {abs($utilization - $core_utilization) > $utilization_margin} {
        fail [format "utilization at the floorplan %.3f, target %.2f +- %.2f" $utilization $core_utilization $utilization_margin]
    } else {
        pass [format "utilization at the floorplan %.3f" $utilization]
    }
}

# Outline
set aspect [expr {($core_right - $core_left) / ($core_top - $core_low)}]
if {abs($aspect - $core_aspect) > 0.02} {
    fail [format "core aspect %.3f, target %.2f with the long side south" $aspect $core_aspect]
} else {
    pass [format "core aspect %.3f" $aspect]
}

# ------------------------------------------------------------------------------
#  Macros: columns, orientation, edges
# ------------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 24} {
    fail "[llength $macros] macros, 24 expected"
}

set column_pairs [expr {$bank_count * $bank_groups}]
set pair_width   [expr {($core_right - $core_left) / $column_pairs}]
foreach inst $macros {
    set name  [$inst getName]
    set box   [$inst getBBox]
    set left  [um [$box xMin]]
    set right [um [$box xMax]]
    set pair  [expr {int(($left - $core_left + 1.0) / $pair_width)}]
    set bank  [expr {$pair / $bank_groups}]
    set west  [expr {$left - $core_left - $pair * $pair_width < $pair_width / 2}]
    set want  [expr {$west ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} {
        fail "$name is [$inst getOrient] in the [expr {$west ? "west" : "east"}] column of pair $pair, $want expected"
    }
    if {![regexp {bank[^0-9]*([0-9]+)} $name -> name_bank] || $name_bank != $bank} {
        fail "$name stands in the columns of bank $bank"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed"
    }
    if {$left < $core_left || $right > $core_right || [um [$box yMin]] < $core_low || [um [$box yMax]] > $core_top} {
        fail "$name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
    foreach gap [list [expr {$left - $core_left}] [expr {$core_right - $right}] \
                      [expr {$core_top - [um [$box yMax]]}]] {
        if {$gap > 0.5 && $gap < $short_row_width} {
            fail [format "%s stands %.2f um from the core edge, under the %.0f um of a tapped row" $name $gap $short_row_width]
        }
    }
}

# Column order from north: data, data, tag.
foreach inst $macros {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box yMax] [[$inst getMaster] getName]]
}
dict for {x column} $columns {
    set masters [lmap entry [lsort -real -decreasing -index 0 $column] {lindex $entry 1}]
    if {$masters ne [list $data_master $data_master $tag_master]} {
        fail "macro column at x [um $x] holds $masters from north"
    }
}
if {![llength $failures]} {
    pass "24 macros in [dict size $columns] columns, orientation and order"
}

# ------------------------------------------------------------------------------
#  Keep-outs
# ------------------------------------------------------------------------------
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron]) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] lies within the $macro_halo um halo of [$macro getName]"
            }
        }
    }
}
if {!$intruders} {
    pass "no cell within the macro halos"
}

if {$stage eq "placed"} {
    # ------------------------------------------------------------------------------
    #  Pins
    # ------------------------------------------------------------------------------
    set order [open $pin_order_file]
    set south_ports [lmap line [split [read $order] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set line
    }]
    close $order

    set die [$block getDieArea]
    set band_top $core_top
    foreach macro $macros {
        set band_top [expr {min($band_top, [um [[$macro getBBox] yMin]])}]
    }
    set south_x {}
    set west_count 0
    set pin_faults 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pin [lindex [$bterm getBPins] 0]
        if {$pin eq ""} {
            fail "$name has no pin"
            incr pin_faults
            continue
        }
        set box [lindex [$pin getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set port [regsub {\[[0-9]+\]$} $name ""]
        set bit  [expr {[regexp {\[([0-9]+)\]$} $name -> index] ? $index : 0}]
        if {[set rank [lsearch -exact $south_ports $port]] >= 0} {
            if {[$box yMin] > [$die yMin] || $layer ni $south_pin_layers} {
                fail "$name is not on the south edge on [join $south_pin_layers /] ($layer)"
                incr pin_faults
            }
            lappend south_x [list $rank $bit [$box xMin] $name]
        } else {
            incr west_count
            set west_pin 0
            foreach pattern $west_pins {
                if {[string match $pattern $name]} {
                    set west_pin 1
                }
            }
            if {!$west_pin || [$box xMin] > [$die xMin] || [um [$box yMax]] > $band_top || $layer ni $west_pin_layers} {
                fail "$name is not on the west edge within the south band"
                incr pin_faults
            }
        }
        if {[[$box getTechLayer] getRoutingLevel] > 7} {
            fail "$name is on $layer, above M7"
            incr pin_faults
        }
    }
    set previous -1
    set ranked [lsort -command {apply {{a b} {
        set d [expr {[lindex $a 0] - [lindex $b 0]}]
        if {$d == 0} { set d [expr {[lindex $a 1] - [lindex $b 1]}] }
        return $d
    }}} $south_x]
    foreach entry $ranked {
        if {[lindex $entry 2] <= $previous} {
            fail "[lindex $entry 3] breaks the south pin order"
            incr pin_faults
            break
        }
        set previous [lindex $entry 2]
    }
    if {!$pin_faults} {
        pass "[llength $south_x] pins on the south edge in order, $west_count on the west edge"
    }

    # ------------------------------------------------------------------------------
    #  Scan chains
    # ------------------------------------------------------------------------------
    # Each chain is followed from scan_in through the SI pins to scan_out,
    # also through the buffers and inverter pairs that repair puts on it.
    proc chain_step {net} {
        set nets [list $net]
        set found ""
        set ports {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach bterm [$net getBTerms] {
                lappend ports [$bterm getName]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    set found $inst
                } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        return [list $found $ports]
    }

    set on_chain {}
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while 1 {
            lassign [chain_step $net] next ports
            if {$next eq ""} break
            if {[dict exists $on_chain [$next getName]]} {
                fail "chain $chain runs twice through [$next getName]"
                break
            }
            dict set on_chain [$next getName] $chain
            incr length
            set last [$next getName]
            set net [[$next findITerm QN] getNet]
        }
        if {"scan_out\[$chain\]" ni $ports} {
            fail "chain $chain does not end at scan_out\[$chain\]"
        }
        foreach pattern $scan_exclude_ends {
            if {[string match $pattern $last]} {
                fail "chain $chain ends on $last"
            }
        }
        lappend lengths $length
    }
    set scan_flops 0
    set off_chain 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr scan_flops
            if {![dict exists $on_chain [$inst getName]]} {
                incr off_chain
            }
        }
    }
    if {$off_chain} {
        fail "$off_chain of $scan_flops scan flops are on no chain"
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
        fail "chains of $shortest to $longest flops are not balanced"
    } else {
        pass "$scan_chains chains of $shortest to $longest flops hold all $scan_flops scan flops"
    }

    # ------------------------------------------------------------------------------
    #  Layers and Vt mix
    # ------------------------------------------------------------------------------
    # Signals stay within M1 to M7; the router may leave M1 to the cell pins.
    if {![regexp {^M([12])-M7$} $signal_layers]} {
        fail "signal layers are $signal_layers, within M1-M7 up to M7 expected"
    }
    if {[$block getMaxRoutingLayer] != 7} {
        fail "the database routes signals up to layer [$block getMaxRoutingLayer], not M7"
    }
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    if {$slvt > 0.32 * $cells} {
        fail "SLVT holds $slvt of $cells cells, over 32%"
    } else {
        pass [format "signal layers %s, SLVT %.1f%% of %d cells" $signal_layers [expr {100.0 * $slvt / $cells}] $cells]
    }
}

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------
if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAILED: [llength $failures] rules"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
