# Torus-ATTN: FP8 attention cluster on ASAP7. Tools for each step are set in tools/tools.mk.

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE

# platform
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
# speed grade
# 1000 is the released 1.0 GHz grade, 1200 the 1.2 GHz grade. Each has its own design files, sign-off
# configurations and build folders (build/attn_tile_1200 and so on), from the same RTL and flow scripts.
GRADE ?= 1000
ifeq ($(GRADE),1000)
GRADE_NAME :=
CORE_PERIOD := 1000
else ifeq ($(GRADE),1200)
GRADE_NAME := _1200
CORE_PERIOD := 833
else
$(error GRADE is 1000 or 1200)
endif
# The SDC reads the period from here, and the tile's flow the grade's own settings.
export CORE_PERIOD
TILE_GRADE_SETTINGS := $(wildcard flow/tile/grade$(GRADE_NAME).tcl)
export TILE_GRADE_SETTINGS
TILE_DESIGN := designs/attn_tile$(GRADE_NAME).json
TOP_DESIGN := $(if $(GRADE_NAME),designs/attn_cluster$(GRADE_NAME).json,design.json)
TILE_CONFIG := signoff/attn_tile$(GRADE_NAME).toml
TOP_CONFIG := signoff/attn_cluster$(GRADE_NAME).toml
# derivative
# kv256 is the 1.0 GHz cluster with each K/V buffer on one 256x256 SRAM: a top level of its own
# (attn_cluster_kv256, build/attn_cluster_kv256) over the released 1.0 GHz tile, with its own design
# file, constraints, column settings and sign-off configuration. lp is the power-recovery revision of
# the 1.0 GHz top (attn_cluster_lp), with each SRAM clock gated by its chip enable, over the same tile.
# TOP_LEVEL names the top's folders.
DERIVATIVE ?=
ifeq ($(DERIVATIVE),)
TOP_LEVEL := attn_cluster$(GRADE_NAME)
else ifeq ($(DERIVATIVE)-$(GRADE),kv256-1000)
TOP_LEVEL := attn_cluster_kv256
TOP_DESIGN := designs/$(TOP_LEVEL).json
TOP_CONFIG := signoff/$(TOP_LEVEL).toml
else ifeq ($(DERIVATIVE)-$(GRADE),lp-1000)
TOP_LEVEL := attn_cluster_lp
TOP_DESIGN := designs/$(TOP_LEVEL).json
TOP_CONFIG := signoff/$(TOP_LEVEL).toml
else
$(error DERIVATIVE is empty, or kv256 or lp with GRADE=1000)
endif
LEVEL_NAME := $(patsubst attn_cluster%,%,$(TOP_LEVEL))
# set only on the level named
KV256 := $(filter kv256,$(DERIVATIVE))
LP := $(filter lp,$(DERIVATIVE))

