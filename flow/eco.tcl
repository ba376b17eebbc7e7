# ==============================================================================
#  eco.tcl    one timing ECO round at 850 MHz
# ==============================================================================
# ECO_ROUND names the round. FLOW_INPUT is the routed base or the round
# before, FLOW_OUTPUT the routed result. ECO_PARASITICS, when set, is a
# sign-off run's parasitics folder for FLOW_INPUT.

source flow/corners.tcl

set round $::env(ECO_ROUND)
set block_reports $::env(FLOW_REPORTS)
set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]
file mkdir $block_reports

# ------------------------------------------------------------------------------
#  Rounds
# ------------------------------------------------------------------------------
# At 1176.5 ps the first routed two-bank base meets setup at the slow corner
# by 42.0 ps and hold at the fast corner by 0.9 ps, on the router's own
# extraction. The closest setup paths are the write of bank 1's data macro
# g_data[6] from b3_macro (42.0 ps), the carry of the event counters (44.0),
# the victim way from b1_req (46.4) and the enables of the reservation
# entries' clock gates (53.8). The port budgets keep their values in ps, so
# port paths lose all 43 ps of the raise; the closest is ext_req_ready into
# the gate of the external request buffer (62.8). Hold is narrowest from
# ext_rsp_data[214] into fill_data[214]; the next path keeps 9.9 ps.
#
# Round 1 aims 10 ps past zero on the setup paths, since sign-off's
# parasitics and the rerouted wires differ from the round's timing by some
# picoseconds. Cells on a failing path first swap to a faster Vt in place
# (RVT to LVT, then LVT to SLVT): that changes the fewest cells, and no
# footprint or wire. The rest is sized and buffered. Hold is repaired last,
# to the base's routed margin of 6 ps, because faster cells also shorten the
# early paths. On the first two-bank base the round has no setup path to
# take, and its hold repair adds 119 buffers, most of them on paths into
# the external-memory port and the banks.
#
# Round 2 takes what round 1 left once its new wires are extracted, with a
# smaller setup margin and without new buffers on setup paths.
#
#   round  setup moves            setup margin  hold margin  Vt swaps
#   1      vt_swap size buffer    10 ps         6 ps         at most 2.0%
#   2      vt_swap size           4 ps          6 ps         at most 0.5%
switch $round {
    1 {
        set setup_moves      {vt_swap size buffer}
        set setup_margin_eco 10
        set hold_margin_eco  6
        set vt_share         2.0
    }
    2 {
        set setup_moves      {vt_swap size}
        set setup_margin_eco 4
        set hold_margin_eco  6
        set vt_share         0.5
    }
    default {
        error "eco: ECO_ROUND must be 1 or 2"
    }
}

# Vt swaps in place, before any cell is sized or added. SLVT stops at 30% of
# the cells, inside the specification's 32%.
set vt_ladder      {R L L SL}
set vt_batch       100
set vt_iterations  40
set slvt_ceiling   0.30

# Sign-off names its corners by the kit's process
set spef_corners   {slow SS fast FF}

# ------------------------------------------------------------------------------
#  Database, SLVT views and constraints
# ------------------------------------------------------------------------------
# The SLVT cells serve the ECO alone, so their views are read here and not
# by the stages of the base. The database replaces the libraries that were
# read before it, so the LEF comes after it.
set sdc_file constraints/memcache_eco.func.sdc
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

# The list of corners.tcl binds only the libraries read before it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICG* CKINVDC*}

read_constraints

