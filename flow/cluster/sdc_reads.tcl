# One mode's SDC, read by a plain timer with the cluster's netlist, Liberty and parasitics

# Both corners are loaded, as where the SDC was written, since the register nearest the mean arrival at
# every corner can differ from the one nearest it at SS alone (0.2 ps apart on pclk in the 1.2 GHz grade).
define_corners slow fast
foreach lib $::env(CLUSTER_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CLUSTER_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_verilog $::env(IN_NETLIST)
link_design attn_cluster
read_spef $::env(IN_SPEF)

# The source SDC, which calls the helper, is read as after the tree for comparison.
if {[info exists ::env(AFTER_TREE)]} {
  set ::clock_tree_built 1
}

# Any message between these two lines is a fault of the SDC.
puts "sdc: reading $::env(IN_SDC)"
if {[catch {read_sdc $::env(IN_SDC)} message]} {
  puts "Error: $message"
  exit 1
}
puts "sdc: read"

check_setup -verbose
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_tns
report_wns
report_worst_slack -min
