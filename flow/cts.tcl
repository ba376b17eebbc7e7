# ==============================================================================
#  cts.tcl    clock trees, early macro clocks, repair
# ==============================================================================

source flow/corners.tcl
source flow/port_buffers.tcl
read_stage

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# ------------------------------------------------------------------------------
#  Macro clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would balance the SRAMs with the registers. Their clock pins
# are taken off while it runs and hung on the tree ahead of the registers.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
        error "cts: [$inst getName] is not clocked from clk"
    }
    $pin disconnect
    lappend macros $inst
}

# ------------------------------------------------------------------------------
#  Trees of clk and pclk
# ------------------------------------------------------------------------------
# Clock wires are estimated on M5, where they run, and not at the platform's
# average. The skew bound keeps the port registers near the mean arrival.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root    BUFx12_ASAP7_75t_L
set clock_skew    20

set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_skew

# ------------------------------------------------------------------------------
#  Scan chains by leaf
# ------------------------------------------------------------------------------
source flow/scan_restitch.tcl

read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Early macro clocks
# ------------------------------------------------------------------------------
# First set on placement estimates; global routing sets them again.
set macro_clock_estimate placement
source flow/macro_clock.tcl

# ------------------------------------------------------------------------------
#  Repair at both corners
# ------------------------------------------------------------------------------
# The port budgets follow the built tree, so the constraints are read again.
set setup_margin_cts 20
set hold_margin      5

read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin_cts
repair_timing -hold -hold_margin $hold_margin
buffer_port_logic

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
#  Supplies of new cells
# ------------------------------------------------------------------------------
global_connect
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered} {
    error "cts: $unpowered supply pins are unconnected"
}

write_stage
