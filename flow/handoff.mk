# Hand-off to chip integration and the release, included at the end of the Makefile

HANDOFF ?= build/handoff$(LEVEL_NAME)
RELEASE ?= build/release$(LEVEL_NAME)
TOP_FINAL := $(TOP)/final
TOP_VIEWS ?= $(TOP)/views
TIMER ?= sta -no_splash -exit
OPENROAD ?= openroad -exit -no_init -no_splash -threads $(THREADS)
upper = $(shell echo $(1) | tr a-z A-Z)

# ---------------------------------------------------------------- cluster views
# The cluster's own abstract, Liberty and SDC, for a chip that places 32 clusters. Every view is
# written from the routed database, or its DEF, and the SPEF that the finish stage wrote.
top_view_env = IN_DB=$(TOP_FINAL)/attn_cluster.odb IN_SPEF=$(TOP_FINAL)/attn_cluster.spef SRAM_MACROS='$(SRAM_MACROS)'
top_view_libs = $(LIBS_$(call upper,$(1))) $(SRAM_LIBS) $(TILE_VIEWS)/attn_tile_$(1).lib

.PHONY: views-top
views-top: $(TOP_VIEWS)/attn_cluster.lef $(TOP_VIEWS)/attn_cluster_ss.lib $(TOP_VIEWS)/attn_cluster_ff.lib \
  $(TOP_VIEWS)/attn_cluster_func.sdc $(TOP_VIEWS)/attn_cluster_shift.sdc

$(TOP_VIEWS)/views.stamp: $(TOP_FINAL)/attn_cluster.odb $(TOP_FINAL)/attn_cluster.def $(TOP_FINAL)/attn_cluster.spef \
  $(TOP_FINAL)/attn_cluster.v flow/cluster/views.tcl flow/cluster/write_sdc.tcl flow/cluster/sdc_reads.tcl $(TOP_SDC) \
  $(TOP_SHIFT_SDC) $(TILE_VIEWS)/attn_tile_ss.lib $(TILE_VIEWS)/attn_tile_ff.lib FORCE
	$(call stamp,$(LIBS_SS) $(LIBS_FF) $(SRAM_LIBS))

$(TOP_VIEWS)/attn_cluster.lef: $(TOP_VIEWS)/views.stamp
	mkdir -p $(TOP_VIEWS)/logs
	$(top_view_env) VIEW=lef OUT_VIEW=$@ \
	  $(call pnr_stage,flow/cluster/views.tcl,$(TOP_VIEWS)/logs/views_lef.log)
	$(PNR_LOG_CHECK) $(TOP_VIEWS)/logs/views_lef.log

# Liberty of one corner, from the functional SDC without its port drivers
$(TOP_VIEWS)/attn_cluster_%.lib: $(TOP_VIEWS)/views.stamp
	mkdir -p $(TOP_VIEWS)/logs
	$(top_view_env) VIEW=lib CORNER=$* CLUSTER_LIBS='$(call top_view_libs,$*)' MODE_SDC=$(TOP_SDC) \
	  LIB_SDC=$(TOP_VIEWS)/logs/views_$*.sdc OUT_VIEW=$@ \
	  $(call pnr_stage,flow/cluster/views.tcl,$(TOP_VIEWS)/logs/views_$*.log)
	$(PNR_LOG_CHECK) $(TOP_VIEWS)/logs/views_$*.log

# SDC of one mode as the timer writes it, with every call of the sign-off procedures resolved, since the chip's timer
# has no copy of it. The router's timer picked reference registers behind clock gates whose test enable
# is held high in shift, which OpenSTA leaves unclocked, so 579 endpoints lost their constraints there.
# OpenROAD writes it instead, from the routed DEF (tools/logs/views_cluster_sdc.txt).
# The written SDC must name none of those procedures, a plain timer must read it without a
# message, and check_setup and the worst slacks must come out as with the source SDC.
sdc_reads = CLUSTER_LIBS_SLOW='$(call top_view_libs,ss)' CLUSTER_LIBS_FAST='$(call top_view_libs,ff)' \
  IN_NETLIST=$(TOP_FINAL)/attn_cluster.v \
  IN_SPEF=$(TOP_FINAL)/attn_cluster.spef $(TIMER) flow/cluster/sdc_reads.tcl
sdc_figures = grep -E '^(Warning: There are|tns|wns|worst slack)' $(1)

# The level's constraints of each mode: constraints/attn_cluster_MODE.sdc, or the derivative's own.
TOP_SDC_BASE := $(TOP_SDC:_func.sdc=)