# Global route adjustments as in the base's routing stage
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set layer_adjustments {M2 0.35 M3 0.25 M4 0.30 M5 0.30 M6 0.20 M7 0.20}
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------
# A named folder must hold a SPEF for each corner, written after the
# database it describes; the router's own extraction stands in only where no
# folder is named.
set rc_rules $platform_dir/rcx_patterns.rules
set parasitics_dir [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
if {$parasitics_dir ne ""} {
    foreach {corner name} $spef_corners {
        set spef [file join $parasitics_dir $name.spef]
        if {![file exists $spef]} {
            error "eco: no $corner corner parasitics, $spef is missing"
        }
        if {[file mtime $spef] < [file mtime $::env(FLOW_INPUT)]} {
            error "eco: $spef is older than $::env(FLOW_INPUT)"
        }
        read_spef -corner $corner $spef
    }
    set parasitics_source "sign-off SPEF from $parasitics_dir"
} else {
    extract_parasitics -ext_model_file $rc_rules -for_timing
    set parasitics_source "the router's extraction"
}
puts "eco: round $round timed with $parasitics_source"

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------
proc report_round {name} {
    set reports $::block_reports
    report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $reports/$name.setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $reports/$name.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/$name.drv.rpt
    set failing [llength [find_timing_paths -path_delay max -corner slow -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
    puts [format "%s: setup at slow WNS %.1f TNS %.1f ps, %d endpoints failing; hold at fast WNS %.1f ps, at slow %.1f ps" \
        $name [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] $failing \
        [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
}

report_round ${stage}_before

# ------------------------------------------------------------------------------
#  Cells that stay
# ------------------------------------------------------------------------------
# The clock trees are frozen: every buffer, inverter and gate from the clock
# ports to the registers and macros keeps its cell, place and nets. So does
# every other cell with a pin on a clock net, the registers among them, so
# that no sink of a tree moves. Registers may still swap Vt in place.
set clock_cells {}
set clock_pins  {}
set clock_nets  {}
set frontier    [list [$block findNet clk] [$block findNet pclk]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        if {[dict exists $clock_nets [$net getName]]} continue
        dict set clock_nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            dict set clock_pins [$inst getName] $inst
            if {![$iterm isInputSignal]} continue
            if {[string match BUF* $master] || [string match INV* $master] ||
                [string match CKINV* $master] || [string match ICG* $master]} {
                dict set clock_cells [$inst getName] $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
    }
    set frontier $next
}

set_dont_touch [all_registers -cells]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $clock_pins [$inst getName]]} {
        set_dont_touch [sta::db_inst_to_sta $inst]
    }
}
foreach net [dict values $clock_nets] {
    set_dont_touch [sta::db_net_to_sta $net]
}
puts "eco: [dict size $clock_cells] clock tree cells, [dict size $clock_pins] cells on [dict size $clock_nets] clock nets kept"

# ------------------------------------------------------------------------------
#  Start of the edits
# ------------------------------------------------------------------------------
proc is_physical {master} {
    expr {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]}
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
set vt_cap [expr {int($base_cells * $vt_share / 100.0)}]

# ------------------------------------------------------------------------------
#  Vt swaps in place
# ------------------------------------------------------------------------------
# The twin of a cell in the next faster flavour has the same footprint and
# pins, so a swap needs neither legalization nor new wires, and the timer
# keeps the round's parasitics. The slowest stage of each failing path swaps
# first, a batch of paths at a time, until no path fails or no stage is left.
# Twins of the smallest sizes are taken too: they keep the pins where they
# were, and the dont-use list bars those sizes only to spare pin access.
proc vt_base {master_name} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} base
    return $base
}

proc vt_twin {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base flavour] ||
        ![dict exists $::vt_ladder $flavour]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $::vt_ladder $flavour]]
    expr {$twin eq "NULL" ? "" : $twin}
}

proc slvt_count {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

set vt_swapped {}
set slvt_cells [slvt_count]
set slvt_limit [expr {int($slvt_ceiling * $base_cells)}]
for {set iteration 0} {$iteration < $vt_iterations} {incr iteration} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin_eco \
        -group_path_count $vt_batch -endpoint_path_count 1 -sort_by_slack]
    set batch {}
    foreach path $paths {
        set slowest ""
        set slowest_delay -1
        set previous ""
        foreach point [get_property $path points] {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin is_port]} {
                set previous ""
                continue
            }
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                lassign $previous previous_pin previous_arrival
                set cell [get_cells -of_objects $pin]
                if {[get_cells -of_objects $previous_pin] eq $cell} {
                    set inst [sta::sta_to_db_inst $cell]
                    set name [$inst getName]
                    set twin [vt_twin [[$inst getMaster] getName]]
                    set delay [expr {$arrival - $previous_arrival}]
                    if {$twin ne "" && ![dict exists $::clock_cells $name] && ![dict exists $batch $name] &&
                        $delay > $slowest_delay} {
                        set slowest $inst
                        set slowest_twin $twin
                        set slowest_delay $delay
                    }
                }
            }
            set previous [list $pin $arrival]
        }
        if {$slowest ne ""} {
            dict set batch [$slowest getName] [list $slowest $slowest_twin]
        }
    }
    if {![dict size $batch]} break

    set swapped 0
    dict for {name entry} $batch {
        lassign $entry inst twin
        if {[string match *_SL [$twin getName]]} {
            if {$slvt_cells >= $slvt_limit} continue
            incr slvt_cells
        }
        if {![dict exists $vt_swapped $name]} {
            if {[dict size $vt_swapped] >= $vt_cap} break
            dict set vt_swapped $name [[$inst getMaster] getName]
        }
        $inst swapMaster $twin
        incr swapped
    }
    puts [format "eco: Vt pass %d swapped %d cells, setup WNS %.1f ps" $iteration $swapped [worst_slack -corner slow -max]]
    if {!$swapped} break
}
puts "eco: [dict size $vt_swapped] cells swapped to a faster Vt"

