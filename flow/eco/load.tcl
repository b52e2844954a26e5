# Metal-only change: the spliced layout read back into a database, where the grade's final step takes it
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_IN_DEF)
write_db $::env(CLUSTER_OUT)/5_2_route.odb
