# ==============================================================================
# nsu_shift.sdc : scan shift mode of nsu (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk -period 1250 [get_ports clk]

# Group gate G passes core edge G of every four, so each group shifts at
# 200 MHz on its own edge. The source is the clk port, because OpenSTA's
# endpoint search did not finish with the gate's own clock pin as source.
create_generated_clock -name shift_clk0 -source [get_ports clk] \
  -edges {1 2 9} [get_pins u_test_clocks.u_gate0.u_icg/GCLK]
create_generated_clock -name shift_clk1 -source [get_ports clk] \
  -edges {3 4 11} [get_pins u_test_clocks.u_gate1.u_icg/GCLK]
create_generated_clock -name shift_clk2 -source [get_ports clk] \
  -edges {5 6 13} [get_pins u_test_clocks.u_gate2.u_icg/GCLK]
create_generated_clock -name shift_clk3 -source [get_ports clk] \
  -edges {7 8 15} [get_pins u_test_clocks.u_gate3.u_icg/GCLK]

# The fabric registers take group 0's clock through the static test mux.
create_generated_clock -name fab_test_clk -source [get_pins u_test_clocks.u_gate0.u_icg/GCLK] \
  -master_clock shift_clk0 -divide_by 1 [get_pins u_test_clocks.u_fab_mux.u_mux/Y]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift gates each group to its own core edge, with the reset synchronizers
# bypassed and the fabric registers on group 0's clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_run]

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
set fabric [at_mean_arrival fab_test_clk]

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

# ------------------------------------------------------------------------------
# Scan, north edge (shift_clk0 to shift_clk3)
# ------------------------------------------------------------------------------
# Bits 4G+3 to 4G of scan_in and scan_out belong to group G.
set shift [at_mean_arrival shift_clk0]
set_input_delay  {*}$shift -max 2000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$shift -min    0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$shift -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$shift -min    0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

set shift [at_mean_arrival shift_clk1]
set_input_delay  {*}$shift -max 2000 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$shift -min    0 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$shift -max 2000 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$shift -min    0 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set shift [at_mean_arrival shift_clk2]
set_input_delay  {*}$shift -max 2000 [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay  {*}$shift -min    0 [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_output_delay {*}$shift -max 2000 [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$shift -min    0 [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]

set shift [at_mean_arrival shift_clk3]
set_input_delay  {*}$shift -max 2000 [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay  {*}$shift -min    0 [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_output_delay {*}$shift -max 2000 [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$shift -min    0 [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# ------------------------------------------------------------------------------
# AHB-Lite, north edge (fab_test_clk)
# ------------------------------------------------------------------------------
# The specification budgets these on fab_clk only. In test modes they keep the
# same half of their clock's period.
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_input_delay  {*}$fabric -max 2500 $ahb_in
set_input_delay  {*}$fabric -min    0 $ahb_in
set_output_delay {*}$fabric -max 2500 $ahb_out
set_output_delay {*}$fabric -min    0 $ahb_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# With the synchronizers bypassed, rst_n and fab_rst_n drive the synchronous
# resets directly, as pattern inputs of the test controller, which changes
# them only between patterns. They are bounded as asynchronous inputs, as in
# functional mode: one core period from the pin, with no hold check. Run F8's
# partial sign-off run had them also carry an input delay at the core clock's
# mean arrival, which the bound does not drop with the clock latency, so the
# reset tree had 0.56 ns instead of 1.25 ns and missed by 0.55 ns at SS.
# The input delay names clk at its source, with no latency, so that the
# registers that only a reset feeds in this mode (the CDC empty flags) have a
# clocked startpoint, and the bound counts from the pin.
set_input_delay -clock clk 0 [get_ports {rst_n fab_rst_n}]
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {rst_n fab_rst_n}]