$(TOP_VIEWS)/attn_cluster_%.sdc: $(TOP_VIEWS)/views.stamp $(TOP_SDC_BASE)_%.sdc
	mkdir -p $(TOP_VIEWS)/logs
	IN_DEF=$(TOP_FINAL)/attn_cluster.def IN_SPEF=$(TOP_FINAL)/attn_cluster.spef CLUSTER_LEFS='$(TOP_LEFS)' \
	  CLUSTER_LIBS_SLOW='$(call top_view_libs,ss)' CLUSTER_LIBS_FAST='$(call top_view_libs,ff)' \
	  MODE_SDC=$(TOP_SDC_BASE)_$*.sdc OUT_SDC=$@.part \
	  $(OPENROAD) flow/cluster/write_sdc.tcl > $(TOP_VIEWS)/logs/write_sdc_$*.log 2>&1 \
	  || { tail -5 $(TOP_VIEWS)/logs/write_sdc_$*.log; exit 1; }
	if grep -nE 'at_mean_arrival|mean_clock_arrival|clock_arrival|sdc\.tcl|^ *source ' $@.part; then \
	  echo "$@: the written SDC still calls a sign-off procedure"; exit 1; fi
	IN_SDC=$@.part $(sdc_reads) > $(TOP_VIEWS)/logs/sdc_reads_$*.log 2>&1
	grep -q '^sdc: read$$' $(TOP_VIEWS)/logs/sdc_reads_$*.log
	if sed -n '/^sdc: reading/,/^sdc: read$$/p' $(TOP_VIEWS)/logs/sdc_reads_$*.log | grep -E 'Warning|Error'; then \
	  echo "$@: the timer did not read it cleanly"; exit 1; fi
	IN_SDC=$(TOP_SDC_BASE)_$*.sdc AFTER_TREE=1 $(sdc_reads) > $(TOP_VIEWS)/logs/sdc_source_$*.log 2>&1
	diff <($(call sdc_figures,$(TOP_VIEWS)/logs/sdc_source_$*.log)) \
	  <($(call sdc_figures,$(TOP_VIEWS)/logs/sdc_reads_$*.log))
	$(call sdc_figures,$(TOP_VIEWS)/logs/sdc_reads_$*.log)
	mv -f $@.part $@

# ---------------------------------------------------------------- hand-off
# What chip integration takes, in one folder with its checksums. ASAP7 has one set of extraction rules,
# so each level has one SPEF, which serves SS, TT and FF alike. The cluster's Liberty comes at SS and
# FF, and its arcs through the SRAMs rest on their typical-only views.
HANDOFF_FILES := $(TILE_VIEWS)/attn_tile.lef $(TILE_VIEWS)/attn_tile_ss.lib $(TILE_VIEWS)/attn_tile_tt.lib \
  $(TILE_VIEWS)/attn_tile_ff.lib $(TILE_FINAL)/attn_tile.v $(TILE_FINAL)/attn_tile.spef $(TILE_FINAL)/attn_tile.gds \
  $(TOP_FINAL)/attn_cluster.gds $(TOP_FINAL)/attn_cluster.v $(TOP_FINAL)/attn_cluster.spef \
  $(TOP_VIEWS)/attn_cluster_func.sdc $(TOP_VIEWS)/attn_cluster_shift.sdc $(TOP_VIEWS)/attn_cluster.lef \
  $(TOP_VIEWS)/attn_cluster_ss.lib $(TOP_VIEWS)/attn_cluster_ff.lib
# The 1.2 GHz grade's layouts carry spare cells, listed by instance, cell and place, and so does the
# derivative's top (its tile is release 1.0's, which has none).
HANDOFF_FILES += $(if $(GRADE_NAME),$(TILE_FINAL)/attn_tile_spares.txt) \
  $(if $(GRADE_NAME)$(DERIVATIVE),$(TOP_FINAL)/attn_cluster_spares.txt)

# The 1.2 GHz grade's LEF abstracts must equal the 1.0 GHz grade's, pin for pin, and the derivative's
# top abstract release 1.0's.
.PHONY: handoff
handoff: $(HANDOFF_FILES) $(if $(GRADE_NAME),check-lef-grades) $(if $(DERIVATIVE),check-lef-derivative)
	rm -rf $(HANDOFF).part
	mkdir -p $(HANDOFF).part
	cp $(HANDOFF_FILES) $(HANDOFF).part/
	cd $(HANDOFF).part && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS
	if [ -e $(HANDOFF) ]; then test -f $(HANDOFF)/SHA256SUMS && rm -rf $(HANDOFF); fi
	mv $(HANDOFF).part $(HANDOFF)
	ls -l $(HANDOFF)

# ---------------------------------------------------------------- release
# From a clean checkout, for each grade: sign-off at both levels with the release bars, where nothing
# may stand open and each level's figures must agree with runs/signoff.csv, the project's own checks,
# the hand-off, and the inputs of the release record. The figures are recorded beforehand, in whole
# runs of their own.
# The two grades run side by side, two jobs of THREADS threads at a time in all. Their layouts and views
# come first, since the 1.2 GHz grade's hand-off compares its abstracts with the 1.0 GHz grade's.
.PHONY: release release-layout release-grade release-record
# Revision 2 of the 1.2 GHz grade is changed from that grade's layout, signs off within the grade's
# sign-off after its tile, and has its own hand-off and record; three jobs run at a time here. The
# 256x256 derivative's top and the power-recovery revision's are laid out over the 1.0 GHz grade's tile
# beside revision 2's views, and sign off last, side by side, since their levels check reads the tile's
# release run.
release:
	git diff --quiet HEAD || { git status --short --untracked-files=no; echo "release: the checkout has changes"; exit 1; }
	$(MAKE) -j2 release-layout release-layout-1200
	$(MAKE) -j3 eco-views release-layout-kv256 release-layout-lp
	$(MAKE) -j3 release-grade release-grade-1200
	$(MAKE) -j2 release-grade-kv256 release-grade-lp

release-layout: final-tile views-tile gds-top views-top

release-grade:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
	$(MAKE) handoff
	$(MAKE) release-record
	$(if $(GRADE_NAME),$(MAKE) eco-release)

RELEASE_LEVELS ?= attn_tile$(GRADE_NAME) $(TOP_LEVEL)
release-record:
	python3 -B flow/release_record.py --signoff $(SIGNOFF_OUT) --handoff $(HANDOFF) --out $(RELEASE) \
	  --files $(HANDOFF_FILES) -- $(RELEASE_LEVELS)
