# Revision 2 of the 1.2 GHz grade: a metal-only change of the released top (attn_cluster_1200_eco1)

ECO := build/attn_cluster_1200_eco1
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_DESIGN := designs/attn_cluster_1200_eco1.json
ECO_CONFIG := signoff/attn_cluster_1200_eco1.toml
# the spare map; another map serves a trial in a folder of its own (ECO=...)
ECO_SPARES ?= eco/rev2_spares.txt

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# The released RTL and bench stay as they are. The revision's sources are a copy with the patches
# applied, which fails on any hunk that does not apply exactly. The stamp holds the copied RTL's
# checksums too, so that the revision is synthesized again after a change of the released RTL.
$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	sha256sum $(ECO_PATCHES) $(ECO_SRC)/rtl/*.sv > $@

# The layout steps need the 1.2 GHz grade's settings, so from the default grade they call make again.
ifneq ($(GRADE),1200)
eco-%: FORCE
	$(MAKE) eco-$* GRADE=1200
else

# The revision's RTL synthesized as the released grade's top was, against the released tile views.
# The layout does not use this netlist's gates: it is the reference of the equivalence check.
ECO_RTL = $(call rtl_files,$(ECO_DESIGN))

.PHONY: eco-synth eco-layout eco-gds
eco-synth: $(ECO)/synth/attn_cluster.v
eco-layout: $(ECO)/final/attn_cluster.def
eco-gds: $(ECO)/final/attn_cluster.gds

$(ECO)/synth/stamp: $(ECO_SRC)/applied tools/synth.tcl $(TOP_SDC) $(TILE_LIB_SS) FORCE
	$(call stamp,$(SYNTH_LIBS_SS) $(SRAM_LIBS) $(DONT_USE) $(CLOCK_GATE) $(CORE_PERIOD) $(ECO_RTL))

$(ECO)/synth/attn_cluster.v: $(ECO)/synth/stamp
	$(call synthesize,attn_cluster,$(@D),$(ECO_RTL),$(TOP_SDC),$(SRAM_LIBS) $(TILE_LIB_SS),attn_tile)

# The change on the released grade's final database, in four steps: the spare map's connections, the
# cut of branches below V4 that lost their pin, the route of the changed nets on M2 to M4 in a scratch
# layout where every other net is fixed, and the splice of that wiring into the edited layout.
ECO_LAYOUT := $(ECO)/layout
eco_env = ECO_LEFS='$(TOP_LEFS)' ECO_NETS=$(ECO_LAYOUT)/eco_nets.txt

$(ECO_LAYOUT)/stamp: $(TOP)/final/attn_cluster.odb $(ECO_SPARES) flow/eco/edit.tcl flow/eco/def_nets.py \
  flow/eco/route.tcl flow/eco/fixed_wiring.tcl $(TILE_LEF) FORCE
	$(call stamp)

$(ECO_LAYOUT)/4_eco.def: $(ECO_LAYOUT)/stamp
	mkdir -p $(ECO)/logs
	$(eco_env) ECO_START=$(TOP)/final/attn_cluster.odb ECO_SPARES=$(ECO_SPARES) ECO_OUT_DEF=$(ECO_LAYOUT)/1_edit.def \
	  $(call pnr_stage,flow/eco/edit.tcl,$(ECO_LAYOUT)/1_edit.log)
	$(PNR_LOG_CHECK) $(ECO_LAYOUT)/1_edit.log
	python3 -B flow/eco/def_nets.py cut $(ECO_LAYOUT)/1_edit.def $(ECO_LAYOUT)/eco_nets.txt \
	  --output $(ECO_LAYOUT)/2_cut.def --report $(ECO_LAYOUT)/2_cut.rpt
	$(eco_env) ECO_IN_DEF=$(ECO_LAYOUT)/2_cut.def ECO_DRC=$(ECO_LAYOUT)/3_route_drc.rpt ECO_OUT_DEF=$(ECO_LAYOUT)/3_route.def \
	  $(call pnr_stage,flow/eco/route.tcl,$(ECO_LAYOUT)/3_route.log)
	$(PNR_LOG_CHECK) $(ECO_LAYOUT)/3_route.log
	if grep -q '^violation type' $(ECO_LAYOUT)/3_route_drc.rpt; then \
	  grep -A2 '^violation type' $(ECO_LAYOUT)/3_route_drc.rpt | head -20; exit 1; fi
	python3 -B flow/eco/def_nets.py splice $(ECO_LAYOUT)/2_cut.def $(ECO_LAYOUT)/3_route.def $(ECO_LAYOUT)/eco_nets.txt \
	  --output $@.part --report $(ECO_LAYOUT)/4_splice.rpt
	mv $@.part $@

# The grade's own final step writes the hand-off files from the changed layout.
$(ECO)/5_2_route.odb: $(ECO_LAYOUT)/4_eco.def flow/eco/load.tcl
	$(eco_env) ECO_IN_DEF=$< CLUSTER_OUT=$(ECO) $(call pnr_stage,flow/eco/load.tcl,$(ECO)/logs/5_2_load.log)
	$(PNR_LOG_CHECK) $(ECO)/logs/5_2_load.log

$(ECO)/final/attn_cluster.def: $(ECO)/5_2_route.odb flow/cluster/finish.tcl flow/eco/settings.tcl $(TOP_SDC) $(CLUSTER_GRADE_FILES)
	$(top_env) CLUSTER_OUT=$(ECO) CLUSTER_GRADE_SETTINGS=flow/eco/settings.tcl \
	  $(call pnr_stage,flow/cluster/finish.tcl,$(ECO)/logs/6_final.log)
	$(PNR_LOG_CHECK) $(ECO)/logs/6_final.log

$(ECO)/final/attn_cluster.odb $(ECO)/final/attn_cluster.v $(ECO)/final/attn_cluster.sdc \
  $(ECO)/final/attn_cluster.spef: $(ECO)/final/attn_cluster.def

# paths at SS and FF into every flop input that the spare map connects, one line an endpoint at the top
# of each report, and each changed net's driver, slew and load
.PHONY: eco-paths
eco-paths: $(ECO)/reports/new_paths_ss.rpt $(ECO)/reports/new_paths_ff.rpt

$(ECO)/reports/new_paths_%.rpt: $(ECO)/final/attn_cluster.def $(ECO)/reports/changed_nets.txt $(ECO_SPARES) \
  flow/eco/new_paths.tcl
	mkdir -p $(@D)
	CLUSTER_OUT=$(ECO) CLUSTER_SDC=$(TOP_SDC) ECO_REPORT=$@ ECO_SPARES=$(ECO_SPARES) \
	  ECO_CHANGED=$(ECO)/reports/changed_nets.txt ECO_NET_REPORT=$(ECO)/reports/changed_nets_$*.rpt \
	  ECO_CORNER_LIBS='$(if $(filter ss,$*),$(LIBS_SS) $(SRAM_LIBS) $(TILE_LIB_SS),$(LIBS_FF) $(SRAM_LIBS) $(TILE_LIB_FF))' \
	  $(call pnr_stage,flow/eco/new_paths.tcl,$(ECO)/logs/new_paths_$*.log) > /dev/null
	$(PNR_LOG_CHECK) $(ECO)/logs/new_paths_$*.log
	grep -E '^[^ ].* \((MET|VIOLATED)\)$$' $@

# the synthesized cones of the registers that the spare map builds or rewires
ECO_REGISTERS = u_apb.error_nan$$_DFFE_PP_ u_crossing.held_nan$$_DFFE_PP_ u_crossing.nan_pending$$_DFFE_PP_ \
  u_apb.apb_prdata[0]$$_DFFE_PP_ u_apb.apb_prdata[1]$$_DFFE_PP_
.PHONY: eco-cones
eco-cones: $(ECO)/reports/synth_cones.rpt

$(ECO)/reports/synth_cones.rpt: $(ECO)/synth/attn_cluster.v flow/eco/cones.tcl
	mkdir -p $(@D)
	ECO_NETLIST=$< ECO_REPORT=$@ ECO_REGISTERS='$(ECO_REGISTERS)' \
	  ECO_CORNER_LIBS='$(LIBS_SS) $(SRAM_LIBS) $(TILE_LIB_SS)' \
	  $(call pnr_stage,flow/eco/cones.tcl,$(ECO)/logs/synth_cones.log) > /dev/null
	$(PNR_LOG_CHECK) $(ECO)/logs/synth_cones.log
	grep -v '^ ' $@

$(ECO)/final/attn_cluster.gds: $(ECO)/final/attn_cluster.def $(TILE_GDS) flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top attn_cluster \
	  $(addprefix --lef ,$(abspath $(TOP_LEFS))) $(addprefix --gds ,$(SC_GDS)) --block $(TILE_GDS) \
	  --allow-empty 'fakeram.*' --out $@.part > $(ECO)/logs/6_gds.log 2>&1 || { tail $(ECO)/logs/6_gds.log; exit 1; }
	mv $@.part $@
	tail -1 $(ECO)/logs/6_gds.log

# picture of the port strip with the changed nets, for the documents; selection needs the viewer's GUI mode
.PHONY: eco-picture
eco-picture: doc/images/attn_cluster_1200_eco1.png

doc/images/attn_cluster_1200_eco1.png: $(ECO)/final/attn_cluster.def flow/eco/picture.tcl
	CLUSTER_LEFS='$(TOP_LEFS)' PICTURE_DEF=$< ECO_NETS=$(ECO_LAYOUT)/eco_nets.txt PICTURE_AREA='0 0 24 190.08' \
	  PICTURE_WIDTH=240 PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/eco/picture.tcl \
	  > $(ECO)/logs/picture.log 2>&1 || { tail $(ECO)/logs/picture.log; exit 1; }
	grep '^picture:' $(ECO)/logs/picture.log

# the spare list with each spare's use
$(ECO)/final/attn_cluster_spares.txt: $(TOP)/final/attn_cluster_spares.txt $(ECO_SPARES) $(ECO)/final/attn_cluster.v \
  flow/eco/spare_list.py
	python3 -B flow/eco/spare_list.py $< $(ECO_SPARES) --netlist $(ECO)/final/attn_cluster.v --output $@

# A copy of the map with one input of the compare on another net must not match the netlist.
.PHONY: eco-spares-selftest
eco-spares-selftest: $(ECO)/final/attn_cluster.v
	mkdir -p $(ECO_SELFTEST)
	sed 's/^spare_1_nor_0   A=_01011_/spare_1_nor_0   A=_01012_/' $(ECO_SPARES) > $(ECO_SELFTEST)/spares_moved.txt
	! cmp -s $(ECO_SPARES) $(ECO_SELFTEST)/spares_moved.txt
	$(expect_failure) $(ECO_SELFTEST)/spares_moved.log 'spare_1_nor_0.A is on _01011_ in the netlist, not _01012_' \
	  python3 -B flow/eco/spare_list.py $(TOP)/final/attn_cluster_spares.txt $(ECO_SELFTEST)/spares_moved.txt \
	  --netlist $< --output $(ECO_SELFTEST)/spares_moved_list.txt

# ---------------------------------------------------------------- sign-off and hand-off
# The revision signs off after the grade's tile, whose run its levels check reads, and beside the
# grade's top. Its own checks are the grade's, on the changed netlist and DEF, with the patched RTL and
# bench, and its views and hand-off are the grade's targets on its folders.
ECO_SIGNOFF := $(SIGNOFF_OUT)/attn_cluster_1200_eco1
eco_files = GRADE=1200 TOP_FINAL=$(ECO)/final TOP_VIEWS=$(ECO)/views HANDOFF=build/handoff_1200_eco1 \
  RELEASE=build/release_1200_eco1 CHECK_LEF_TOP_GRADE=$(ECO)/views/attn_cluster.lef \
  CHECK_LEF_TOP_RELEASED=$(TOP)/views/attn_cluster.lef
eco_checks = GRADE=1200 CHECKS=build/checks_1200_eco1 CHECK_DESIGN=$(ECO_DESIGN) \
  CHECK_TILE_NETLIST=$(TILE_FINAL)/attn_tile.v CHECK_TILE_DEF=$(TILE_FINAL)/attn_tile.def \
  CHECK_TOP_NETLIST=$(ECO)/final/attn_cluster.v CHECK_TOP_DEF=$(ECO)/final/attn_cluster.def \
  CHECK_TOP_REPORT=$(ECO_SIGNOFF)/report.json
eco_flat = GRADE=1200 FLAT_STAGE=final FLAT=build/flat_1200_eco1 FLAT_DESIGN=$(ECO_DESIGN) \
  FLAT_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v FLAT_TOP_SPEF_SS=$(ECO_SIGNOFF)/parasitics/SS.spef \
  FLAT_TOP_SPEF_TT=$(ECO_SIGNOFF)/parasitics/TT.spef FLAT_TOP_SPEF_FF=$(ECO_SIGNOFF)/parasitics/FF.spef

.PHONY: eco-signoff eco-signoff-level eco-checks eco-views eco-handoff eco-release signoff-eco-checks
signoff-levels: eco-signoff-level

# Within the grade's sign-off, after the revision's level even when make runs jobs side by side, and
# whatever the grade's top gives
signoff-eco-checks: eco-signoff-level
	$(MAKE) --keep-going eco-checks eco-drc

eco-signoff: eco-signoff-level
	$(MAKE) --keep-going eco-checks eco-drc

eco-signoff-level: signoff-tile eco-src $(ECO)/synth/attn_cluster.v $(ECO)/final/attn_cluster.gds
	signoff run -j $(THREADS) $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)

# The self-tests that read the revision's files run on them; those of the RTL and the tile are the grade's.
eco-checks:
	$(MAKE) --keep-going checks check-scan-top check-cellmix-selftest check-tile-links-selftest \
	  check-scan-selftest check-scan-clock-selftest check-grade-figures-selftest $(eco_checks)
	$(MAKE) --keep-going check-flat check-flat-selftest $(eco_flat)
	$(MAKE) --keep-going eco-compare eco-compare-selftest eco-drc-windows-selftest eco-paths eco-spares-selftest \
	  eco-group-gap eco-group-gap-selftest

eco-views: $(ECO)/final/attn_cluster.def $(ECO)/final/attn_cluster_spares.txt
	$(MAKE) views-top $(eco_files)

eco-handoff: eco-views
	$(MAKE) handoff $(eco_files)

# ---------------------------------------------------------------- the changed wiring and its DRC
# The nets whose wiring differs from the released grade's, with layers and lengths; it fails when an
# element on V4 or above changed.
ECO_SELFTEST := $(ECO)/selftest
.PHONY: eco-compare eco-compare-selftest eco-drc eco-drc-windows eco-drc-windows-selftest

eco-compare: $(ECO)/reports/changed_nets.txt
	head -1 $<

$(ECO)/reports/changed_nets.txt: $(ECO)/final/attn_cluster.def flow/eco/def_nets.py
	mkdir -p $(@D)
	python3 -B flow/eco/def_nets.py compare $(TOP)/final/attn_cluster.def $< > $@.part
	mv $@.part $@

# The released DEF against itself has no changed net, and a copy of the revision's DEF with its first
# M5 segment of regular wiring moved one track (0.048 um) east must fail.
eco-compare-selftest: $(ECO)/final/attn_cluster.def
	mkdir -p $(ECO_SELFTEST)
	python3 -B flow/eco/def_nets.py compare $(TOP)/final/attn_cluster.def $(TOP)/final/attn_cluster.def \
	  > $(ECO_SELFTEST)/compare_same.txt
	grep -q '^0 nets with changed wiring' $(ECO_SELFTEST)/compare_same.txt
	awk '/^NETS / { nets = 1 } nets && !done && $$1 == "NEW" && $$2 == "M5" && $$3 == "(" { $$4 += 48; \
	  $$0 = "      " $$0; done = 1 } { print }' $< > $(ECO_SELFTEST)/m5_moved.def
	! cmp -s $< $(ECO_SELFTEST)/m5_moved.def
	$(expect_failure) $(ECO_SELFTEST)/compare_m5_moved.log 'elements on V4 or above changed' \
	  python3 -B flow/eco/def_nets.py compare $(TOP)/final/attn_cluster.def $(ECO_SELFTEST)/m5_moved.def

# DRC draws beyond the sign-off's own, each by seed into a folder of its own, five side by side, and
# which of the windows that the changed wiring crosses each drew. The whole sign-off's draw counts as the
# default. Seeds 6 to 10 are drawn only while a window stays undrawn after the first five, and a window
# still undrawn after ten stays open in the table, which then fails.
ECO_DRC_FIRST ?= 1 2 3 4 5
ECO_DRC_MORE ?= 6 7 8 9 10
ECO_DRC_THREADS ?= 3
ECO_DRC_OUT := build/signoff_drc
eco_draw_reports = $(foreach seed,$(1),$(ECO_DRC_OUT)/eco1_seed$(seed)/report.json)
eco_drawn = $(sort $(patsubst $(ECO_DRC_OUT)/eco1_seed%/report.json,%,$(wildcard $(ECO_DRC_OUT)/eco1_seed*/report.json)))
eco_draws = --draw default=$(ECO_SIGNOFF)/drc $(foreach seed,$(eco_drawn),--draw $(seed)=$(ECO_DRC_OUT)/eco1_seed$(seed)/drc)

