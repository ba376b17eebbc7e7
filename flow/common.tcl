# ==============================================================================
#  common.tcl    libraries and stage input and output
# ==============================================================================

source flow/settings.tcl
set_thread_count $flow_threads

# ------------------------------------------------------------------------------
#  Technology and libraries, slow corner
# ------------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$data_master.lef
read_lef $platform_dir/lef/$tag_master.lef

set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_flavours {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/$data_master.lib
read_liberty $lib_dir/$tag_master.lib

# ------------------------------------------------------------------------------
#  Stage databases
# ------------------------------------------------------------------------------
# Each stage reads the database of the one before and leaves an .odb and a
# .def under the names that the make include gives.
proc read_stage {} {
    read_db $::env(FLOW_INPUT)
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
}

proc write_stage {} {
    write_db  $::env(FLOW_OUTPUT).odb
    write_def $::env(FLOW_OUTPUT).def
}

# ------------------------------------------------------------------------------
#  Cells kept from repair
# ------------------------------------------------------------------------------
# Scan flops come only from the scan swap, and the smallest sizes crowd pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICG* CKINVDC*}