# Synthesis maps to RVT and LVT. The 1.0 GHz grade's layout keeps to these two, so the leakage target
# (SLVT at most 25% of cells) holds there by construction. The 1.2 GHz grade's timing repair may also
# swap cells on late paths to SLVT, and the cell-mix check holds that share to the target.
VT_FLAVORS := R L $(if $(GRADE_NAME),SL)
SYNTH_VT_FLAVORS := R L
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SC_GDS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# corner_libs(corner, flavors)
corner_libs = $(foreach vt,$(or $(2),$(VT_FLAVORS)), \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
LIBS_SS := $(strip $(call corner_libs,SS))
LIBS_TT := $(strip $(call corner_libs,TT))
LIBS_FF := $(strip $(call corner_libs,FF))
SYNTH_LIBS_SS := $(strip $(call corner_libs,SS,$(SYNTH_VT_FLAVORS)))
CLOCK_GATE := ICGx1_ASAP7_75t_R
# Small cells that crowd the pins, flops without a scan twin, latches, the larger clock gates, and LVT
# flops (the scan flop is RVT) are left out of synthesis and repair.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* SDF* DHLx* DLLx* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQN*_L DFFLQN*_L $(if $(GRADE_NAME),DFFHQN*_SL DFFLQN*_SL)
export PLATFORM_DIR TECH_LEF SC_LEFS LIBS_SS LIBS_TT LIBS_FF DONT_USE

# open tools for the GDS and the congestion map
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init

# stamp(settings): changes only when the content of the prerequisites, or the settings, change. Levels
# built side by side share the tile's stamps, so each make writes its own temporary file.
define stamp
@mkdir -p $(@D)
@new=$@.$$$$.new; { sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $$new; \
  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# synthesize(top, folder, rtl, sdc, macro libraries, black boxes)
synthesize = mkdir -p $(2) && SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL='$(3)' SYNTH_SDC=$(4) \
  SYNTH_LIBS='$(SYNTH_LIBS_SS) $(5)' SYNTH_BLACKBOX='$(6)' SYNTH_DONT_USE='$(DONT_USE)' \
  SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_THREADS=$(THREADS) $(call SYNTHESIZE,$(2)) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

# ---------------------------------------------------------------- tile
TILE := build/attn_tile$(GRADE_NAME)
TILE_SDC := constraints/attn_tile_func.sdc
TILE_RTL ?= $(or $(call rtl_files,$(TILE_DESIGN)),rtl/attn_pkg.sv rtl/attn_tile.sv)
# Synthesis finds modules missing from the list in rtl/, so without the list every file counts.
TILE_RTL_INPUTS := $(TILE_RTL) $(or $(wildcard $(TILE_DESIGN)),$(wildcard rtl/*.sv))
TILE_FLOW := flow/tile/settings.tcl flow/tile/libraries.tcl $(TILE_GRADE_SETTINGS) $(if $(GRADE_NAME),flow/spares.tcl)
TILE_VIEWS := $(TILE)/views
TILE_FINAL := $(TILE)/final
tile_env = DESIGN=attn_tile FLOW_SDC=$(TILE_SDC) REPORTS=$(TILE)/reports

.PHONY: synth-tile floorplan-tile pdn-tile place-tile cts-tile grt-tile route-tile \
  final-tile congestion-tile views-tile equiv-tile check-floorplan-tile \
  check-floorplan-tile-fault early-tile

synth-tile: $(TILE)/synth/attn_tile.v
floorplan-tile: $(TILE)/1_floorplan.odb
pdn-tile: $(TILE)/2_pdn.odb
place-tile: $(TILE)/3_place.odb
cts-tile: $(TILE)/4_cts.odb
grt-tile: $(TILE)/5_1_grt.odb
route-tile: $(TILE)/5_2_route.odb
final-tile: $(TILE_FINAL)/attn_tile.odb $(TILE_FINAL)/attn_tile.gds
congestion-tile: $(TILE)/pictures/5_1_grt_congestion.png
views-tile: $(TILE_VIEWS)/attn_tile.lef $(TILE_VIEWS)/attn_tile_ss.lib $(TILE_VIEWS)/attn_tile_tt.lib \
  $(TILE_VIEWS)/attn_tile_ff.lib

# synthesis
$(TILE)/synth/stamp: $(TILE_RTL_INPUTS) tools/synth.tcl $(TILE_SDC) FORCE
	$(call stamp,$(SYNTH_LIBS_SS) $(DONT_USE) $(CLOCK_GATE) $(CORE_PERIOD))

$(TILE)/synth/attn_tile.v: $(TILE)/synth/stamp
	$(call synthesize,attn_tile,$(@D),$(TILE_RTL),$(TILE_SDC))
	grep -h '^Note: \[FLOW-040\]' $(@D)/synth.log

# floorplan, with the scan flops swapped in
$(TILE)/floorplan.stamp: $(TILE)/synth/attn_tile.v flow/tile/floorplan.tcl flow/tile/scan.tcl $(TILE_FLOW) \
  $(TILE_SDC) FORCE
	$(call stamp,$(TECH_LEF) $(SC_LEFS) $(LIBS_SS))

$(TILE)/1_floorplan.odb: $(TILE)/floorplan.stamp
	mkdir -p $(TILE)/logs
	$(tile_env) NETLIST=$(TILE)/synth/attn_tile.v OUT_DB=$@ OUT_DEF=$(TILE)/1_floorplan.def \
	  $(call pnr_stage,flow/tile/floorplan.tcl,$(TILE)/logs/1_floorplan.log)
	$(PNR_LOG_CHECK) $(TILE)/logs/1_floorplan.log

# power grid
$(TILE)/pdn.stamp: $(TILE)/1_floorplan.odb flow/tile/pdn.tcl $(TILE_FLOW) FORCE
	$(call stamp)

$(TILE)/2_pdn.odb: $(TILE)/pdn.stamp
	$(tile_env) IN_DB=$(TILE)/1_floorplan.odb OUT_DB=$@ \
	  $(call pnr_stage,flow/tile/pdn.tcl,$(TILE)/logs/2_pdn.log)
	$(PNR_LOG_CHECK) $(TILE)/logs/2_pdn.log

# placement, with the scan chains stitched
$(TILE)/place.stamp: $(TILE)/2_pdn.odb flow/tile/place.tcl flow/tile/scan.tcl flow/tile/late_units.tcl \
  $(TILE_FLOW) $(TILE_SDC) FORCE
	$(call stamp,$(LIBS_SS) $(DONT_USE))

$(TILE)/3_place.odb: $(TILE)/place.stamp
	$(tile_env) IN_DB=$(TILE)/2_pdn.odb OUT_DB=$@ OUT_DEF=$(TILE)/3_place.def OUT_NETLIST=$(TILE)/3_place.v \
	  $(call pnr_stage,flow/tile/place.tcl,$(TILE)/logs/3_place.log)
	$(PNR_LOG_CHECK) $(TILE)/logs/3_place.log

$(TILE)/3_place.def $(TILE)/3_place.v $(TILE)/1_floorplan.def: $(TILE)/3_place.odb

# clock tree, with timing repaired against it
$(TILE)/cts.stamp: $(TILE)/3_place.odb flow/tile/cts.tcl flow/tile/reports.tcl $(TILE_FLOW) $(TILE_SDC) FORCE
	$(call stamp,$(LIBS_SS) $(LIBS_FF) $(DONT_USE))

$(TILE)/4_cts.odb: $(TILE)/cts.stamp
	$(tile_env) IN_DB=$(TILE)/3_place.odb OUT_DB=$@ OUT_DEF=$(TILE)/4_cts.def \
	  $(call pnr_stage,flow/tile/cts.tcl,$(TILE)/logs/4_cts.log)
	$(PNR_LOG_CHECK) $(TILE)/logs/4_cts.log

$(TILE)/4_cts.def: $(TILE)/4_cts.odb

# global route, with timing repaired on the routes
$(TILE)/grt.stamp: $(TILE)/4_cts.odb flow/tile/global_route.tcl flow/tile/reports.tcl $(TILE_FLOW) $(TILE_SDC) \
  FORCE
	$(call stamp,$(LIBS_SS) $(LIBS_FF) $(DONT_USE))

$(TILE)/5_1_grt.odb: $(TILE)/grt.stamp
	$(tile_env) IN_DB=$(TILE)/4_cts.odb OUT_DB=$@ OUT_DEF=$(TILE)/5_1_grt.def \
	  $(call pnr_stage,flow/tile/global_route.tcl,$(TILE)/logs/5_1_grt.log)
	$(PNR_LOG_CHECK) $(TILE)/logs/5_1_grt.log

$(TILE)/5_1_grt.def: $(TILE)/5_1_grt.odb

# detailed route and fill
$(TILE)/route.stamp: $(TILE)/5_1_grt.odb flow/tile/route.tcl flow/tile/reports.tcl $(TILE_FLOW) $(TILE_SDC) FORCE
	$(call stamp,$(LIBS_SS) $(LIBS_FF))

$(TILE)/5_2_route.odb: $(TILE)/route.stamp
	$(tile_env) IN_DB=$(TILE)/5_1_grt.odb OUT_DB=$@ OUT_DEF=$(TILE)/5_2_route.def \
	  $(call pnr_stage,flow/tile/route.tcl,$(TILE)/logs/5_2_route.log)
	$(PNR_LOG_CHECK) $(TILE)/logs/5_2_route.log

$(TILE)/5_2_route.def: $(TILE)/5_2_route.odb

# hand-off files, and the GDS with the kit's cell layouts
$(TILE)/finish.stamp: $(TILE)/5_2_route.odb flow/tile/finish.tcl $(TILE_FLOW) $(TILE_SDC) FORCE
	$(call stamp,$(LIBS_SS))

$(TILE_FINAL)/attn_tile.odb: $(TILE)/finish.stamp
	$(tile_env) IN_DB=$(TILE)/5_2_route.odb FINAL=$(TILE_FINAL) \
	  $(call pnr_stage,flow/tile/finish.tcl,$(TILE)/logs/6_finish.log)
	$(PNR_LOG_CHECK) $(TILE)/logs/6_finish.log

$(TILE_FINAL)/attn_tile.def $(TILE_FINAL)/attn_tile.v $(TILE_FINAL)/attn_tile.spef $(TILE_FINAL)/attn_tile.sdc: \
  $(TILE_FINAL)/attn_tile.odb

$(TILE_FINAL)/attn_tile.gds: $(TILE_FINAL)/attn_tile.def flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top attn_tile \
	  $(addprefix --lef ,$(TECH_LEF) $(SC_LEFS)) $(addprefix --gds ,$(SC_GDS)) --out $@.part > $(TILE)/logs/6_gds.log 2>&1 \
	  || { tail -5 $(TILE)/logs/6_gds.log; exit 1; }
	mv -f $@.part $@

# congestion map of the global route, to look at before the detailed route
$(TILE)/pictures/5_1_grt_congestion.png: $(TILE)/5_1_grt.def flow/tile/congestion.tcl flow/tile/settings.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_OUT=$(abspath $@) $(PICTURE) flow/tile/congestion.tcl \
	  > $(TILE)/logs/congestion_picture.log 2>&1 || { tail -5 $(TILE)/logs/congestion_picture.log; exit 1; }

# abstract views for the top, one session for each corner, from the routed tile
TILE_VIEW_DB ?= $(TILE_FINAL)/attn_tile.odb

$(TILE)/views.stamp: $(TILE_VIEW_DB) flow/tile/views.tcl $(TILE_FLOW) $(TILE_SDC) FORCE
	$(call stamp,$(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

$(TILE_VIEWS)/attn_tile.lef: $(TILE)/views.stamp
	mkdir -p $(@D)
	$(tile_env) IN_DB=$(TILE_VIEW_DB) VIEW=lef OUT_VIEW=$@ \
	  $(call pnr_stage,flow/tile/views.tcl,$(TILE)/logs/views_lef.log)

$(TILE_VIEWS)/attn_tile_%.lib: $(TILE)/views.stamp
	mkdir -p $(@D)
	$(tile_env) IN_DB=$(TILE_VIEW_DB) VIEW=lib CORNER=$* OUT_VIEW=$@ \
	  $(call pnr_stage,flow/tile/views.tcl,$(TILE)/logs/views_$*.log)
	$(PNR_LOG_CHECK) $(TILE)/logs/views_$*.log

# equivalence of the placed netlist with the RTL
equiv-tile: $(TILE)/3_place.v
	EQUIV_LIBS='$(LIBS_SS)' $(EQUIVALENCE) $(TILE)/equiv attn_tile $(TILE)/3_place.v $(TILE)/synth/hints \
	  rst_n 0 clk_core -- $(TILE_RTL)

# floorplan and scan targets, on the floorplan and on the placed tile
check-floorplan-tile: $(TILE)/3_place.def
	CHECK_STAGE=floorplan CHECK_DEF=$(TILE)/1_floorplan.def \
	  $(call pnr_stage,flow/tile/check_floorplan.tcl,$(TILE)/logs/check_floorplan.log)
	CHECK_STAGE=place CHECK_DEF=$(TILE)/3_place.def \
	  $(call pnr_stage,flow/tile/check_floorplan.tcl,$(TILE)/logs/check_place.log)

# The same check on a copy with stream_out_data[5] moved two tracks north must fail.
check-floorplan-tile-fault: $(TILE)/3_place.def
	mkdir -p $(TILE)/fault
	awk '/^ *- stream_out_data\[5\] / { pin = 1 } \
	  pin && /(PLACED|FIXED) \(/ { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 2) += 96; break }; pin = 0 } \
	  { print }' $< > $(TILE)/fault/moved_pin.def
	! cmp -s $< $(TILE)/fault/moved_pin.def
	if CHECK_STAGE=place CHECK_DEF=$(TILE)/fault/moved_pin.def \
	  $(call pnr_stage,flow/tile/check_floorplan.tcl,$(TILE)/logs/check_fault.log); then \
	  echo "check_floorplan passed a moved pin"; exit 1; fi
	grep -q 'stream_out_data\[5\]' $(TILE)/logs/check_fault.log

# worst path between each pair of units of the placed tile, with its logic depth
.PHONY: report-units-tile
report-units-tile: $(TILE)/3_place.odb
	IN_DB=$< UNIT_LIBS='$(LIBS_SS)' UNIT_SDC=$(TILE_SDC) OUT_REPORT=$(TILE)/reports/place_unit_paths.rpt \
	  $(call pnr_stage,flow/unit_paths.tcl,$(TILE)/logs/unit_paths.log) > /dev/null
	cat $(TILE)/reports/place_unit_paths.rpt

early-tile: $(TILE)/3_place.def
	signoff run -j $(THREADS) $(TILE_CONFIG) --early $(TILE)/3_place.def --out build/ci/tile$(GRADE_NAME)_early

# ---------------------------------------------------------------- top
# The top's stages (synth-top, floorplan-top, place-top, ...) are defined by its own fragment, which sets
# TOP_NETLIST to its synthesized netlist. The early check of the top reads the placed DEF, whose scan
# chains are stitched, and the tile views of every corner.
-include flow/cluster/cluster.mk

.PHONY: early-top
early-top: place-top views-tile
	signoff run -j $(THREADS) $(TOP_CONFIG) --early $(TOP)/3_place.def --out build/ci/cluster$(LEVEL_NAME)_early

# ---------------------------------------------------------------- pictures
# Layout pictures for the documents, drawn by OpenROAD from the DEF
.PHONY: pictures
pictures: doc/images/attn_tile$(GRADE_NAME).png

doc/images/attn_tile$(GRADE_NAME).png: $(TILE_FINAL)/attn_tile.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_WIDTH=600 PICTURE_PNG=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(TILE)/logs/picture.log 2>&1

# ---------------------------------------------------------------- CI
.PHONY: ci ci-steps bench-tile bench-top
bench-tile:
	signoff run -j $(THREADS) $(TILE_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/tile$(GRADE_NAME)_bench
bench-top:
	signoff run -j $(THREADS) $(TOP_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/cluster$(LEVEL_NAME)_bench

# The model's own checks, and the committed vectors against their generator
.PHONY: model-check
model-check:
	python3 -B -m unittest model.test_model
	python3 -B model/gen_cases.py --check

# Own checks on what the flow left, after the stages they read
.PHONY: ci-checks
ci-checks: place-tile place-top views-tile
	$(MAKE) check-cellmix-tile check-cellmix-top check-tile-links check-scan-tile check-fourstate check-selftest

# The mutant runs take longest, so the benches go beside the flow.
ci:
	$(MAKE) --keep-going -j 3 ci-steps

ci-steps: bench-tile bench-top model-check place-tile equiv-tile early-tile early-top check-floorplan-tile \
  check-floorplan-tile-fault place-top check-channels-top check-channels-top-fault ci-checks ci-grade ci-eco \
  ci-kv256 ci-lp

# The 1.2 GHz grade: the bench on its RTL and period at both levels, placement with the equivalence of the
# placed tile, and the early sign-off of both levels, one after the other beside the 1.0 GHz grade's steps.
.PHONY: ci-grade ci-grade-steps bench-grade
ci-grade:
	$(MAKE) --keep-going ci-grade-steps GRADE=1200

ci-grade-steps: bench-grade place-tile equiv-tile early-tile check-floorplan-tile early-top check-channels-top

bench-grade:
	signoff run -j $(THREADS) $(TILE_CONFIG) --only lock,design,bench --out build/ci/tile$(GRADE_NAME)_bench
	signoff run -j $(THREADS) $(TOP_CONFIG) --only lock,design,bench --out build/ci/cluster$(GRADE_NAME)_bench

# Revision 2 of the 1.2 GHz grade: its patches applied to a copy, and the bench on that copy
.PHONY: bench-eco
bench-eco: eco-src
	signoff run -j $(THREADS) $(ECO_CONFIG) --only lock,design,bench --out build/ci/cluster_1200_eco1_bench

# then the clk_core cycles between groups in the revision's runs, once its copy is made
.PHONY: ci-eco
ci-eco: bench-eco
	$(MAKE) --keep-going eco-group-gap eco-group-gap-selftest

# The 256x256 derivative: its constraints against their generator, the bench with coverage and mutants
# on its RTL, its top through placement over the 1.0 GHz grade's tile, the early sign-off, and the
# column, outline and channel checks with their self-tests, once the 1.0 GHz grade's top is placed.
.PHONY: ci-kv256 ci-kv256-steps
ci-kv256: place-top views-tile
	$(MAKE) --keep-going ci-kv256-steps DERIVATIVE=kv256

ci-kv256-steps: check-derived-sdc check-derived-sdc-selftest bench-top early-top check-channels-top \
  check-channels-top-fault ci-kv256-column check-kv-enables check-kv-enables-selftest

# The column checks read the placed DEF, which they never build themselves.
.PHONY: ci-kv256-column
ci-kv256-column: place-top
	$(MAKE) check-column check-column-selftest

# The power-recovery revision: the bench with the read-timing checker, coverage and mutants on its RTL,
# the checker's self-test, the SRAM clock edges against the chip-enable cycles, its top through
# placement over the 1.0 GHz grade's tile, the early sign-off, and the channel and column checks, each
# with its self-test, once the 1.0 GHz grade's top is placed.
.PHONY: ci-lp ci-lp-steps ci-lp-column
ci-lp: place-top views-tile
	$(MAKE) --keep-going ci-lp-steps DERIVATIVE=lp

ci-lp-steps: bench-top check-read-timing-selftest check-sram-clocks check-sram-clocks-selftest early-top \
  check-channels-top check-channels-top-fault ci-lp-column

ci-lp-column: place-top
	$(MAKE) check-gated-column check-gated-column-selftest

# ---------------------------------------------------------------- grades
# Each target of the 1.2 GHz grade is the 1.0 GHz grade's name with -1200, as place-tile-1200 or
# signoff-1200.
%-1200: FORCE
	$(MAKE) $* GRADE=1200

# Each target of the 256x256 derivative is the 1.0 GHz grade's name with -kv256, as place-top-kv256.
%-kv256: FORCE
	$(MAKE) $* DERIVATIVE=kv256

# Each target of the power-recovery revision is the 1.0 GHz grade's name with -lp, as place-top-lp.
%-lp: FORCE
	$(MAKE) $* DERIVATIVE=lp

include checks/checks.mk
include checks/flat/flat.mk

# ---------------------------------------------------------------- sign-off and hand-off
# Every level from the RTL to GDS, the sign-off command at each level, then the project's own checks on
# the final files, revision 2's too in the 1.2 GHz grade. The tile runs first, since the top's levels
# check reads the tile's run. A level that fails does not stop the others, and make still ends in
# failure.
SIGNOFF_OUT := build/signoff
# --release for the release bars, under which nothing may stand open
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-levels signoff-tile signoff-top signoff-checks handoff
signoff:
	$(MAKE) --keep-going signoff-levels signoff-checks $(if $(GRADE_NAME),signoff-eco-checks)

signoff-levels: signoff-top

signoff-tile: final-tile views-tile
	signoff run -j $(THREADS) $(TILE_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/attn_tile$(GRADE_NAME)

# The derivative's top reads the released tile's run, which signoff-tile of the 1.0 GHz grade makes.
signoff-top: $(if $(DERIVATIVE),final-tile views-tile,signoff-tile) gds-top
	$(if $(DERIVATIVE),test -s $(SIGNOFF_OUT)/attn_tile/report.json || \
	  { echo "signoff-top: the tile's sign-off run is missing; make signoff-tile first"; exit 1; })
	signoff run -j $(THREADS) $(TOP_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP_LEVEL)

signoff-checks: signoff-top
	$(MAKE) --keep-going checks check-scan-top check-selftest check-scan-clock-selftest \
	  CHECK_TILE_NETLIST=$(TILE_FINAL)/attn_tile.v CHECK_TILE_DEF=$(TILE_FINAL)/attn_tile.def \
	  CHECK_TOP_NETLIST=$(TOP)/final/attn_cluster.v CHECK_TOP_DEF=$(TOP)/final/attn_cluster.def
	$(MAKE) --keep-going check-flat check-flat-selftest FLAT_STAGE=final

include flow/handoff.mk
include flow/eco/eco.mk
