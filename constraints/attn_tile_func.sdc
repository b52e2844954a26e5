# attn_tile, functional mode (ps, fF)

# clk_core
# The grade sets the period: 1000 ps at 1.0 GHz, 833 ps at 1.2 GHz (CORE_PERIOD from the grade's settings).
set core_period 1000
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test control
# Shift is off in this mode, so every scan mux and clock-gate test enable stays on its functional input.
set_case_analysis 0 [get_ports scan_en]

# design rules
# The fanout limit also makes placement build a buffer tree for scan_en.
set_max_fanout 32 [current_design]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 30 [all_outputs]
# A port is no Liberty pin, so outputs get the library's own slew limit here.
set_max_transition 320 [all_outputs]

# stream, drain, control and scan ports
# The tile keeps 270 ps of the period inside for each side of a link, and the outside share covers the
# neighbour's output path, the folded link between rows and the skew between tile clock pins: 700 ps at
# 1.0 GHz and 533 ps at 1.2 GHz. The input minimum of -30 ps keeps the hold margin inside the tile.
set link_outside [expr {$core_period - 30 - 270}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $link_outside $inputs
set_input_delay {*}$outside -min -30 $inputs
set_output_delay {*}$outside -max $link_outside [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# tile identity
# tile_id is tied at the top and never changes while the clock runs, so no path from it is timed. Its
# worst path ends on a clock gate of the Q store, whose clock arrives about 90 ps before the registers'.
set_false_path -from [get_ports {tile_id[*]}]
