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
# M8 runs parallel to the rails, so the rails reach the mesh through M7 straps
# by stacked vias. The upper cuts are spread to the deck's via spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $rail_strap_width -pitch $mesh_pitch -offset $rail_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

# ------------------------------------------------------------------------------
#  Macro grid
# ------------------------------------------------------------------------------
# The SRAMs bring their supplies as M4 bars across their width. M5 straps over
# each macro take them up to the M8 mesh.
define_pdn_grid -name macros -macro -cells [list $data_master $tag_master] \
    -voltage_domains CORE -halo [list 0 0 0 0]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $upper_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage
