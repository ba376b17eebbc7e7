# ==============================================================================
#  reset_eco.tcl    functional ECO of the port gates
# ==============================================================================
# FLOW_INPUT is the routed 850 MHz database, FLOW_OUTPUT the routed result.
# ECO_CONES names the changed cones that flow/eco_cones.py found between the
# frozen and the patched netlists, ECO_SDC the patched functional SDC.

source flow/corners.tcl

set block_reports $::env(FLOW_REPORTS)
set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]
file mkdir $block_reports

# New cells and nets of the patch carry this prefix
set prefix eco_reset_

# ------------------------------------------------------------------------------
#  Database and constraints
# ------------------------------------------------------------------------------
set sdc_file $::env(ECO_SDC)
read_stage

set db [ord::get_db]
if {[$db findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach {corner process} {slow SS fast FF} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_SLVT_${process}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_SLVT_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_SLVT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_SLVT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_SLVT_${process}_nldm_211120.lib.gz
}

# Repair takes no SLVT cell here, so the clock-raise rounds keep the whole
# SLVT share.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICG* CKINVDC* *_ASAP7_75t_SL}

read_constraints

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set layer_adjustments {M2 0.35 M3 0.25 M4 0.30 M5 0.30 M6 0.20 M7 0.20}
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set rc_rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rc_rules -for_timing

proc report_eco {name} {
    set reports $::block_reports
    report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $reports/$name.setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $reports/$name.hold.rpt
    report_checks -path_delay max -corner slow -to [get_ports $::gated_ports] -group_path_count 20 \
        -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/$name.ports.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/$name.drv.rpt
    puts [format "%s: setup at slow WNS %.1f TNS %.1f ps; hold at fast WNS %.1f ps, at slow %.1f ps" \
        $name [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
        [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
}

# ------------------------------------------------------------------------------
#  Changed cones
# ------------------------------------------------------------------------------
source $::env(ECO_CONES)

set gated_ports {}
foreach endpoint $eco_endpoints {
    lassign [lindex $endpoint 0] kind name
    if {$kind eq "port"} {
        lappend gated_ports $name
    }
}
report_eco ${stage}_before

set dead_before {}

# ------------------------------------------------------------------------------
#  Cells that stay
# ------------------------------------------------------------------------------
# Registers, macros, clock gates and every cell on a clock net are never
# swept, resized or moved by the patch.
proc is_physical {master} {
    expr {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]}
}
proc is_kept {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    set name [$master getName]
    if {[is_physical $name] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TIE)} $name]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc dead_cells {} {
    set dead {}
    foreach inst [$::block getInsts] {
        if {[is_kept $inst] || [dict exists $::dead_before [$inst getName]]} continue
        set outputs 0
        set live 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                set live 1
            }
        }
        if {$outputs && !$live} {
            lappend dead $inst
        }
    }
    return $dead
}

remove_fillers

set cells_before {}
set base_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set cells_before [$inst getName] [list [$inst getLocation] [$master getName]]
    if {![$master isBlock] && ![is_physical [$master getName]]} {
        incr base_cells
    }
}

# The sweep below must find only what the patch leaves behind.
# Repair on the base left a few inverters that drive nothing. They are not
# part of the patch, so the sweep leaves them where they are.
set dead_before {}
foreach inst [dead_cells] {
    dict set dead_before [$inst getName] 1
    puts "reset_eco: [$inst getName] ([[$inst getMaster] getName]) drives nothing before the patch and stays"
}

global_route -start_incremental

