# ==============================================================================
#  views.tcl    hand-off views of the routed block
# ==============================================================================
# VIEW_CORNER=slow, typical or fast. Each corner is written in a session of
# its own: with two loaded, the fast timing model took the slow
# clock-to-output. The slow session also writes the LEF, netlist and SDC.

source flow/settings.tcl
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads

set corner $::env(VIEW_CORNER)
set views  $::env(FLOW_VIEWS)
if {$corner ni {slow typical fast}} {
    error "views: VIEW_CORNER must be slow, typical or fast"
}
set process [dict get {slow SS typical TT fast FF} $corner]
if {[info exists ::env(VIEW_SDC)]} {
    set sdc_file $::env(VIEW_SDC)
}
if {![file exists $::env(FLOW_INPUT)]} {
    error "views: no database $::env(FLOW_INPUT)"
}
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

# The SRAM views are typical only and serve every corner.
set lib_dir $platform_dir/lib/NLDM
proc read_vt_liberty {vt} {
    set stem $::lib_dir/asap7sc7p5t
    read_liberty ${stem}_SEQ_${vt}VT_${::process}_nldm_220123.lib
    read_liberty ${stem}_INVBUF_${vt}VT_${::process}_nldm_220122.lib.gz
    read_liberty ${stem}_SIMPLE_${vt}VT_${::process}_nldm_211120.lib.gz
    read_liberty ${stem}_AO_${vt}VT_${::process}_nldm_211120.lib.gz
    read_liberty ${stem}_OA_${vt}VT_${::process}_nldm_211120.lib.gz
}
foreach vt $vt_flavours {
    read_vt_liberty $vt
}
read_liberty $lib_dir/$data_master.lib
read_liberty $lib_dir/$tag_master.lib

# ------------------------------------------------------------------------------
#  Routed design and its constraints
# ------------------------------------------------------------------------------
read_db $::env(FLOW_INPUT)

# SLVT cells come only from the ECO's Vt swaps
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] ne "NULL"} {
    read_vt_liberty SL
}

# The views time the functional mode as sign-off does, with scan_en held at 0.
set free_scan_enable 0

# The timing model would count the SDC's input driver into every arc from a
# port, about 25 ps, which the integrating level adds again from its own
# driver. The drivers are held back until the model is written, and then
# set for the SDC view.
set driving_cells {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    lappend ::driving_cells $args
}
set clock_tree_built 1
read_sdc $sdc_file
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# One rules file serves every corner, so the corners' SPEFs are equal.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# ------------------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------------------
# The first line of each text view names its maker and database.
set source_note "written by flow/views.tcl (make views) from [file tail $::env(FLOW_INPUT)]"
proc note_first_line {path prefix suffix} {
    set file [open $path]
    set text [read $file]
    close $file
    set file [open $path w]
    puts $file "$prefix [file tail $path] $::source_note$suffix"
    puts -nonewline $file $text
    close $file
}

write_timing_model -library_name memcache_$corner $views/memcache_$corner.lib
note_first_line $views/memcache_$corner.lib "/*" " */"
write_spef $views/memcache_$corner.spef

if {$corner eq "slow"} {
    foreach call $driving_cells {
        set_driving_cell {*}$call
    }
    write_verilog $views/memcache.v
    write_abstract_lef -bloat_occupied_layers $views/memcache.lef
    note_first_line $views/memcache.lef "#" ""
    write_sdc -no_timestamp $views/memcache.func.sdc
    note_first_line $views/memcache.func.sdc "#" ""
}
