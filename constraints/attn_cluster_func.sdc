# attn_cluster, functional mode (ps, fF)

# clocks
# The grade sets the clk_core period: 1000 ps at 1.0 GHz, 833 ps at 1.2 GHz (CORE_PERIOD from the grade's
# settings). Port budgets are shares of it, rounded up to the picosecond.
set core_period 1000
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test control
# Shift and the reset bypass are off in this mode, so every scan mux, clock-gate test enable and
# reset synchronizer stays on its functional input.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# clk_core: load port
# The router that feeds the load port sits next to the cluster, so it keeps 40% of the period each way.
set core [at_mean_arrival clk_core]
set load_outside [expr {int(ceil(0.40 * $core_period))}]
set load_in [get_ports {s_load_tvalid s_load_tdata* s_load_tuser* s_load_tlast}]
set_input_delay {*}$core -max $load_outside $load_in
set_input_delay {*}$core -min 0 $load_in
set_output_delay {*}$core -max $load_outside [get_ports s_load_tready]
set_output_delay {*}$core -min 0 [get_ports s_load_tready]

# clk_core: result port
# 45% of the period each way
set result_outside [expr {int(ceil(0.45 * $core_period))}]
set_input_delay {*}$core -max $result_outside [get_ports m_result_tready]
set_input_delay {*}$core -min 0 [get_ports m_result_tready]
set result_out [get_ports {m_result_tvalid m_result_tdata* m_result_tlast}]
set_output_delay {*}$core -max $result_outside $result_out
set_output_delay {*}$core -min 0 $result_out

# clk_core: scan chains of the tiles and the top
set scan_outside [expr {int(ceil(0.50 * $core_period))}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $scan_outside $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_outside $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# pclk: APB
set apb [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# pclk: scan chain of the APB registers
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[34]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[34]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[34]}]

# scan ports
# scan_en holds every scan mux on its functional input in this mode, so nothing that enters at scan_in
# is captured, and what leaves at scan_out is the last flop of a chain, which the tester reads only
# while shifting. The tile chains run between the west edge and tiles up to 460 um away, and the
# shift mode times these paths at its own period.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# crossings between pclk and clk_core
# Every path between the two clocks is a handshake or a synchronizer, which the crossing check proves.
# Held data is launched before its request toggles, and the request needs two clk_core edges to pass
# the synchronizer, so one clk_core period bounds the data and the first stage. Hold has no meaning
# across unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# The acknowledge and the core's status words go back the same way, held until pclk has sampled them
# twice, and they get the same bound so that neither direction depends on the slower clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# asynchronous resets
# core_rst_n and presetn change with no relation to either clock. Both of their edges pass the two
# flops of a reset synchronizer, which the crossing check proves, so one clk_core period bounds the
# way to the first stage and hold has no meaning there.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
set_false_path -hold -from [get_ports {core_rst_n presetn}]
