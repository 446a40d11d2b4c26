# ==============================================================================
# nsu_flow.sdc : implementation constraints of nsu, all modes (ps, fF)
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
# test_mode, scan_en and mbist_run are left free, so that the flow sees every
# path of every mode at once. Held by case analysis, they would stop the group
# clock gates, whose enables then sit at 1, and OpenSTA passes no rising edge
# through such a gate. Their input delays come below.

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

# The test pins are static within a mode, so they change at the clock
# source with no budget of their own. One core period then bounds the scan
# enable tree to every scan flop and clock gate, so that those pins are
# constrained endpoints in the flow. Being static, they have no hold check,
# and no mode runs fab_clk with them switching, so they are not timed to it.
set test_in [get_ports {test_mode scan_en mbist_run}]
set_input_delay -clock clk -max 0 $test_in
set_input_delay -clock clk -min 0 $test_in
set_false_path -hold -from $test_in
set_false_path -from $test_in -to [get_clocks fab_clk]

# Scan data is held to the core period here, which is tighter than any shift
# clock.
set scan_in [get_ports {scan_in[*]}]
set_input_delay  {*}$core -max 625 $scan_in
set_input_delay  {*}$core -min   0 $scan_in
set_output_delay {*}$core -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min   0 [get_ports {scan_out[*]}]

# Scan data only moves in shift, where the fabric registers run on clk, so
# the scan ports are not timed to fab_clk.
set_false_path -from $scan_in -to [get_clocks fab_clk]
set_false_path -from [get_clocks fab_clk] -to [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# AHB-Lite, north edge (fab_clk)
# ------------------------------------------------------------------------------
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_input_delay  {*}$fabric -max 1000 $ahb_in
set_input_delay  {*}$fabric -min    0 $ahb_in
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min    0 $ahb_out

# With test_mode free the fabric registers also take clk, as in the test
# modes, where the AHB port has half the core period. Those budgets are added
# against clk. Each budget holds only against its own clock, because the
# crossing bound would otherwise leave the port paths 250 ps.
set_input_delay  {*}$core -max 625 -add_delay $ahb_in
set_input_delay  {*}$core -min   0 -add_delay $ahb_in
set_output_delay {*}$core -max 625 -add_delay $ahb_out
set_output_delay {*}$core -min   0 -add_delay $ahb_out
set_false_path -from [get_clocks fab_clk] -through $ahb_in -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through $ahb_in -to [get_clocks fab_clk]
set_false_path -from [get_clocks clk] -through $ahb_out -to [get_clocks fab_clk]
set_false_path -from [get_clocks fab_clk] -through $ahb_out -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# clk and fab_clk are asynchronous. Every path between them ends on a
# synchronizer first stage or on handshake data held stable across the
# synchronizer delay, so it is bounded to one core period instead of timed as
# a single-cycle path, and it has no hold check. With test_mode free the
# fabric registers also see clk, which times the same paths as test modes do.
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
