# ==============================================================================
#  eqcheck_netlist.tcl    placed netlist for eqcheck, scan outputs removed
# ==============================================================================
# laypnr -exit tools/eqcheck_netlist.tcl, with FLOW_INPUT the placed database
# and EQCHECK_NETLIST the netlist to write.

source flow/common.tcl
read_db $::env(FLOW_INPUT)

# The reference has no scan outputs, so the copy loses them too.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# Tap cells have no function and no Liberty view.
set taps {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match TAPCELL* [$master getName]]} {
            lappend taps [$master getName]
        }
    }
}
write_verilog -remove_cells $taps $::env(EQCHECK_NETLIST)
