# ==============================================================================
#  pdn.tcl    M8 and M9 mesh, M1 rails, macro straps
# ==============================================================================

source flow/common.tcl
read_stage

# ------------------------------------------------------------------------------
#  Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------
# The 18 nm rails are too resistive to carry a row's current far: fed only
# from M7 every 21.6 um, a rail dropped 16% beside the clock root. The rails
# are taken up every 2.7 um, alternating nets, by M5 straps, which M6 straps
# join to the M7 straps and the M8 and M9 mesh. M2 stays free for pin access.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_m5_width -pitch $rail_m5_pitch -offset $rail_m5_offset
add_pdn_stripe -grid core -layer M6 -width $rail_m6_width -pitch $rail_m6_pitch -offset $rail_m6_offset
add_pdn_stripe -grid core -layer M7 -width $rail_strap_width -pitch $rail_strap_pitch -offset $rail_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

# ------------------------------------------------------------------------------
#  Macro grid
# ------------------------------------------------------------------------------
# The SRAMs bring their supplies as M4 bars across their width. M5 straps over
# each macro take them up, through M6 and M7 straps, to the M8 mesh. Each via
# joins two neighbouring layers: a stack from M5 straight to M8 leaves an M6
# pad as tall as the M8 strap, and the kit's rules allow M6 no more than
# 0.64 um across its direction (rule M6.W.2). The M6 straps stay below that
# width for the same reason.
define_pdn_grid -name macros -macro -cells [list $data_master $tag_master] \
    -voltage_domains CORE -halo [list 0 0 0 0]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2}]
add_pdn_stripe -grid macros -layer M6 -width $macro_m6_width -pitch $macro_m6_pitch \
    -offset [expr {$macro_m6_pitch / 2}]
add_pdn_stripe -grid macros -layer M7 -width $macro_m7_width -pitch $macro_m7_pitch \
    -offset [expr {$macro_m7_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch $upper_cut_pitch

pdngen

# ------------------------------------------------------------------------------
#  Rail via end caps
# ------------------------------------------------------------------------------
# The stacks from the M1 rails to the M5 straps leave M2 pads that end 5 nm
# past their outer cuts. The kit's rules count such a cut as having no M2 end
# cap, and then ask 30 nm from corner to corner to the next V1 (rule V1.S.3),
# which the router, reading only the technology LEF, does not keep. Each M2
# pad is lengthened at both ends, before routing, so that its cuts have end
# caps and the router spaces its wires from the longer pad.
proc extend_rail_pads {extension} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grow [expr {round($extension * $dbu)}]
    set m2 [[ord::get_db_tech] findLayer M2]
    set count 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            set pads {}
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1" \
                        || [[$via getTopLayer] getName] ne "M2"} {
                    continue
                }
                foreach shape [$sbox getViaBoxes] {
                    if {[[$shape getTechLayer] getName] eq "M2"} {
                        lappend pads [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
            foreach pad $pads {
                lassign $pad x1 y1 x2 y2
                odb::dbSBox_create $swire $m2 [expr {$x1 - $grow}] $y1 [expr {$x2 + $grow}] $y2 STRIPE
                incr count
            }
        }
    }
    if {$count == 0} {
        error "extend_rail_pads: no M1 to M2 rail via found"
    }
    puts "extend_rail_pads: $count M2 pads lengthened by $extension um at both ends"
}
extend_rail_pads $rail_pad_extension

check_power_grid -net VDD
check_power_grid -net VSS

write_stage
