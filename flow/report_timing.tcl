# ==============================================================================
#  report_timing.tcl    slow corner timing and cell counts
# ==============================================================================

source flow/common.tcl
read_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set reports $::env(FLOW_REPORTS)
set stage   [file rootname [file tail $::env(FLOW_INPUT)]]
file mkdir $reports

# ------------------------------------------------------------------------------
#  Paths
# ------------------------------------------------------------------------------
# Register paths are reported apart from those of the ports and of scan_en.
group_path -name inputs  -from [all_inputs]
group_path -name outputs -to [all_outputs]
group_path -name registers -from [all_registers] -to [all_registers]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/$stage.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/$stage.drv.rpt
check_setup -verbose > $reports/$stage.check_setup.rpt

# Every endpoint and register must be timed. The resets and segment have no
# input delay on purpose, since a maximum delay bounds them.
set check_text [read [set file [open $reports/$stage.check_setup.rpt]]][close $file]
foreach fault {{unconstrained endpoints} {unclocked register} {no clock} {combinational loops}} {
    if {[string match "*$fault*" $check_text]} {
        error "report: check_setup finds $fault, see $reports/$stage.check_setup.rpt"
    }
}

# ------------------------------------------------------------------------------
#  Cell counts and Vt mix
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set counts {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    dict incr counts cells
    switch -glob $name {
        SDF*            { dict incr counts scan_flops }
        DFF*            { dict incr counts plain_flops }
        ICG*            { dict incr counts clock_gates }
        BUF* - HB*      { dict incr counts buffers }
        INV* - CKINV*   { dict incr counts inverters }
        TIE*            { dict incr counts ties }
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt
    dict incr counts vt_$vt
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $reports/$stage.summary.txt w]
foreach key [lsort [dict keys $counts]] {
    puts $summary [format "%-22s %d" $key [dict get $counts $key]]
}
foreach vt {L R SL} {
    if {[dict exists $counts vt_$vt]} {
        puts $summary [format "%-22s %.1f" share_$vt [expr {100.0 * [dict get $counts vt_$vt] / [dict get $counts cells]}]]
    }
}
puts $summary [format "%-22s %.0f" cell_area_um2 $cell_area]
puts $summary [format "%-22s %.0f" macro_area_um2 $macro_area]
puts $summary [format "%-22s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-22s %.1f" setup_wns_ps [worst_slack -max]]
puts $summary [format "%-22s %.1f" setup_tns_ps [total_negative_slack -max]]
puts $summary [format "%-22s %.1f" hold_wns_ps [worst_slack -min]]
close $summary

puts [exec cat $reports/$stage.summary.txt]