# ------------------------------------------------------------------------------
#  New cells and nets
# ------------------------------------------------------------------------------
# A reference is a new net of the patch, a register's or macro's pin, a port
# or a constant.
set new_nets {}
set tie_cells {}
proc resolve {reference} {
    global block db prefix new_nets tie_cells
    lassign $reference kind name pin
    switch $kind {
        new {
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block $prefix$name]
            }
            return [dict get $new_nets $name]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "reset_eco: no instance $name in the database"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "reset_eco: $name ([[$inst getMaster] getName]) has no pin $pin"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${prefix}[regsub -all {[^A-Za-z0-9_]} $name _]_$pin]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "reset_eco: no port $name"
            }
            return [$bterm getNet]
        }
        const {
            if {![dict exists $tie_cells $name]} {
                set master [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
                set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}tie$name]
                set net  [odb::dbNet_create $block ${prefix}tie${name}_net]
                [$inst findITerm [expr {$name eq "1" ? "H" : "L"}]] connect $net
                dict set tie_cells $name $net
            }
            return [dict get $tie_cells $name]
        }
        default {
            error "reset_eco: unknown reference $reference"
        }
    }
}

set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "reset_eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $prefix[string trim $name _]]
    dict set new_cells $name $inst
}
foreach entry $eco_pins {
    lassign $entry name pin reference
    set iterm [[dict get $new_cells $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "reset_eco: $name has no pin $pin"
    }
    $iterm connect [resolve $reference]
}

# ------------------------------------------------------------------------------
#  Endpoints
# ------------------------------------------------------------------------------
# An output port keeps its net and its output buffer, and the new cone drives
# the buffer's input in place of the old logic, since sign-off wants a
# buffer between every port and the logic. A register or macro input is
# moved to the new cone's net.
proc move_net {from to} {
    foreach iterm [$from getITerms] {
        $iterm disconnect
        $iterm connect $to
    }
    odb::dbNet_destroy $from
}

foreach endpoint $eco_endpoints {
    lassign $endpoint target reference
    lassign $target kind name pin
    if {$kind eq "port"} {
        set net [resolve $target]
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            error "reset_eco: port $name has no output buffer"
        }
        set net [[$buffer findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
            } elseif {[$iterm getInst] ne $buffer} {
                error "reset_eco: the output buffer of $name shares its input with [[$iterm getInst] getName]"
            }
        }
        if {[lindex $reference 0] ne "new"} {
            error "reset_eco: port $name would be driven by a leaf directly"
        }
        move_net [resolve $reference] $net
        dict set new_nets [lindex $reference 1] $net
    } else {
        set iterm [[$block findInst $name] findITerm $pin]
        $iterm disconnect
        $iterm connect [resolve $reference]
    }
}

# ------------------------------------------------------------------------------
#  Dead logic
# ------------------------------------------------------------------------------
# A cell none of whose outputs reaches a pin or a port is removed, until no
# such cell is left.
set removed {}
while 1 {
    set dead [dead_cells]
    if {![llength $dead]} break
    foreach inst $dead {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [$iterm getNet]
            }
        }
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
    }
}
set file [open $block_reports/$stage.removed.txt w]
puts $file [join $removed \n]
close $file
puts "reset_eco: [llength $removed] cells removed, [dict size $new_cells] added from the patched netlist"

# ------------------------------------------------------------------------------
#  Places of the new cells
# ------------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells and ports on its nets,
# inner cells of a cone after the cells that they connect to.
proc pin_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced]} continue
            lappend points [[$peer getBBox] xCenter] [[$peer getBBox] yCenter]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [$box xCenter] [$box yCenter]
        }
    }
    return $points
}

