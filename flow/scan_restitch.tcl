# ==============================================================================
#  scan_restitch.tcl    scan chains reordered by clock-tree leaf
# ==============================================================================
# Sourced by the clock tree stage once the trees are built, ahead of repair.
# Neighbours in a chain then share a leaf buffer where they can, so that the
# shift paths see no skew and need no hold buffers.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc restitch_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "restitch: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc is_buffer {inst} {
    regexp {^BUFx} [[$inst getMaster] getName]
}

proc chain_excluded {name} {
    foreach pattern $::scan_exclude_ends {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
#  Chain ends as stitched
# ------------------------------------------------------------------------------
# Port buffers may stand between a scan port and its chain: the head is the net
# behind the input buffers, the tail the pin that the last flop drives.
set chain_heads {}
set chain_tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next ""
                break
            }
            if {[is_buffer $inst]} {
                set next [[restitch_pin $inst Y] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    lappend chain_heads $net

    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tail $out_port
    foreach iterm [[$out_port getNet] getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
            set tail [restitch_pin [$iterm getInst] A]
        }
    }
    lappend chain_tails $tail
}

# ------------------------------------------------------------------------------
#  Flops by leaf net
# ------------------------------------------------------------------------------
set apb_flops {}
foreach cell [all_registers -clock [get_clocks pclk] -cells] {
    dict set apb_flops [get_full_name $cell] 1
}

set core_leaves {}
set tail_leaves {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_net [[restitch_pin $inst CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "restitch: [$inst getName] has no clock"
    }
    lassign [$inst getLocation] x y
    set entry [list [$inst getName] $x $y]
    if {[dict exists $apb_flops [$inst getName]]} {
        dict lappend tail_leaves [$clock_net getName] $entry
    } else {
        dict lappend core_leaves [$clock_net getName] $entry
    }
    incr flop_count
}

# ------------------------------------------------------------------------------
#  Order
# ------------------------------------------------------------------------------
# Leaves are sorted west to east by their centre and cut into one strip of
# equal count per chain, so a leaf is split only at a strip's end. Each strip
# walks its leaves north in bands that turn, and each leaf its own flops the
# same way.
proc serpentine {items band} {
    set rows {}
    foreach item $items {
        dict lappend rows [expr {int([lindex $item 2]) / $band}] $item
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

proc leaf_centres {leaves} {
    set centres {}
    dict for {net flops} $leaves {
        set sum_x 0
        set sum_y 0
        foreach flop $flops {
            incr sum_x [lindex $flop 1]
            incr sum_y [lindex $flop 2]
        }
        set count [llength $flops]
        lappend centres [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    return $centres
}

set flop_band [expr {round($scan_band_height * $dbu)}]
set leaf_band [expr {round($scan_leaf_band_height * $dbu)}]

proc walk_leaves {pieces leaf_band flop_band} {
    set order {}
    foreach centre [serpentine [leaf_centres $pieces] $leaf_band] {
        lappend order {*}[serpentine [dict get $pieces [lindex $centre 0]] $flop_band]
    }
    return $order
}

set sequence {}
foreach centre [lsort -integer -index 1 [leaf_centres $core_leaves]] {
    set net [lindex $centre 0]
    foreach flop [dict get $core_leaves $net] {
        lappend sequence [list $net $flop]
    }
}

set tail_count 0
dict for {net flops} $tail_leaves {
    incr tail_count [llength $flops]
}

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
    if {$chain == 0} {
        set length [expr {$length - $tail_count}]
    }
    set pieces {}
    foreach item [lrange $sequence $start [expr {$start + $length - 1}]] {
        dict lappend pieces [lindex $item 0] [lindex $item 1]
    }
    set start [expr {$start + $length}]
    set order [walk_leaves $pieces $leaf_band $flop_band]
    if {$chain == 0} {
        lappend order {*}[walk_leaves $tail_leaves $leaf_band $flop_band]
    }
    lappend chains [lmap flop $order {lindex $flop 0}]
}

# ------------------------------------------------------------------------------
#  Stitch
# ------------------------------------------------------------------------------
# The old scan inputs are cut first. Repair buffers that then drive nothing go.
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [restitch_pin $inst SI] disconnect
    }
}
foreach tail $chain_tails {
    $tail disconnect
}

set head_nets {}
foreach net $chain_heads {
    dict set head_nets [$net getName] 1
}
set removed 1
set removed_buffers 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![is_buffer $inst]} continue
        set output [[restitch_pin $inst Y] getNet]
        if {$output ne "NULL" && [dict exists $head_nets [$output getName]]} continue
        if {$output ne "NULL" && ([llength [$output getBTerms]] ||
                                  [llength [$output getITerms]] > 1)} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        incr removed_buffers
    }
}

set leaf_changes 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0 && [chain_excluded [lindex $order $index]]} {incr index -1} {}
    if {$index < 0} {
        error "restitch: chain $chain has only synchronizer flops"
    }
    if {$index != $last} {
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    set previous [lindex $chain_heads $chain]
    set previous_leaf ""
    foreach name $order {
        set inst [$block findInst $name]
        set leaf [[[restitch_pin $inst CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr leaf_changes
        }
        set previous_leaf $leaf
        [restitch_pin $inst SI] connect $previous
        set output [restitch_pin $inst QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$name"]
            $output connect $previous
        }
    }
    [lindex $chain_tails $chain] connect $previous
    lappend lengths [llength $order]
}

puts "restitch: $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
    [dict size $core_leaves] core and [dict size $tail_leaves] pclk leaves, $leaf_changes leaf changes along the chains,\
    $removed_buffers idle buffers removed"
