# attn_cluster power grid

read_db $::env(CLUSTER_OUT)/1_floorplan.odb

# M5 straps of the core and SRAM grids. The M6 and M7 straps are the cluster's supply pins and stay as
# they are in every grade.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_sram_pitch 2.16
set m5_sram_width 0.12
set sram_cells {fakeram_256x128 fakeram7_256x32}
if {[info exists ::env(CLUSTER_GRADE_SETTINGS)] && $::env(CLUSTER_GRADE_SETTINGS) ne ""} {
  source $::env(CLUSTER_GRADE_SETTINGS)
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows, straps and the top layer
# M5 straps come every 2.16 um so that the narrowest row piece of the column still meets one pair.
# M7 carries each net every 20 um, where the chip grid above feeds the cluster, and becomes the
# cluster's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {10.0 - 0.544}] -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart where the rule deck wants 45, so the cuts get their own pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# Their supplies are M4 stripes across the whole macro. M5 straps over them reach the M6 straps.
# The macro grids keep half the row halo, so the core straps still cross the rails of the row next
# to a macro.
define_pdn_grid -name sram -macro -cells $sram_cells -voltage_domains CORE -halo 0.54
add_pdn_stripe -grid sram -layer M5 -width $m5_sram_width -spacing $m5_strap_spacing -pitch $m5_sram_pitch \
  -offset [expr {$m5_sram_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# tiles
# A tile's supply pins are its own M5 straps. The M6 straps of the core cross them.
define_pdn_grid -name tile -macro -cells attn_tile -voltage_domains CORE -halo 0.54
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# feed points
# The sign-off configuration lists the chip grid's feed points, one every 20 um along each M7 strap
# and at least 10 um inside the die, since a chip strap on the edge itself would feed two clusters.
# They are written out here, from the straps as built, for that list.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set sources [open $::env(CLUSTER_OUT)/power_sources.toml w]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set points {}
  foreach x [lsort -real -unique $straps] {
    for {set y 10.0} {$y <= [$die yMax] / double($dbu) - 10.0} {set y [expr {$y + 20.0}]} {
      lappend points [format {["M7", %.3f, %.3f]} $x $y]
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

write_db $::env(CLUSTER_OUT)/2_pdn.odb
