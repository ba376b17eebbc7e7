# ==============================================================================
#  place.tcl    global placement, repair and detailed placement
# ==============================================================================
# PLACE_STEP=first places once for the scan stitch; PLACE_STEP=final places
# the stitched netlist for timing and legalizes it.

source flow/common.tcl
source flow/port_buffers.tcl
read_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set step $::env(PLACE_STEP)
if {$step ni {first final}} {
    error "place: PLACE_STEP must be first or final"
}

# ------------------------------------------------------------------------------
#  First placement, for the chains
# ------------------------------------------------------------------------------
if {$step eq "first"} {
    global_placement -density $place_density -random_seed $place_seed
}

# ------------------------------------------------------------------------------
#  Final placement
# ------------------------------------------------------------------------------
# Every port that switches gets its own buffer, which the sign-off rules ask
# for. The scan enable and the resets get their trees from repair_design.
if {$step eq "final"} {
    global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

    estimate_parasitics -placement
    buffer_ports -inputs -outputs
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    buffer_port_logic

    detailed_placement
    optimize_mirroring
    check_placement -verbose

    estimate_parasitics -placement
    report_worst_slack -max
    report_tns
}

# ------------------------------------------------------------------------------
#  Supplies of new cells
# ------------------------------------------------------------------------------
global_connect
set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered} {
    error "place: $unpowered supply pins are unconnected"
}

write_stage
