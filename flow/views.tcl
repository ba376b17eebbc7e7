# ==============================================================================
#  views.tcl    hand-off views of the routed block
# ==============================================================================
# VIEW_CORNER=slow or fast. Each corner is written in a session of its own:
# with both loaded, the fast timing model took the slow clock-to-output.

source flow/settings.tcl
set_thread_count $flow_threads

set corner $::env(VIEW_CORNER)
set views  $::env(FLOW_VIEWS)
if {$corner ni {slow fast}} {
    error "views: VIEW_CORNER must be slow or fast"
}
set process [dict get {slow SS fast FF} $corner]
file mkdir $views

# ------------------------------------------------------------------------------
#  Technology and libraries of one corner
# ------------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$data_master.lef
read_lef $platform_dir/lef/$tag_master.lef

set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_flavours {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
}
read_liberty $lib_dir/$data_master.lib
read_liberty $lib_dir/$tag_master.lib

# ------------------------------------------------------------------------------
#  Routed design and its constraints
# ------------------------------------------------------------------------------
read_db $::env(FLOW_INPUT)

# The timing model would count the SDC's input driver into every arc from a
# port, about 25 ps, which the integrating level adds again from its own
# driver. The constraints are read here without it.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set clock_tree_built 1
read_sdc $sdc_file
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# ------------------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------------------
write_timing_model -library_name memcache_$corner $views/memcache_$corner.lib

if {$corner eq "slow"} {
    write_spef $views/memcache.spef
    write_verilog $views/memcache.v
    write_abstract_lef -bloat_occupied_layers $views/memcache.lef
    write_sdc -no_timestamp $views/memcache.func.sdc
}