# ------------------------------------------------------------------------------
#  Sizing, buffers and hold
# ------------------------------------------------------------------------------
# The incremental session of the router starts only here, so that the Vt
# swaps above keep their wires: inside it, every changed cell has its nets
# routed anew. Pin swaps, cloning and new logic are not ECO moves here, and the clock
# trees stay as they are, so the repair is held to the moves of the round.
global_route -start_incremental
repair_timing -setup -sequence [join $setup_moves ,] -setup_margin $setup_margin_eco -skip_last_gasp -few_cells

# Hold keeps the base's routed margin, and is repaired only where a path
# falls under it.
if {min([worst_slack -corner slow -min], [worst_slack -corner fast -min]) < $hold_margin_eco} {
    repair_timing -hold -hold_margin $hold_margin_eco -few_cells
}

# ------------------------------------------------------------------------------
#  Legalization of new and resized cells
# ------------------------------------------------------------------------------
# Every other cell is locked while the legalizer runs, so that only the
# changed cells move, and gets its own status back afterwards.
set cells_changed {}
set cells_added   {}
set status        {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set status $name [$inst getPlacementStatus]
    if {![dict exists $cells_before $name]} {
        dict set cells_added $name $inst
    } elseif {[lindex [dict get $cells_before $name] 1] ne [[$inst getMaster] getName]} {
        dict set cells_changed $name $inst
    } elseif {[$inst isPlaced]} {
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

# ------------------------------------------------------------------------------
#  Nets to route again
# ------------------------------------------------------------------------------
# A Vt swap that stayed in place keeps its wires; any cell that is new or
# moved, or changed its footprint, has its nets routed again.
set touched {}
set moved   0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] location old_master
        if {$location eq [$inst getLocation] && [vt_base $old_master] eq [vt_base $master]} continue
        if {$location ne [$inst getLocation]} {
            incr moved
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [dict keys $touched] {
    if {[dict exists $clock_nets $name]} {
        error "eco: clock net $name would be routed again"
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set slvt_cells [slvt_count]
puts [format "eco: %d cells changed, %d added, %d moved, %d nets to route again; SLVT %d cells (%.1f%%) of %d" \
    [dict size $cells_changed] [dict size $cells_added] $moved [dict size $touched] \
    $slvt_cells [expr {100.0 * $slvt_cells / $base_cells}] $base_cells]

global_route -end_incremental -congestion_report_file $block_reports/$stage.congestion.rpt

# ------------------------------------------------------------------------------
#  Detailed route, fill and supplies
# ------------------------------------------------------------------------------
# Fill now includes SLVT cells, as a gap next to an SLVT cell takes SLVT fill.
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -droute_end_iter 20 -verbose 1]
set fillers    {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
                FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

detailed_route -output_drc $block_reports/$stage.drc.rpt {*}$route_args

set antenna_faults [check_antennas -report_file $block_reports/$stage.antenna.rpt]
if {$antenna_faults} {
    error "eco: $antenna_faults antenna violations, see $block_reports/$stage.antenna.rpt"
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
    error "eco: $unpowered supply pins are unconnected"
}
check_placement -verbose
detailed_route -check_only -output_drc $block_reports/$stage.drc_final.rpt
set file [open $block_reports/$stage.drc_final.rpt]
puts "eco: [regexp -all {violation type} [read $file]] router markers after fill"
close $file

# The database is written before extraction, which drops the router's
# patches.
write_stage

# ------------------------------------------------------------------------------
#  Timing of the routed round
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $rc_rules -for_timing
report_round ${stage}_after
