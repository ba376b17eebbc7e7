# ==============================================================================
#  check_raw_reset.tcl    ports reached from a raw reset pin
# ==============================================================================
# FLOW_INPUT is a database. Lists every output port in the fan-out of rst_n
# and presetn, and fails when there is one.

source flow/common.tcl
read_db $::env(FLOW_INPUT)

set reached 0
foreach pin {rst_n presetn} {
    set ports {}
    foreach endpoint [get_fanout -from [get_ports $pin] -flat -endpoints_only] {
        if {[get_property $endpoint is_port]} {
            lappend ports [get_full_name $endpoint]
        }
    }
    puts "check_raw_reset: $pin reaches [llength $ports] ports [lsort $ports]"
    incr reached [llength $ports]
}
if {$reached} {
    error "check_raw_reset: a raw reset pin reaches $reached ports"
}
puts "check_raw_reset: no port in the fan-out of rst_n or presetn"
