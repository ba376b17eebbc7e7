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

# The outline is fixed in settings.tcl: its width is a whole number of
# column pairs on the 0.216 um grid and its height a whole number of 2.16 um
# steps. The density that the cells and macros give must stay within the
# margin of the target, or the outline is out of date.
set column_pairs [expr {$bank_count * $bank_groups}]
set pair_width   [expr {$core_width / $column_pairs}]
foreach {what size step} [list "column pair width" $pair_width $grid_x "core height" $core_height $grid_y] {
    set steps [expr {$size / $step}]
    if {abs($steps - round($steps)) > 1e-6} {
        error [format "floorplan: %s %.3f um is not a multiple of %.3f um" $what $size $step]
    }
}
set density [expr {($cell_area + $macro_area) / $core_width / $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, %.1f%% full" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * $density}]]
if {abs($density - $core_utilization) > $utilization_margin} {
    error [format "floorplan: density %.3f outside %.2f +- %.2f; size the outline again" \
        $density $core_utilization $utilization_margin]
}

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
# Each tag group of a bank has a mirrored west column and a plain east column,
# so that both face their channel with the pins: a column pair holds the four
# data macros and two tag macros of one group, ways 0 to 3 in the west column
# and 4 to 7 in the east one. Neighbouring pairs stand back to back, and the
# pairs of bank 0 lie west of those of bank 1. Instances are found by master;
# bank, group and slot come from the generate indices in the name.
proc macro_slot {inst kind} {
    global bank_groups
    set name [$inst getName]
    if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
        error "floorplan: no bank number in $name"
    }
    if {$kind eq "data"} {
        if {![regexp {g_data[^0-9]*([0-9]+)} $name -> index]} {
            error "floorplan: no data macro index in $name"
        }
        set group [expr {$index / 4}]
        set slot  data[expr {$index % 4}]
    } else {
        if {![regexp {g_tag_group[^0-9]*([0-9]+).*g_tag_half[^0-9]*([0-9]+)} $name -> group half]} {
            error "floorplan: no tag group and half in $name"
        }
        set slot tag$half
    }
    return [list [expr {$bank * $bank_groups + $group}] $slot]
}

set macro_columns {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $data_master $tag_master]} continue
    set kind [expr {$master eq $data_master ? "data" : "tag"}]
    lassign [macro_slot $inst $kind] pair slot
    dict lappend macro_columns $pair $slot [$inst getName]
}

if {[dict size $macro_columns] != $column_pairs} {
    error "floorplan: macros found for [dict size $macro_columns] column pairs, not $column_pairs"
}

set macro_width [expr {[[[ord::get_db] findMaster $data_master] getWidth] / double($dbu)}]
foreach pair [lsort -integer [dict keys $macro_columns]] {
    set slots [dict get $macro_columns $pair]
    set pair_left [expr {$core_left + $pair * $pair_width}]
    # The east column stands at least one step back from the pair's edge, since
    # the mirrored column of the next pair would otherwise come 14 nm from it.
    set east_left [expr {floor(($pair_left + $pair_width - $macro_width - $grid_x) / $grid_x) * $grid_x}]

    foreach column [list $west_column $east_column] \
            left [list $pair_left $east_left] \
            orient {MY R0} {
        set top $core_top
        foreach slot $column {
            if {![dict exists $slots $slot] || [llength [dict get $slots $slot]] != 1} {
                error "floorplan: column pair $pair has no single macro for $slot"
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
