# ==============================================================================
#  picture.tcl    small picture of the layout
# ==============================================================================
# openroad -exit flow/picture.tcl, with FLOW_INPUT a DEF and FLOW_PICTURE the
# PNG to write (QT_QPA_PLATFORM=offscreen).

source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$data_master.lef
read_lef $platform_dir/lef/$tag_master.lef
read_def $::env(FLOW_INPUT)

# The supply mesh, fill and signal wires would hide the cells, which are too
# small to draw at this size and show as their density; the clock wires stay.
save_image -width 640 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(FLOW_PICTURE)
