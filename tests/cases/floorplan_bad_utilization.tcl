# ==============================================================================
#  floorplan_bad_utilization.tcl    a netlist too large for the outline
# ==============================================================================
# Sourced into the floorplan by the floorplan check, which must then fail on
# utilization: 16,000 more flops add about 4,700 um2, over 3% of the core.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
if {$master eq "NULL"} {
    error "floorplan_bad_utilization: no DFFHQNx1_ASAP7_75t_R"
}
for {set index 0} {$index < 16000} {incr index} {
    odb::dbInst_create $block $master extra_flop_$index
}
