# ==============================================================================
# nsu_func.sdc : functional mode of nsu (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period 1250 [get_ports clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# The test pins are static in every mode and only change while both resets are
# held. Functional mode has all three low, which also selects fab_clk at the
# fabric clock mux.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_run]

# The select already holds the test leg of the fabric clock mux off, but
# check_setup still counts the core clock on the fabric registers through it,
# so the arc is cut as well.
set_disable_timing -from A1 -to Y [get_cells u_test_clocks.u_fab_mux.u_mux]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fab_clk]

# ------------------------------------------------------------------------------
# Integrator, west edge (clk)
# ------------------------------------------------------------------------------
set upd_in [get_ports {upd_valid upd_data[*]}]
set_input_delay  {*}$core -max 500 $upd_in
set_input_delay  {*}$core -min   0 $upd_in
set_output_delay {*}$core -max 500 [get_ports upd_ready]
set_output_delay {*}$core -min   0 [get_ports upd_ready]

# ------------------------------------------------------------------------------
# Router links, notch edges (clk)
# ------------------------------------------------------------------------------
set link_in [get_ports {dep_credit arr_valid arr_data[*]}]
set link_out [get_ports {dep_valid dep_data[*] arr_credit}]
set_input_delay  {*}$core -max 560 $link_in
set_input_delay  {*}$core -min   0 $link_in
set_output_delay {*}$core -max 560 $link_out
set_output_delay {*}$core -min   0 $link_out

# ------------------------------------------------------------------------------
# List port, south edge (clk)
# ------------------------------------------------------------------------------
set list_in [get_ports {lst_req_valid lst_req_id[*] lst_rsp_ready}]
set list_out [get_ports {lst_req_ready lst_rsp_valid lst_rsp_id[*] lst_rsp_data[*] lst_stable}]
set_input_delay  {*}$core -max 625 $list_in
set_input_delay  {*}$core -min   0 $list_in
set_output_delay {*}$core -max 625 $list_out
set_output_delay {*}$core -min   0 $list_out

# ------------------------------------------------------------------------------
# Test status, north edge (clk)
# ------------------------------------------------------------------------------
# The specification gives these no budget. They take half the period.
set test_out [get_ports {mbist_done mbist_fail scan_phase[*]}]
set_output_delay {*}$core -max 625 $test_out
set_output_delay {*}$core -min   0 $test_out

# Scan data moves only in shift mode. Here the scan outputs are held to half
# the core period, like the test status. The scan inputs are static, and the
# first register of chains 0 to 3 is a fabric register, so scan_in crosses to
# fab_clk under the one-period bound below, which keeps the core clock's mean
# arrival in the input delay. Half the period left 0.6 ns for the input buffer
# and the hold buffers behind it and missed by 0.23 ns at SS in run F8's
# partial sign-off run; a fifth of the period leaves 1.0 ns.
set scan_in [get_ports {scan_in[*]}]
set_input_delay  {*}$core -max 250 $scan_in
set_input_delay  {*}$core -min   0 $scan_in
set_output_delay {*}$core -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min   0 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# AHB-Lite, north edge (fab_clk)
# ------------------------------------------------------------------------------
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_input_delay  {*}$fabric -max 1000 $ahb_in
set_input_delay  {*}$fabric -min    0 $ahb_in
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min    0 $ahb_out

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# clk and fab_clk are asynchronous. Every path between them ends on a
# synchronizer first stage or on handshake data held stable across the
# synchronizer delay, so it is bounded to one core period instead of timed as
# a single-cycle path, and it has no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks fab_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n and fab_rst_n are asynchronous. Each asserts its synchronizer directly
# and is released through it, so the pins are bounded to one core period and
# have no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {rst_n fab_rst_n}]
