# ==============================================================================
#  scan.tcl    scan flop swap and chain stitching
# ==============================================================================
# SCAN_STEP=swap after the floorplan, SCAN_STEP=stitch after a first global
# placement, so that chains follow the placed flops.

source flow/common.tcl
read_stage

set db    [ord::get_db]
set block [ord::get_db_block]
set step  $::env(SCAN_STEP)
if {$step ni {swap stitch}} {
    error "scan: SCAN_STEP must be swap or stitch"
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return [$bterm getNet]
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "scan: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# ------------------------------------------------------------------------------
#  Swap: plain flops for their scan twins
# ------------------------------------------------------------------------------
# DFFHQN and DFFLQN have the same pins and output polarity as SDFH and SDFL,
# which add SE and SI. The pin counts differ, so each flop is made anew under
# its own name. Flops with an asynchronous reset have no twin and stay.
if {$step eq "swap"} {
    set scan_enable [port_net scan_en]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(.+)$} $master -> edge size vt]} {
            if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
                dict incr kept $master
            }
            continue
        }
        set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "scan: no scan twin for $master"
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [pin_of $inst $pin] connect $net
        }
        [pin_of $inst SE] connect $scan_enable
        incr swapped
    }

    # Synthesis ties the test enable of the clock gates it adds low, so their
    # registers would hold in shift. Every gate takes scan_en, and tie cells
    # left without a load go.
    set gates 0
    set tie_nets {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set enable [pin_of $inst SE]
        set old_net [$enable getNet]
        if {$old_net ne $scan_enable} {
            if {$old_net ne "NULL"} {
                $enable disconnect
                dict set tie_nets [$old_net getName] $old_net
            }
            $enable connect $scan_enable
            incr gates
        }
    }
    dict for {name net} $tie_nets {
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads} continue
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }

    global_connect
    puts "scan: $swapped flops swapped, kept without scan: $kept"
    puts "scan: $gates clock gates joined to scan_en"
}

# ------------------------------------------------------------------------------
#  Stitch: balanced chains by location
# ------------------------------------------------------------------------------
# Flops are cut into vertical strips of equal count, one per chain, and each
# strip is walked north in bands that turn at every band. The pclk flops end
# chain 0, after its core clock flops, since the pclk tree is the shorter
# and the one crossing in that chain then has its hold margin.
if {$step eq "stitch"} {
    set apb_flops {}
    foreach cell [all_registers -clock [get_clocks pclk] -cells] {
        dict set apb_flops [get_full_name $cell] 1
    }

    set core_flops {}
    set tail_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set entry [list [$inst getName] $x $y]
        if {[dict exists $apb_flops [$inst getName]]} {
            lappend tail_flops $entry
        } else {
            lappend core_flops $entry
        }
    }

    set total [expr {[llength $core_flops] + [llength $tail_flops]}]
    set dbu   [$block getDbUnitsPerMicron]
    set band  [expr {round($scan_band_height * $dbu)}]

    proc walk_north {flops band} {
        set rows {}
        foreach flop $flops {
            dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
        }
        set order {}
        set turn 0
        foreach row [lsort -integer [dict keys $rows]] {
            set sorted [lsort -integer -index 1 [dict get $rows $row]]
            if {$turn} {
                set sorted [lreverse $sorted]
            }
            lappend order {*}$sorted
            set turn [expr {!$turn}]
        }
        return $order
    }

    # Chain lengths differ by one at most; chain 0 takes the pclk flops.
    set core_flops [lsort -integer -index 1 $core_flops]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
        if {$chain == 0} {
            set length [expr {$length - [llength $tail_flops]}]
        }
        set strip [lrange $core_flops $start [expr {$start + $length - 1}]]
        set start [expr {$start + $length}]
        set order [walk_north $strip $band]
        if {$chain == 0} {
            lappend order {*}[walk_north $tail_flops $band]
        }
        lappend chains [lmap flop $order {lindex $flop 0}]
    }

    # A chain must not end on a synchronizer stage: the last plain flop is moved
    # to the end instead.
    proc is_excluded {name} {
        foreach pattern $::scan_exclude_ends {
            if {[string match $pattern $name]} {
                return 1
            }
        }
        return 0
    }

    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set order [lindex $chains $chain]
        set last [expr {[llength $order] - 1}]
        for {set index $last} {$index >= 0 && [is_excluded [lindex $order $index]]} {incr index -1} {}
        if {$index < 0} {
            error "scan: chain $chain has only synchronizer flops"
        }
        if {$index != $last} {
            set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        }

        set previous [port_net "scan_in\[$chain\]"]
        foreach name $order {
            set inst [$block findInst $name]
            [pin_of $inst SI] connect $previous
            set output [pin_of $inst QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $lengths]_$name"]
                $output connect $previous
            }
        }

        # The RTL ties each scan output low: its driver goes and the port moves to
        # the last flop's output.
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$out_port getNet]
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set tie_net [[$driver findITerm A] getNet]
                odb::dbInst_destroy $driver
                if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
                    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
                    odb::dbNet_destroy $tie_net
                }
            }
        }
        $out_port connect $previous
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
        lappend lengths [llength $order]
    }
    puts "scan: $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

write_stage
