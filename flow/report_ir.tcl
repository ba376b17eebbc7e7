# ==============================================================================
#  report_ir.tcl    static drop estimate of the routed grid
# ==============================================================================
# Reads the feed points and the instance powers that ir_inputs.py wrote from
# a sign-off run, and reports the drop of VDD and VSS. Instances that the run
# did not measure keep their computed power.

source flow/common.tcl
read_db $::env(FLOW_INPUT)
set inputs  $::env(IR_INPUTS)
set reports $::env(FLOW_REPORTS)

# The platform gives M8 and M9 no resistance. This value reproduced the
# sign-off drop of run I2 (16.77% here against 16.37%) with that run's powers.
set_layer_rc -layer M8 -resistance $mesh_resistance
set_layer_rc -layer M9 -resistance $mesh_resistance

proc instance_power {name power} {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        set_pdnsim_inst_power -inst $name -power $power
    }
}
source $inputs/powers.tcl

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $inputs/$net.vsrc -voltage_file $reports/ir_$net.csv
}
