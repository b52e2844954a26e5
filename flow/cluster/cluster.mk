# attn_cluster stages, included by the Makefile

TOP := build/attn_cluster
TOP_SDC := constraints/attn_cluster_func.sdc
TOP_RTL ?= $(or $(call rtl_files,design.json),rtl/attn_pkg.sv $(filter-out rtl/attn_pkg.sv,$(wildcard rtl/*.sv)))
TOP_NETLIST := $(TOP)/synth/attn_cluster.v
TILE_LEF := $(TILE_VIEWS)/attn_tile.lef
TILE_LIB_SS := $(TILE_VIEWS)/attn_tile_ss.lib
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
top_env = CLUSTER_OUT=$(TOP) CLUSTER_SDC=$(TOP_SDC) CLUSTER_NETLIST=$(TOP_NETLIST) \
  CLUSTER_LEFS='$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) $(TILE_LEF)' \
  CLUSTER_LIBS_SLOW='$(LIBS_SS) $(SRAM_LIBS) $(TILE_LIB_SS)'

.PHONY: synth-top floorplan-top pdn-top place-top check-channels-top check-channels-top-fault

synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP)/1_floorplan.odb
pdn-top: $(TOP)/2_pdn.odb
place-top: $(TOP)/3_place.def

# synthesis, with each tile a black box timed by its placed view
$(TOP)/synth/stamp: $(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(TILE_LIB_SS) FORCE
	$(call stamp,$(LIBS_SS) $(SRAM_LIBS) $(DONT_USE) $(CLOCK_GATE))

$(TOP_NETLIST): $(TOP)/synth/stamp
	$(call synthesize,attn_cluster,$(@D),$(TOP_RTL),$(TOP_SDC),$(SRAM_LIBS) $(TILE_LIB_SS),attn_tile)
	grep -h '^Note: \[FLOW-040\]' $(@D)/synth.log

# floorplan: die from the tile and SRAM views, macros, taps, root gates, ties and pins
$(TOP)/floorplan.stamp: $(TOP_NETLIST) $(TILE_LEF) flow/cluster/floorplan.tcl $(TOP_SDC) FORCE
	$(call stamp,$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) $(LIBS_SS))

$(TOP)/1_floorplan.odb: $(TOP)/floorplan.stamp
	mkdir -p $(TOP)/logs
	$(top_env) $(call pnr_stage,flow/cluster/floorplan.tcl,$(TOP)/logs/1_floorplan.log)
	$(PNR_LOG_CHECK) $(TOP)/logs/1_floorplan.log

# power grid
$(TOP)/pdn.stamp: $(TOP)/1_floorplan.odb flow/cluster/pdn.tcl FORCE
	$(call stamp)

$(TOP)/2_pdn.odb: $(TOP)/pdn.stamp
	$(top_env) $(call pnr_stage,flow/cluster/pdn.tcl,$(TOP)/logs/2_pdn.log)
	$(PNR_LOG_CHECK) $(TOP)/logs/2_pdn.log

# placement of the top's own cells
$(TOP)/place.stamp: $(TOP)/2_pdn.odb flow/cluster/place.tcl $(TOP_SDC) FORCE
	$(call stamp,$(LIBS_SS) $(SRAM_LIBS) $(DONT_USE))

$(TOP)/3_place.def: $(TOP)/place.stamp
	$(top_env) $(call pnr_stage,flow/cluster/place.tcl,$(TOP)/logs/3_place.log)
	$(PNR_LOG_CHECK) $(TOP)/logs/3_place.log

# channels between tiles and the east margin
check-channels-top: $(TOP)/3_place.def
	flow/cluster/check_channels $< $(TILE_LEF)

# The same check on a copy whose die is 5 um wider, so the east margin exceeds 10 um, must fail.
check-channels-top-fault: $(TOP)/3_place.def
	mkdir -p $(TOP)/fault
	awk '/^DIEAREA/ { $$7 += 5000 } { print }' $< > $(TOP)/fault/wide_margin.def
	! cmp -s $< $(TOP)/fault/wide_margin.def
	if flow/cluster/check_channels $(TOP)/fault/wide_margin.def $(TILE_LEF) > $(TOP)/fault/check_channels.log; then \
	  cat $(TOP)/fault/check_channels.log; echo "check_channels passed a 15 um east margin"; exit 1; fi
	grep -q 'east margin.*FAIL' $(TOP)/fault/check_channels.log
