# ==============================================================================
#  floorplan.tcl    core outline, macro columns and taps
# ==============================================================================

source flow/common.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Core size
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set bank_width  [expr {ceil(sqrt($core_area * $core_aspect) / $bank_count / $grid_x) * $grid_x}]
set core_width  [expr {$bank_width * $bank_count}]
set core_height [expr {ceil($core_width / $core_aspect / $grid_y) * $grid_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, %.1f%% full" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
#  Macro columns
# ------------------------------------------------------------------------------
# Each bank has a mirrored west column and a plain east column, so that both
# face their channel with the pins. Neighbouring banks stand back to back.
# Instances are found by master, and bank and slot come from the first number
# after "bank" and the last number of the name.
proc macro_slot {inst} {
    set name [$inst getName]
    if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
        error "floorplan: no bank number in $name"
    }
    regexp {([0-9]+)[^0-9]*$} $name -> index
    return [list $bank $index]
}

set macro_columns {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $data_master $tag_master]} continue
    lassign [macro_slot $inst] bank index
    set kind [expr {$master eq $data_master ? "data" : "tag"}]
    dict lappend macro_columns $bank $kind$index [$inst getName]
}

if {[dict size $macro_columns] != $bank_count} {
    error "floorplan: macros found for [dict size $macro_columns] banks, not $bank_count"
}

set macro_width [expr {[[[ord::get_db] findMaster $data_master] getWidth] / double($dbu)}]
foreach bank [lsort -integer [dict keys $macro_columns]] {
    set slots [dict get $macro_columns $bank]
    set bank_left [expr {$core_left + $bank * $bank_width}]
    # The east column stands at least one step back from the bank edge, since
    # the mirrored column of the next bank would otherwise come 14 nm from it.
    set east_left [expr {floor(($bank_left + $bank_width - $macro_width - $grid_x) / $grid_x) * $grid_x}]

    foreach column [list $west_column $east_column] \
            left [list $bank_left $east_left] \
            orient {MY R0} {
        set top $core_top
        foreach slot $column {
            if {![dict exists $slots $slot] || [llength [dict get $slots $slot]] != 1} {
                error "floorplan: bank $bank has no single macro for $slot"
            }
            set name [dict get $slots $slot]
            set height [expr {[[[$block findInst $name] getMaster] getHeight] / double($dbu)}]
            set top [expr {$top - $height}]
            place_macro -macro_name $name -location [list $left $top] -orientation $orient -exact
            [$block findInst $name] setPlacementStatus FIRM
            set top [expr {$top - $macro_stack_gap}]
        }
    }
}

# ------------------------------------------------------------------------------
#  Keep-outs
# ------------------------------------------------------------------------------
# Back-to-back columns may leave a sliver narrower than a site between them,
# which gets a hard blockage so that nothing is legalized into it.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    foreach other $macro_boxes {
        lassign $other u0 v0 u1 v1
        if {$u0 > $x1 && $u0 - $x1 < $short_row_width * $dbu && $v0 < $y1 && $v1 > $y0} {
            odb::dbBlockage_create $block $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]
        }
    }
}

# ------------------------------------------------------------------------------
#  Rows and taps
# ------------------------------------------------------------------------------
set tap_master [lindex $vt_flavours 0]
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_$tap_master \
    -endcap_master TAPCELL_ASAP7_75t_$tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $short_row_width

write_stage
