# ==============================================================================
#  synth.tcl    gatesyn synthesis of memcache
# ==============================================================================
# gatesyn tools/synth.tcl OUT_DIR RTL_FILE...   (from the project's root)

set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

set_thread_count 8

# ------------------------------------------------------------------------------
#  Libraries, slow corner
# ------------------------------------------------------------------------------
# LVT and RVT, mixed by delay and leakage. SLVT is left out here, which keeps
# it under its share of cells. Macros go last because the first library sets
# the units (ps, fF).
foreach vt {L R} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_64x256.lib]

# DFFHQx4 has Q, and its only scan twin SDFHx4 has QN, so it is barred. Scan
# flops go in after the floorplan. The smallest sizes crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICGx*DC* CKINVDC*}

# ------------------------------------------------------------------------------
#  Registers and clock gates
# ------------------------------------------------------------------------------
# Registers keep the names and polarity of the RTL, so that the sign-off
# comparison pairs them without help.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n presetn}

# Instantiated clock gates stay; enables of eight bits or more get new ones.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# ------------------------------------------------------------------------------
#  Design and constraints
# ------------------------------------------------------------------------------
read_rtl -top memcache {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/memcache.func.sdc

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------
write_netlist $out_dir/memcache.synth.v
write_register_record $out_dir/memcache.registers.tsv
report_cell_usage
report_design_area
report_wns
report_tns
report_checks -path_count 5
