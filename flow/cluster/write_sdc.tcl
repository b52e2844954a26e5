# attn_cluster SDC of one mode as the timer writes it, for chip integration

# The mode's SDC is read after the parasitics at both corners, so the port delays name the register
# nearest the mean clock arrival as sign-off picks it.
define_corners slow fast
foreach lib $::env(CLUSTER_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CLUSTER_LIBS_FAST) {
  read_liberty -corner fast $lib
}
foreach lef $::env(CLUSTER_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
read_spef $::env(IN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(OUT_SDC).raw

# The library of each port driver is left out, since it names the slow corner's file and the driver
# must bind at any corner. The date is left out, and the derates, which come once for each corner in
# an order that changes from run to run, are written once and sorted, so that a rebuild gives the same
# file.
set in [open $::env(OUT_SDC).raw]
set lines [split [string trimright [read $in] \n] \n]
close $in
set derates [lsort -unique [lsearch -all -inline -glob $lines {set_timing_derate *}]]

set out [open $::env(OUT_SDC) w]
foreach line $lines {
  if {[regexp {^# \w{3} \w{3} +\d+ [\d:]{8} \d{4}$} $line]} {
    continue
  }
  if {[string match {set_timing_derate *} $line]} {
    foreach derate $derates {
      puts $out $derate
    }
    set derates {}
    continue
  }
  if {[string match {set_driving_cell *} $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $out $line
}
close $out
file delete $::env(OUT_SDC).raw
