# ==============================================================================
#  hold_fast.tcl    hold at the fast corner alone, on the routed design
# ==============================================================================
# The port budgets count from the register nearest the mean clock arrival.
# With both corners loaded the flow picks that register over both, while
# sign-off, one corner at a time, picks it at the fast corner alone: on run
# J3 its reference led the gated fill_data registers by 56 ps, and the port
# paths into them missed hold by 1.1 ps where the flow read +7.8 ps. This
# session loads the fast corner only, as sign-off does, and buffers the paths
# under the margin on the routed design.

source flow/settings.tcl
set_thread_count $flow_threads

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$data_master.lef
read_lef $platform_dir/lef/$tag_master.lef

set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_flavours {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_FF_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_FF_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_FF_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_FF_nldm_211120.lib.gz
}
read_liberty $lib_dir/$data_master.lib
read_liberty $lib_dir/$tag_master.lib
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICG* CKINVDC*}

read_db $::env(FLOW_INPUT)
set block   [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set stage   [file rootname [file tail $::env(FLOW_OUTPUT)]]

set ::clock_tree_built 1
read_sdc $sdc_file
set_false_path -setup -from [get_ports scan_en]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers

set rc_rules   $platform_dir/rcx_patterns.rules
set route_args {-bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 20 -verbose 1}
set fillers    {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
set hold_margin_fast 4

extract_parasitics -ext_model_file $rc_rules -for_timing
source flow/macro_lead.tcl
set hold_before [worst_slack -min]
puts [format "hold_fast: hold at the fast corner alone %.1f ps before repair" $hold_before]

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------
if {$hold_before < $hold_margin_fast} {
    remove_fillers
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin_fast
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
    puts "hold_fast: repair touched [dict size $touched] nets"
    global_route -end_incremental
    detailed_route -output_drc $reports/$stage.drc_hold_fast.rpt {*}$route_args

    filler_placement $fillers
    global_connect
    check_placement -verbose
    detailed_route -check_only -output_drc $reports/$stage.drc_final.rpt
}

write_db  $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

extract_parasitics -ext_model_file $rc_rules -for_timing
puts [format "hold_fast: hold at the fast corner alone %.1f ps, setup %.1f ps" \
    [worst_slack -min] [worst_slack -max]]