# Draws older than the GDS are removed first. The table is written by a make of its own, which finds
# the draws that exist by then.
eco-drc: $(ECO)/final/attn_cluster.gds
	for report in $(wildcard $(ECO_DRC_OUT)/eco1_seed*/report.json); do \
	  [ $$report -nt $< ] || rm -rf $$(dirname $$report); done
	$(MAKE) -j$(words $(ECO_DRC_FIRST)) $(call eco_draw_reports,$(ECO_DRC_FIRST))
	$(MAKE) eco-drc-windows || grep -Eq '^[0-9]+ of [0-9]+ drawn, [1-9][0-9]* not drawn$$' $(ECO)/reports/drc_windows.txt
	if grep -Eq '^[0-9]+ of [0-9]+ drawn, [1-9][0-9]* not drawn$$' $(ECO)/reports/drc_windows.txt; then \
	  $(MAKE) -j$(words $(ECO_DRC_MORE)) $(call eco_draw_reports,$(ECO_DRC_MORE)) && $(MAKE) eco-drc-windows; fi

$(ECO_DRC_OUT)/eco1_seed%/report.json: $(ECO)/synth/attn_cluster.v $(ECO)/final/attn_cluster.gds | eco-src
	signoff run -j $(ECO_DRC_THREADS) $(ECO_CONFIG) --only drc --seed $* --out $(@D)