set pending [dict values $new_cells]
foreach net [dict values $tie_cells] {
    foreach iterm [$net getITerms] {
        lappend pending [$iterm getInst]
    }
}
set core [$block getCoreArea]
while {[llength $pending]} {
    set left {}
    foreach inst $pending {
        set points [pin_points $inst]
        if {![llength $points]} {
            lappend left $inst
            continue
        }
        set x 0
        set y 0
        foreach {px py} $points {
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set count [expr {[llength $points] / 2}]
        set x [expr {max([$core xMin], min([$core xMax], $x / $count))}]
        set y [expr {max([$core yMin], min([$core yMax], $y / $count))}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
    if {[llength $left] == [llength $pending]} {
        error "reset_eco: [llength $left] new cells connect to nothing placed"
    }
    set pending $left
}

# Every unchanged cell is locked while the legalizer runs, so that only the
# new cells move, and gets its own status back afterwards.
proc legalize_changed {} {
    global block cells_before
    set status {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set status $name [$inst getPlacementStatus]
        if {[dict exists $cells_before $name] &&
            [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName] && [$inst isPlaced]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name] && [dict get $status $name] ne "NONE"} {
            $inst setPlacementStatus [dict get $status $name]
        }
    }
    check_placement -verbose
}
legalize_changed

# ------------------------------------------------------------------------------
#  Routing of the changed nets
# ------------------------------------------------------------------------------
# Every net of a new, resized or moved cell, and each gated port's net, loses
# its wires and is routed again.
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -droute_end_iter 20 -verbose 1]

proc route_changed {name} {
    global block cells_before gated_ports block_reports route_args
    set touched {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[dict exists $cells_before $inst_name]} {
            lassign [dict get $cells_before $inst_name] location old_master
            if {$location eq [$inst getLocation] && $old_master eq [[$inst getMaster] getName]} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach port $gated_ports {
        set net [[$block findBTerm $port] getNet]
        dict set touched [$net getName] $net
    }
    dict for {net_name net} $touched {
        if {[$net getSigType] eq "CLOCK"} {
            error "reset_eco: clock net $net_name would be routed again"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "reset_eco: $name routes [dict size $touched] nets again"
    global_route -end_incremental -congestion_report_file $block_reports/$name.congestion.rpt
    detailed_route -output_drc $block_reports/$name.drc.rpt {*}$route_args
}

route_changed ${stage}_patch
extract_parasitics -ext_model_file $rc_rules -for_timing
report_eco ${stage}_patched

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------
# The new gates start at the core reset synchronizer on the west edge and
# reach the ports on the south edge. Where the routed patch misses a slew,
# load or timing margin, it is repaired on its extracted wires and routed
# once more.
set drv_faults [sta::max_slew_violation_count]
incr drv_faults [sta::max_capacitance_violation_count]
set setup_worst [worst_slack -corner slow -max]
set hold_worst  [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
puts [format "reset_eco: after the patch %d slew and load faults, setup %.1f ps, hold %.1f ps" \
    $drv_faults $setup_worst $hold_worst]
if {$drv_faults || $setup_worst < 10 || $hold_worst < 6} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 10 -skip_last_gasp
    if {min([worst_slack -corner slow -min], [worst_slack -corner fast -min]) < 6} {
        repair_timing -hold -hold_margin 6
    }
    legalize_changed
    route_changed ${stage}_repair
}

set cells_added   0
set cells_changed 0
set moved         0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr cells_added
        continue
    }
    lassign [dict get $cells_before $name] location old_master
    if {$old_master ne [[$inst getMaster] getName]} {
        incr cells_changed
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
puts [format "reset_eco: %d cells changed, %d added, %d removed, %d moved, of %d cells" \
    $cells_changed $cells_added [llength $removed] $moved $base_cells]

# ------------------------------------------------------------------------------
#  Detailed route, fill and supplies
# ------------------------------------------------------------------------------
set fillers    {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
                FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

set antenna_faults [check_antennas -report_file $block_reports/$stage.antenna.rpt]
if {$antenna_faults} {
    repair_antennas
    detailed_route -output_drc $block_reports/$stage.drc_antenna.rpt {*}$route_args
    set antenna_faults [check_antennas -report_file $block_reports/$stage.antenna.rpt]
    if {$antenna_faults} {
        error "reset_eco: $antenna_faults antenna violations, see $block_reports/$stage.antenna.rpt"
    }
}
filler_placement $fillers
global_connect
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered} {
    error "reset_eco: $unpowered supply pins are unconnected"
}
check_placement -verbose
detailed_route -check_only -output_drc $block_reports/$stage.drc_final.rpt
set file [open $block_reports/$stage.drc_final.rpt]
puts "reset_eco: [regexp -all {violation type} [read $file]] router markers after fill"
close $file

write_stage

# ------------------------------------------------------------------------------
#  Timing of the routed patch
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $rc_rules -for_timing
report_eco ${stage}_after
