# ==============================================================================
#  route.tcl    global and detailed routing, fill and checks
# ==============================================================================
# ROUTE_STEP=global routes on the gcell grid and repairs timing on those
# routes; ROUTE_STEP=detail routes on the tracks, fills and checks.

source flow/corners.tcl
source flow/port_buffers.tcl
read_stage

set step $::env(ROUTE_STEP)
if {$step ni {global detail}} {
    error "route: ROUTE_STEP must be global or detail"
}

set block   [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set stage   [file rootname [file tail $::env(FLOW_OUTPUT)]]
file mkdir $reports

read_constraints

# The platform gives the mesh layers no resistance, which stops the grid
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
#  Layer adjustments
# ------------------------------------------------------------------------------
# M2 carries most pin access. M4 and M5 meet the macro pins and straps in the
# channels. The upper layers keep the stock reserve.
set layer_adjustments {M2 0.35 M3 0.25 M4 0.30 M5 0.30 M6 0.20 M7 0.20}
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc report_stage_timing {name} {
    set reports $::reports
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $reports/$name.setup.rpt
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $reports/$name.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/$name.drv.rpt
    foreach corner {slow fast} {
        puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f ps" $name $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min]]
    }
}

# ------------------------------------------------------------------------------
#  Global route and repair
# ------------------------------------------------------------------------------
if {$step eq "global"} {
    global_route -congestion_report_file $reports/$stage.congestion.rpt -verbose
    estimate_parasitics -global_routing

    # Routed clock wires differ from the placement estimate by some tens of
    # picoseconds, and a lead that grows costs hold from the macro outputs at
    # the slow corner, so the macro clocks are set again on the routes.
    set macro_clock_estimate global_routing
    source flow/macro_clock.tcl
    report_stage_timing ${stage}_before_repair

    # Repaired cells are legalized and their nets routed again at the end of the
    # incremental session. Extraction after detailed routing takes some
    # picoseconds of hold from the global-route estimate, so hold is repaired
    # with more in hand than after the tree.
    set setup_margin_route 10
    set hold_margin        8
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin_route
    repair_timing -hold -hold_margin $hold_margin
    buffer_port_logic
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt

    check_placement -verbose
    estimate_parasitics -global_routing
    report_stage_timing $stage
}

# ------------------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------------------
set route_args {-bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 20 -verbose 1}
set fillers    {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
set rc_rules   $platform_dir/rcx_patterns.rules

# Fill every row gap with fill of both flavours, as a gap next to an LVT cell
# takes LVT fill. Decaps stay out, since added after routing they can break
# spacing to the wires.
proc finish_detail {} {
    # ASAP7's technology has no antenna rules, so this finds nothing; it stays
    # for the record of the check.
    set antenna_faults [check_antennas -report_file $::reports/$::stage.antenna.rpt]
    if {$antenna_faults} {
        error "route: $antenna_faults antenna violations, see $::reports/$::stage.antenna.rpt"
    }
    filler_placement $::fillers
    global_connect
    check_placement -verbose
    detailed_route -check_only -output_drc $::reports/$::stage.drc_final.rpt
    write_stage
}

proc worst_hold {} {
    expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}
}

if {$step eq "detail"} {
    detailed_route -output_drc $reports/$stage.drc.rpt {*}$route_args
    finish_detail

    # ------------------------------------------------------------------------------
    #  Hold on extracted wires
    # ------------------------------------------------------------------------------
    # Extraction takes up to 17 ps of hold from the global-route estimate on
    # port paths, more than the margin there covers, and sign-off's extraction
    # read hold about 5 ps below this one at the fast corner (run I2). Paths
    # under the margin are buffered on the routed design, and only the nets of
    # new or moved cells are routed again. With the chains stitched by clock
    # leaf, a 6 ps margin takes about 120 buffers.
    set hold_margin_routed 6
    extract_parasitics -ext_model_file $rc_rules -for_timing
    report_stage_timing ${stage}_before_hold
    if {[worst_hold] < $hold_margin_routed} {
        remove_fillers
        set cells_before {}
        foreach inst [$block getInsts] {
            dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
        }

        global_route -start_incremental
        repair_timing -hold -hold_margin $hold_margin_routed
        detailed_placement

        set touched {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $cells_before $name] &&
                [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
        dict for {name net} $touched {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "route: hold repair touched [dict size $touched] nets"
        global_route -end_incremental

        detailed_route -output_drc $reports/$stage.drc_hold.rpt {*}$route_args
        finish_detail
    }
}

if {$step eq "global"} {
    write_stage
}

# ------------------------------------------------------------------------------
#  Final checks and timing of the routed wires
# ------------------------------------------------------------------------------
# The database is written first, as extraction drops the router's patches.
if {$step eq "detail"} {
    check_power_grid -net VDD
    check_power_grid -net VSS

    extract_parasitics -ext_model_file $rc_rules -for_timing
    report_stage_timing $stage
}
