# ==============================================================================
#  settings.tcl    layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
#  Every stage
# ------------------------------------------------------------------------------
set design_top           memcache
set platform_dir         $::env(FLOW_HOME)/platforms/asap7
set flow_threads         8
set sdc_file             constraints/memcache.func.sdc
set site_name            asap7sc7p5t
set vt_flavours          {L R}
# M1 holds only the cell pins: a router patch on M1 between two vias on one
# pin changed the M1 width at the cell's own V0 (kit rule V0.M1.AUX.3).
set signal_layers        M2-M7
set clock_layers         M4-M7

# The constraints time scan_en as an input here, so that shift paths get
# their hold repair; sign-off holds it by case analysis.
set free_scan_enable     1

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------
# The core outline is fixed: 439.776 x 293.760 um, 3:2, long side south, the
# die 2.16 um larger on each side (444.096 x 298.080 um, 132,376 um2). It was
# sized once from the synthesized cells and macros at 52% density; later RTL
# changes fill it a little more, and the floorplan stops when the density
# leaves 52% +- 2 points, so the outline is sized again only then. Sizes snap
# to 2.16 um in y (8 rows, 45 M4 tracks) so that macros flush with the north
# edge sit on the M4 pin grid, and to 0.216 um in x per column pair. Each bank
# has two tag groups, and each group a pair of macro columns.
set core_width           439.776
set core_height          293.760
set core_utilization     0.52
set utilization_margin   0.02
set core_aspect          1.5
set core_margin          2.16
set grid_y               2.16
set grid_x               0.216
set bank_count           2
set bank_groups          2
set macro_halo           2.16
set tap_distance         25
set short_row_width      14.0

# Macro columns of a pair from north to south, by the macro's index within its
# group; the west column of a pair is mirrored.
# Stacked macros stand one halo apart, since the pins at the top of the lower
# macro lie within spacing of the one above when they abut.
set west_column          {data0 data1 tag0}
set east_column          {data2 data3 tag1}
set macro_stack_gap      2.16
set data_master          fakeram7_256x256
set tag_master           fakeram7_64x256

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------
set pin_order_file       flow/pin_order.txt
set south_pin_layers     {M5 M7}
set west_pin_layers      {M4 M6}
set west_pins            {clk pclk rst_n presetn segment* test_mode scan_en scan_in* scan_out* apb_*}

# ------------------------------------------------------------------------------
#  Power grid
# ------------------------------------------------------------------------------
set rail_width           0.018
set rail_m5_width        0.12
set rail_m5_pitch        5.4
set rail_m5_offset       1.35
set rail_m6_width        0.288
set rail_m6_pitch        5.4
set rail_m6_offset       2.7
set rail_strap_width     0.544
set rail_strap_pitch     10.8
set rail_strap_offset    2.7
set mesh_width           2.0
set mesh_pitch           21.6
set mesh_offset          5.4
set macro_strap_width    0.12
set macro_strap_pitch    5.4
set macro_m6_width       0.288
set macro_m6_pitch       5.4
set macro_m7_width       0.544
set macro_m7_pitch       10.8
set stack_cut_pitch      0.078
set upper_cut_pitch      0.114
set rail_pad_extension   0.024
set mesh_resistance      0.035

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------
set scan_chains           16
set scan_band_height      5.4
set scan_leaf_band_height 10.8
set scan_exclude_ends     {*sync*}

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
# Cells take about a seventh of the room beside the macros. At 0.62 they
# crowded the middle of the south edge and the inner channels; at 0.40 they
# spread over the whole south and the channels keep their tracks for the
# macro buses.
set place_density        0.40
set place_seed           1
set routing_adjustment   0.25

# Setup repair aims 40 ps past zero, which the clock tree and the routed
# wires will take back.
set setup_margin         40
