# ==============================================================================
#  memcache.shift.sdc    scan shift mode constraints
# ==============================================================================
# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------
set core_period 10000.0
set apb_period  10000.0

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

# ------------------------------------------------------------------------------
#  Test controls
# ------------------------------------------------------------------------------
# Shift with every scan flop on its scan input and both reset synchronizers
# bypassed, as the tester drives them.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
#  Ports, budgets and crossings
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] memcache.ports.sdc]
