# Synthesis of one level by gatesyn. Settings come from the environment (tools/tools.mk).

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers
# Registers are kept one to one with the RTL, also where two are equal or constant, so that sign-off's
# register-by-register check can pair them. Polarity stays as written for the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates
# Enables of 16 bits or more become ICG cells. Against a floor of 8 bits that halves the gates (308 for 624)
# for 6% fewer gated bits and 1.6% less area. Their SE pins are joined to scan_en at scan insertion.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 16

# design
foreach box [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}] {
  read_rtl -blackbox $box
}
read_rtl -top $top -library_dir rtl {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# reports
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
