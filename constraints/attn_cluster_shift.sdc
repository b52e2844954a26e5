# attn_cluster, scan shift mode (ps, fF)

# clocks
# Both clocks shift at 100 MHz. The functional period of the grade (CORE_PERIOD, 1000 ps at 1.0 GHz and
# 833 ps at 1.2 GHz) bounds the crossings and resets below.
set core_period 1000
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test control
# Every scan mux takes its scan input and every clock gate is forced open. test_mode bypasses the
# reset synchronizers, so the tester drives the resets directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their cells carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# clk_core: data ports and tile chains
# In shift every port gets half of the 10 ns period.
set core [at_mean_arrival clk_core]
set core_in [get_ports {s_load_tvalid s_load_tdata* s_load_tuser* s_load_tlast m_result_tready}]
set core_out [get_ports {s_load_tready m_result_tvalid m_result_tdata* m_result_tlast}]
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
# scan_in[32] and scan_in[33] feed the lockup latches that head the top's two chains. The latch opens
# at the falling edge, just as these bits arrive, so the timer borrows their lateness from the latch
# (about 250 ps at SS) and reports a setup slack of exactly 0 on them at every corner. That zero is
# right by construction: the borrowed time is charged to the latch's path to the first flop of its
# chain, which captures a whole period later and has more than 9 ns to spare.
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# pclk: APB and its chain
set apb [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* scan_in[34]}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[34]}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# crossings between pclk and clk_core
# Every path between the two clocks is a handshake or a synchronizer, which the crossing check proves.
# Shift keeps the functional bound of one clk_core period, so a layout that passes here cannot hide a
# slow crossing. Hold has no meaning across unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# The acknowledge and the core's status words go back the same way with the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# asynchronous resets
# With test_mode set the resets bypass their synchronizers and reach the reset logic directly. They keep
# the functional bound of one clk_core period, and hold is not checked because the tester changes them
# only while the clocks are stopped.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
set_false_path -hold -from [get_ports {core_rst_n presetn}]