# Each draw must have read this layout's GDS and passed its DRC check.
eco-drc-windows: $(ECO)/final/attn_cluster.def $(ECO)/final/attn_cluster.gds
	mkdir -p $(ECO)/reports
	rm -f $(ECO)/reports/drc_windows.txt
	$(KLAYOUT_PYTHON) -B flow/eco/drc_windows.py $(TOP)/final/attn_cluster.def $< --gds $(ECO)/final/attn_cluster.gds \
	  $(eco_draws) > $(ECO)/reports/drc_windows.txt || { cat $(ECO)/reports/drc_windows.txt; exit 1; }
	tail -1 $(ECO)/reports/drc_windows.txt

# A draw of a single window from the whole sign-off's DRC leaves windows that the changed wiring
# crosses undrawn, and must fail. So must the whole draw once its record names another GDS, or a DRC
# check that failed.
eco-drc-windows-selftest: $(ECO)/final/attn_cluster.def $(ECO)/final/attn_cluster.gds
	rm -rf $(ECO_SELFTEST)/one_window && mkdir -p $(ECO_SELFTEST)/one_window/drc
	cp $(ECO_SIGNOFF)/drc/window0.gds $(ECO_SELFTEST)/one_window/drc/
	cp $(ECO_SIGNOFF)/report.json $(ECO_SELFTEST)/one_window/
	$(expect_failure) $(ECO_SELFTEST)/drc_windows_one.log '^[0-9]+ of [0-9]+ drawn, [1-9][0-9]* not drawn' \
	  $(KLAYOUT_PYTHON) -B flow/eco/drc_windows.py $(TOP)/final/attn_cluster.def $< --gds $(ECO)/final/attn_cluster.gds \
	  --draw one=$(ECO_SELFTEST)/one_window/drc
	rm -rf $(ECO_SELFTEST)/other_layout && mkdir -p $(ECO_SELFTEST)/other_layout
	ln -s $(abspath $(ECO_SIGNOFF)/drc) $(ECO_SELFTEST)/other_layout/drc
	sed 's/"\([^"]*attn_cluster\.gds\)": "[0-9a-f]*"/"\1": "0000"/' $(ECO_SIGNOFF)/report.json > $(ECO_SELFTEST)/other_layout/report.json
	! cmp -s $(ECO_SIGNOFF)/report.json $(ECO_SELFTEST)/other_layout/report.json
	$(expect_failure) $(ECO_SELFTEST)/drc_windows_other.log 'was drawn on another GDS' \
	  $(KLAYOUT_PYTHON) -B flow/eco/drc_windows.py $(TOP)/final/attn_cluster.def $< --gds $(ECO)/final/attn_cluster.gds \
	  --draw other=$(ECO_SELFTEST)/other_layout/drc
	rm -rf $(ECO_SELFTEST)/failed_draw && mkdir -p $(ECO_SELFTEST)/failed_draw
	ln -s $(abspath $(ECO_SIGNOFF)/drc) $(ECO_SELFTEST)/failed_draw/drc
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["checks"]["drc"]["status"] = "fail"; \
	  json.dump(report, open(sys.argv[2], "w"))' $(ECO_SIGNOFF)/report.json $(ECO_SELFTEST)/failed_draw/report.json
	$(expect_failure) $(ECO_SELFTEST)/drc_windows_failed.log 'the DRC check is fail, not pass' \
	  $(KLAYOUT_PYTHON) -B flow/eco/drc_windows.py $(TOP)/final/attn_cluster.def $< --gds $(ECO)/final/attn_cluster.gds \
	  --draw failed=$(ECO_SELFTEST)/failed_draw/drc

