# attn_tile, scan shift (ps, fF)

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test control
# Shift holds scan_en high: every flop loads its scan input and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]

# design rules
set_max_fanout 32 [current_design]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 30 [all_outputs]
# A port is no Liberty pin, so outputs get the library's own slew limit here.
set_max_transition 320 [all_outputs]

# stream, drain, control and scan ports
# Scan data comes from the top's ports, which get half of the shift period, so the tile takes the same.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min -30 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
