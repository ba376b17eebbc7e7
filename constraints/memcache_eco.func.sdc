# ==============================================================================
#  memcache_eco.func.sdc    functional mode constraints at 850 MHz
# ==============================================================================
# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------
set core_period 1176.5
set apb_period  10000.0

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

# ------------------------------------------------------------------------------
#  Test controls
# ------------------------------------------------------------------------------
# Functional operation keeps both reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]

# Layout sets free_scan_enable, so that scan_en is timed as an input and the
# shift paths get their hold repair. Sign-off holds it low here.
if {![info exists ::free_scan_enable] || !$::free_scan_enable} {
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
#  Ports, budgets and crossings
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] memcache.ports.sdc]

# ------------------------------------------------------------------------------
#  clk: scan
# ------------------------------------------------------------------------------
# The port budgets keep their values in ps at the raised clock. The shared
# file gives the scan ports half of the core period, so they are set again
# here to half of the 820 MHz period.
set scan_budget [expr {1219.5 / 2}]

set_input_delay  {*}$core -max $scan_budget $scan_in
set_output_delay {*}$core -max $scan_budget $scan_out
set_output_delay {*}$apb  -max $scan_budget $scan_out_apb