# ---------------------------------------------------------------- the host's time between groups
# The interface gives a host at least ECO_GAP_MIN clk_core cycles from a group's final result beat to
# the next group's first, for the read and clear of ERROR.NAN. The check measures every group boundary
# in the revision's bench runs, with a probe bound beside the unchanged bench.
ECO_GAP_MIN := 560
ECO_GAP_MODELS := $(CHECK_SRAM_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv
eco_group_gap = $(python_check) checks/group_gap.py $(ECO_DESIGN) --sim '$(check_sim)' --models $(ECO_GAP_MODELS)
.PHONY: eco-group-gap eco-group-gap-selftest

eco-group-gap: eco-src
	$(eco_group_gap) --work $(ECO)/group_gap --min $(ECO_GAP_MIN)

# A bar one cycle above the shortest gap that the runs show (610 cycles) must fail, and so must runs
# without the probe, and a simulator that prints no bench verdict.
eco-group-gap-selftest: eco-src
	mkdir -p $(ECO_SELFTEST)
	$(expect_failure) $(ECO_SELFTEST)/group_gap_bar.log "offered 610 clk_core cycles after the final beat, below the interface's 611" \
	  $(eco_group_gap) --work $(ECO_SELFTEST)/group_gap_bar --min 611
	printf '// no probe\n' > $(ECO_SELFTEST)/no_probe.sv
	$(expect_failure) $(ECO_SELFTEST)/group_gap_no_probe.log '0 boundaries printed, the probe counted nothing' \
	  $(eco_group_gap) --work $(ECO_SELFTEST)/group_gap_no_probe --min $(ECO_GAP_MIN) --probe $(ECO_SELFTEST)/no_probe.sv
	$(expect_failure) $(ECO_SELFTEST)/group_gap_no_verdict.log 'exit 0, bench verdict missing' \
	  $(python_check) checks/group_gap.py $(ECO_DESIGN) --sim echo --models $(ECO_GAP_MODELS) \
	  --work $(ECO_SELFTEST)/group_gap_no_verdict --min $(ECO_GAP_MIN)

# The revision's own checks and DRC draws ran within the grade's sign-off.
eco-release: eco-handoff
	$(MAKE) release-record $(eco_files) RELEASE_LEVELS='attn_tile_1200 attn_cluster_1200_eco1'

endif
