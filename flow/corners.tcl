# ==============================================================================
#  corners.tcl    libraries at the slow and fast corners
# ==============================================================================

source flow/settings.tcl
set_thread_count $flow_threads

# ------------------------------------------------------------------------------
#  Technology and libraries
# ------------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$data_master.lef
read_lef $platform_dir/lef/$tag_master.lef

# The SRAM views are typical only and serve both corners.
define_corners slow fast
set lib_dir $platform_dir/lib/NLDM
foreach {corner process} {slow SS fast FF} {
    foreach vt $vt_flavours {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/$data_master.lib
    read_liberty -corner $corner $lib_dir/$tag_master.lib
}

# ------------------------------------------------------------------------------
#  Stage databases
# ------------------------------------------------------------------------------
proc read_stage {} {
    read_db $::env(FLOW_INPUT)
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
}

# Behind the tree the port budgets follow the built clocks. Sign-off holds
# scan_en at 0 in the functional mode and times it at the shift period, so its
# setup at the core period is left out here; its hold into the shift paths
# stays timed.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    set_false_path -setup -from [get_ports scan_en]
}

proc write_stage {} {
    write_db  $::env(FLOW_OUTPUT).odb
    write_def $::env(FLOW_OUTPUT).def
}

# Scan flops come only from the scan swap, and the smallest sizes crowd pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICG* CKINVDC*}
