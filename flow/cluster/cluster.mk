# attn_cluster stages, included by the Makefile

TOP := build/$(TOP_LEVEL)
# The 256x256 derivative has constraints of its own, generated from the released ones with its SRAM derate.
# The power-recovery revision differs from release 1.0 in no line, so it uses release 1.0's.
TOP_SDC := constraints/$(if $(KV256),$(TOP_LEVEL),attn_cluster)_func.sdc
TOP_RTL ?= $(or $(call rtl_files,$(TOP_DESIGN)),rtl/attn_pkg.sv $(filter-out rtl/attn_pkg.sv,$(wildcard rtl/*.sv)))
TOP_NETLIST := $(TOP)/synth/attn_cluster.v
# The tile's released views, unless another set is named for a trial
TOP_TILE_VIEWS ?= $(TILE_VIEWS)
TILE_LEF := $(TOP_TILE_VIEWS)/attn_tile.lef
TILE_LIB_SS := $(TOP_TILE_VIEWS)/attn_tile_ss.lib
TILE_LIB_FF := $(TOP_TILE_VIEWS)/attn_tile_ff.lib
# SRAM macros of the level: the derivative holds each K/V buffer in one 256x256 in place of two 256x128.
SRAM_MACROS := $(if $(KV256),fakeram7_256x256,fakeram_256x128) fakeram7_256x32
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(LIB_DIR)/$(macro).lib)
TOP_SHIFT_SDC := $(TOP_SDC:_func.sdc=_shift.sdc)
# The 1.2 GHz grade's or the derivative's own settings, which the stages source after their own
CLUSTER_GRADE_SETTINGS := $(if $(DERIVATIVE),flow/cluster/$(DERIVATIVE).tcl,$(wildcard flow/cluster/grade$(GRADE_NAME).tcl))
CLUSTER_GRADE_FILES := $(CLUSTER_GRADE_SETTINGS) $(if $(GRADE_NAME)$(DERIVATIVE),flow/spares.tcl)
top_env = CLUSTER_GRADE_SETTINGS=$(CLUSTER_GRADE_SETTINGS) CLUSTER_OUT=$(TOP) CLUSTER_SDC=$(TOP_SDC) CLUSTER_SHIFT_SDC=$(TOP_SHIFT_SDC) CLUSTER_NETLIST=$(TOP_NETLIST) \
  CLUSTER_LEFS='$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) $(TILE_LEF)' \
  CLUSTER_LIBS_SLOW='$(LIBS_SS) $(SRAM_LIBS) $(TILE_LIB_SS)' \
  CLUSTER_LIBS_FAST='$(LIBS_FF) $(SRAM_LIBS) $(TILE_LIB_FF)'

.PHONY: synth-top floorplan-top pdn-top place-top cts-top grt-top route-top final-top gds-top picture-top \
  check-channels-top check-channels-top-fault

synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP)/1_floorplan.odb
pdn-top: $(TOP)/2_pdn.odb
place-top: $(TOP)/3_place.def
cts-top: $(TOP)/4_cts.def
grt-top: $(TOP)/5_1_grt.def
route-top: $(TOP)/5_2_route.def
final-top: $(TOP)/final/attn_cluster.def
gds-top: $(TOP)/final/attn_cluster.gds
picture-top: doc/images/$(TOP_LEVEL).png $(if $(DERIVATIVE),doc/images/$(TOP_LEVEL)_column.png)

# synthesis, with each tile a black box timed by its placed view
$(TOP)/synth/stamp: $(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(TILE_LIB_SS) FORCE
	$(call stamp,$(SYNTH_LIBS_SS) $(SRAM_LIBS) $(DONT_USE) $(CLOCK_GATE) $(CORE_PERIOD))

$(TOP_NETLIST): $(TOP)/synth/stamp
	$(call synthesize,attn_cluster,$(@D),$(TOP_RTL),$(TOP_SDC),$(SRAM_LIBS) $(TILE_LIB_SS),attn_tile)
	grep -h '^Note: \[FLOW-040\]' $(@D)/synth.log

# floorplan: die from the tile and SRAM views, macros, taps, root gates, ties, pins and scan flops
$(TOP)/floorplan.stamp: $(TOP_NETLIST) $(TILE_LEF) flow/cluster/floorplan.tcl flow/cluster/scan.tcl $(TOP_SDC) \
  $(CLUSTER_GRADE_FILES) FORCE
	$(call stamp,$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) $(LIBS_SS))

$(TOP)/1_floorplan.odb: $(TOP)/floorplan.stamp
	mkdir -p $(TOP)/logs
	$(top_env) $(call pnr_stage,flow/cluster/floorplan.tcl,$(TOP)/logs/1_floorplan.log)
	$(PNR_LOG_CHECK) $(TOP)/logs/1_floorplan.log

# power grid
$(TOP)/pdn.stamp: $(TOP)/1_floorplan.odb flow/cluster/pdn.tcl $(CLUSTER_GRADE_FILES) FORCE
	$(call stamp)

$(TOP)/2_pdn.odb: $(TOP)/pdn.stamp
	$(top_env) $(call pnr_stage,flow/cluster/pdn.tcl,$(TOP)/logs/2_pdn.log)
	$(PNR_LOG_CHECK) $(TOP)/logs/2_pdn.log

# placement of the top's own cells, with the scan chains stitched
$(TOP)/place.stamp: $(TOP)/2_pdn.odb flow/cluster/place.tcl flow/cluster/scan.tcl $(TOP_SDC) $(CLUSTER_GRADE_FILES) FORCE
	$(call stamp,$(LIBS_SS) $(SRAM_LIBS) $(DONT_USE))

$(TOP)/3_place.def: $(TOP)/place.stamp
	$(top_env) $(call pnr_stage,flow/cluster/place.tcl,$(TOP)/logs/3_place.log)
	$(PNR_LOG_CHECK) $(TOP)/logs/3_place.log

$(TOP)/3_place.odb: $(TOP)/3_place.def

# clock trees, the trunk to the root gates, and timing repair at both corners
$(TOP)/cts.stamp: $(TOP)/3_place.odb flow/cluster/cts.tcl flow/cluster/clock_figures.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(TILE_LIB_SS) $(TILE_LIB_FF) \
  $(CLUSTER_GRADE_FILES) FORCE
	$(call stamp,$(LIBS_SS) $(LIBS_FF) $(SRAM_LIBS) $(DONT_USE))

$(TOP)/4_cts.def: $(TOP)/cts.stamp
	$(top_env) $(call pnr_stage,flow/cluster/cts.tcl,$(TOP)/logs/4_cts.log)
	$(PNR_LOG_CHECK) $(TOP)/logs/4_cts.log

$(TOP)/4_cts.odb: $(TOP)/4_cts.def

# global route, with timing repaired on the routes
$(TOP)/grt.stamp: $(TOP)/4_cts.odb flow/cluster/global_route.tcl flow/cluster/clock_figures.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) FORCE
	$(call stamp,$(LIBS_SS) $(LIBS_FF) $(SRAM_LIBS) $(DONT_USE))

$(TOP)/5_1_grt.def: $(TOP)/grt.stamp
	$(top_env) $(call pnr_stage,flow/cluster/global_route.tcl,$(TOP)/logs/5_1_grt.log)
	$(PNR_LOG_CHECK) $(TOP)/logs/5_1_grt.log

$(TOP)/5_1_grt.odb $(TOP)/5_1_grt.guide: $(TOP)/5_1_grt.def

# Pictures of the global route, looked at before the detailed route: the layout, and the demand on
# the tracks from the route guides.
DRAW := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
TOP_LEFS := $(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) $(TILE_LEF)

$(TOP)/pictures/5_1_grt.png: $(TOP)/5_1_grt.def flow/cluster/picture.tcl
	mkdir -p $(@D)
	CLUSTER_LEFS='$(TOP_LEFS)' PICTURE_DEF=$< PICTURE_WIDTH=800 PICTURE_OUT=$@ \
	  $(DRAW) flow/cluster/picture.tcl > $(@D)/5_1_grt.log 2>&1 || { tail $(@D)/5_1_grt.log; exit 1; }

$(TOP)/pictures/5_1_grt_congestion.png: $(TOP)/5_1_grt.def $(TOP)/5_1_grt.guide flow/cluster/congestion_map.py
	mkdir -p $(@D)
	python3 -B flow/cluster/congestion_map.py $(TOP)/5_1_grt.def $(TOP)/5_1_grt.guide --tech-lef $(TECH_LEF) \
	  $(addprefix --lef ,$(SRAM_LEFS) $(TILE_LEF)) --out $@ | tee $(TOP)/reports/5_1_grt_congestion_map.rpt

# detailed route, fill and supply connections
$(TOP)/route.stamp: $(TOP)/5_1_grt.odb $(TOP)/pictures/5_1_grt.png $(TOP)/pictures/5_1_grt_congestion.png \
  flow/cluster/route.tcl flow/cluster/clock_figures.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(CLUSTER_GRADE_FILES) FORCE
	$(call stamp,$(LIBS_SS) $(LIBS_FF) $(SRAM_LIBS))

$(TOP)/5_2_route.def: $(TOP)/route.stamp
	$(top_env) $(call pnr_stage,flow/cluster/route.tcl,$(TOP)/logs/5_2_route.log)
	$(PNR_LOG_CHECK) $(TOP)/logs/5_2_route.log

$(TOP)/5_2_route.odb: $(TOP)/5_2_route.def

# hand-off files: database, DEF, netlist, parasitics and constraints
$(TOP)/final.stamp: $(TOP)/5_2_route.odb flow/cluster/finish.tcl $(TOP_SDC) $(CLUSTER_GRADE_FILES) FORCE
	$(call stamp,$(LIBS_SS) $(LIBS_FF) $(SRAM_LIBS))

$(TOP)/final/attn_cluster.def: $(TOP)/final.stamp
	$(top_env) $(call pnr_stage,flow/cluster/finish.tcl,$(TOP)/logs/6_final.log)
	$(PNR_LOG_CHECK) $(TOP)/logs/6_final.log

$(TOP)/final/attn_cluster.odb $(TOP)/final/attn_cluster.v $(TOP)/final/attn_cluster.sdc \
  $(TOP)/final/attn_cluster.spef: $(TOP)/final/attn_cluster.def

# GDS: the routed DEF streamed with the platform's layer map, with the kit's cells and the tile's own
# GDS merged in. The SRAMs have no layout in the kit and stay black boxes.

TILE_GDS := $(TILE)/final/attn_tile.gds

$(TOP)/final/attn_cluster.gds: $(TOP)/final/attn_cluster.def $(TILE_GDS) flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top attn_cluster \
	  $(addprefix --lef ,$(abspath $(TOP_LEFS))) $(addprefix --gds ,$(SC_GDS)) --block $(TILE_GDS) \
	  --allow-empty 'fakeram.*' --out $@.part > $(TOP)/logs/6_gds.log 2>&1 || { tail $(TOP)/logs/6_gds.log; exit 1; }
	mv $@.part $@
	tail -1 $(TOP)/logs/6_gds.log

# picture of the routed top for the documents
doc/images/$(TOP_LEVEL).png: $(TOP)/final/attn_cluster.def flow/cluster/picture.tcl
	mkdir -p $(@D)
	CLUSTER_LEFS='$(TOP_LEFS)' PICTURE_DEF=$< PICTURE_WIDTH=800 PICTURE_OUT=$@ \
	  $(DRAW) flow/cluster/picture.tcl > $(TOP)/logs/picture.log 2>&1 || { tail $(TOP)/logs/picture.log; exit 1; }

# the column alone, west of the tiles, for the derivative's floorplan notes
doc/images/$(TOP_LEVEL)_column.png: $(TOP)/final/attn_cluster.def flow/cluster/picture.tcl
	mkdir -p $(@D)
	CLUSTER_LEFS='$(TOP_LEFS)' PICTURE_DEF=$< PICTURE_WIDTH=400 PICTURE_AREA='0 0 62 190.08' PICTURE_OUT=$@ \
	  $(DRAW) flow/cluster/picture.tcl > $(TOP)/logs/picture_column.log 2>&1 || { tail $(TOP)/logs/picture_column.log; exit 1; }

# worst path between each pair of units of the placed top, with its logic depth
.PHONY: report-units-top
report-units-top: $(TOP)/3_place.odb
	IN_DB=$< UNIT_LIBS='$(LIBS_SS) $(SRAM_LIBS) $(TILE_LIB_SS)' UNIT_SDC=$(TOP_SDC) \
	  OUT_REPORT=$(TOP)/reports/place_unit_paths.rpt \
	  $(call pnr_stage,flow/unit_paths.tcl,$(TOP)/logs/unit_paths.log) > /dev/null
	cat $(TOP)/reports/place_unit_paths.rpt

# Worst read, write and enable paths of each SRAM of the routed top, at SS and FF with its extracted
# parasitics
.PHONY: report-sram-paths-top
report-sram-paths-top: $(TOP)/final/attn_cluster.def
	for corner in ss ff; do \
	  IN_DB=$(TOP)/final/attn_cluster.odb IN_SPEF=$(TOP)/final/attn_cluster.spef PATH_CORNER=$$corner PATH_SDC=$(TOP_SDC) \
	    PATH_LIBS="$$(if [ $$corner = ss ]; then echo '$(LIBS_SS) $(SRAM_LIBS) $(TILE_LIB_SS)'; \
	      else echo '$(LIBS_FF) $(SRAM_LIBS) $(TILE_LIB_FF)'; fi)" \
	    OUT_REPORT=$(TOP)/reports/sram_paths_$$corner.rpt \
	    $(call pnr_stage,flow/cluster/sram_paths.tcl,$(TOP)/logs/sram_paths_$$corner.log) > /dev/null || exit 1; \
	  echo "$$corner:"; cat $(TOP)/reports/sram_paths_$$corner.rpt; \
	done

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
