# ==============================================================================
#  scan_netlist.tcl    stitched netlist for the scan shift test
# ==============================================================================

source flow/common.tcl
read_db $::env(FLOW_INPUT)

# Taps, fill and decaps have no function.
set empty {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
            || [string match DECAP* [$master getName]]} {
            lappend empty [$master getName]
        }
    }
}
write_verilog -remove_cells $empty $::env(SCAN_NETLIST)
