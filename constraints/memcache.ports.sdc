# ==============================================================================
#  memcache.ports.sdc    port budgets, derates and crossings
# ==============================================================================
# Sourced by each mode's file after its clocks, with core_period and apb_period
# set. Times in ps, loads in fF.

# ------------------------------------------------------------------------------
#  Clock margins and derates
# ------------------------------------------------------------------------------
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# After the tree, every clock is timed as built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
#  Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the
# tree is built, and from the ideal clock before.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# ------------------------------------------------------------------------------
#  clk: request and response, abutted network interface
# ------------------------------------------------------------------------------
set request_in  [get_ports {req_valid req_addr[*] req_data[*] req_be[*] req_cmd[*] req_srcid[*] req_tid[*]}]
set request_out [get_ports {req_ready}]
set response_in  [get_ports {rsp_ready rsp_ack_ready}]
set response_out [get_ports {rsp_valid rsp_data[*] rsp_last rsp_srcid[*] rsp_tid[*] rsp_error
                             rsp_ack_valid rsp_ack_data[*] rsp_ack_srcid[*] rsp_ack_tid[*] rsp_ack_status[*]}]

set_input_delay  {*}$core -max 470 [concat $request_in $response_in]
set_input_delay  {*}$core -min 0   [concat $request_in $response_in]
set_output_delay {*}$core -max 470 [concat $request_out $response_out]
set_output_delay {*}$core -min 0   [concat $request_out $response_out]

# ------------------------------------------------------------------------------
#  clk: coherence and acknowledgments
# ------------------------------------------------------------------------------
set coherence_in  [get_ports {coh_ready coh_ack_valid coh_ack_kind coh_ack_tid[*] coh_ack_srcid[*] coh_ack_addr[*]}]
set coherence_out [get_ports {coh_valid coh_kind[*] coh_dest[*] coh_addr[*] coh_data[*] coh_be[*] coh_tid[*] coh_ack_ready}]

set_input_delay  {*}$core -max 530 $coherence_in
set_input_delay  {*}$core -min 0   $coherence_in
set_output_delay {*}$core -max 530 $coherence_out
set_output_delay {*}$core -min 0   $coherence_out

# ------------------------------------------------------------------------------
#  clk: external memory
# ------------------------------------------------------------------------------
set external_in  [get_ports {ext_req_ready ext_rsp_valid ext_rsp_data[*] ext_rsp_last ext_rsp_tid[*]}]
set external_out [get_ports {ext_req_valid ext_req_write ext_req_addr[*] ext_req_data[*] ext_req_last ext_req_tid[*] ext_rsp_ready}]

set_input_delay  {*}$core -max 590 $external_in
set_input_delay  {*}$core -min 0   $external_in
set_output_delay {*}$core -max 590 $external_out
set_output_delay {*}$core -min 0   $external_out

# ------------------------------------------------------------------------------
#  clk: scan
# ------------------------------------------------------------------------------
# The tester drives scan_en, and every chain but chain 0 ends on the core
# clock. They get half a core cycle outside, which leaves the other half for
# the scan_en tree across the block (in shift mode half of the 10 ns shift
# cycle). Chain 0 ends on the pclk flops, so scan_out[0] is timed to pclk with
# the same budget.
set scan_in      [get_ports {scan_en scan_in[*]}]
set scan_out_apb [get_ports {scan_out[0]}]
set scan_out     {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max [expr {$core_period / 2}] $scan_in
set_input_delay  {*}$core -min 0                         $scan_in
set_output_delay {*}$core -max [expr {$core_period / 2}] $scan_out
set_output_delay {*}$core -min 0                         $scan_out
set_output_delay {*}$apb  -max [expr {$core_period / 2}] $scan_out_apb
set_output_delay {*}$apb  -min 0                         $scan_out_apb

# ------------------------------------------------------------------------------
#  pclk: APB
# ------------------------------------------------------------------------------
set apb_in  [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]

set_input_delay  {*}$apb -max 5000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# ------------------------------------------------------------------------------
#  Asynchronous and static inputs
# ------------------------------------------------------------------------------
# The resets assert asynchronously and are released through their
# synchronizers, and segment is static while the clocks run. Each is bound to
# one core period, well inside the two cycles of a synchronizer.
set static_in [get_ports {rst_n presetn segment[*]}]
set_max_delay $core_period -ignore_clock_latency -from $static_in

# The first stage of each reset synchronizer reads its reset pin alone. A
# zero input delay on the clock of that synchronizer gives the stage a
# clocked path, so that it is not left as an unconstrained endpoint; the
# maximum delay above still binds every path from the pin. The delay counts
# from the clock's source edge, not from the mean arrival at the registers:
# the pins follow no clock, and the bound is one period from pin to port for
# the raw reset that closes the port handshakes. Counted from the mean
# arrival, the bound lost 656 ps of the tree's insertion delay and failed by
# 225 ps from rst_n to ext_rsp_ready (run I1).
set_input_delay -clock clk  -max 0 [get_ports rst_n]
set_input_delay -clock clk  -min 0 [get_ports rst_n]
set_input_delay -clock pclk -max 0 [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]

# No hold check on inputs that do not follow a clock.
set_false_path -hold -from $static_in

# presetn also closes apb_ready at once, so that path keeps the APB budget at
# the port.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_ready]

# ------------------------------------------------------------------------------
#  Crossings between clk and pclk
# ------------------------------------------------------------------------------
# The APB handshake holds its data while request or acknowledgment passes a
# two-stage synchronizer. Each crossing is bound to one core period, well
# inside that, and the clocks stay otherwise related.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# No hold check between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
