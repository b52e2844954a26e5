# Project checks beside sign-off. Include after the level fragments, since it reads their folders.

ifndef SIMULATE
-include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
TILE ?= build/attn_tile
TOP ?= build/attn_cluster
TILE_VIEWS ?= $(TILE)/views
TOP_NETLIST ?= $(TOP)/synth/attn_cluster.v

TOP_LEVEL ?= attn_cluster$(GRADE_NAME)
LEVEL_NAME ?= $(GRADE_NAME)
CHECKS := build/checks$(LEVEL_NAME)
CHECK_SELFTEST := $(CHECKS)/selftest
CHECK_KIT := $(FLOW_HOME)/platforms/asap7

# Design files as the flow left them. The targets never rebuild them, and a missing file fails its check.
CHECK_TILE_NETLIST ?= $(TILE)/3_place.v
CHECK_TILE_DEF ?= $(TILE)/3_place.def
CHECK_TOP_NETLIST ?= $(TOP_NETLIST)
CHECK_TOP_DEF ?= $(TOP)/3_place.def
CHECK_TILE_LEF ?= $(TILE_VIEWS)/attn_tile.lef
CHECK_POWER_CONFIG ?= signoff/attn_cluster_common.toml
CHECK_POWER_SOURCES ?= $(TOP)/power_sources.toml

# Typical Liberty of all three threshold voltages gives the cell functions for simulation.
CHECK_LIBERTY := $(foreach group,SIMPLE AO OA INVBUF SEQ,$(foreach vt,R L SL, \
  $(wildcard $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_2*.lib*)))
# SRAMs of the level: the released pair of 256x128 for each K/V buffer, or the derivative's 256x256
SRAM_MACROS ?= fakeram_256x128 fakeram7_256x32
CHECK_SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(CHECK_KIT)/lef/$(macro).lef)
CHECK_SRAM_MODELS := $(foreach macro,$(SRAM_MACROS),tb/models/$(macro).sv)

# RTL of the grade's design file
CHECK_DESIGN ?= $(or $(TOP_DESIGN),design.json)
CHECK_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(CHECK_DESIGN))

# -B keeps compiled modules out of the checkout.
python_check = python3 -B
check_sim = $(if $(SIMULATE),$(SIMULATE),$(error SIMULATE is not set: include tools/tools.mk))
expect_failure = $(python_check) checks/expect_failure.py

.PHONY: checks check-fourstate check-fourstate-netlist check-cellmix-tile check-cellmix-top check-tile-links \
  check-scan-tile check-scan-top check-selftest check-fourstate-selftest check-cellmix-selftest \
  check-tile-links-selftest check-scan-selftest check-scan-clock-selftest check-power-sources \
  check-power-sources-selftest update-power-sources ci-power-sources

checks: check-fourstate check-fourstate-netlist check-cellmix-tile check-cellmix-top check-tile-links \
  check-scan-tile check-scan-top check-power-sources $(if $(GRADE_NAME)$(DERIVATIVE),check-grade-figures) \
  $(if $(GRADE_NAME),check-utilization-tile) $(if $(DERIVATIVE),check-lef-derivative) \
  $(if $(KV256),check-derived-sdc check-column check-kv-enables) $(if $(LP),check-gated-column)

# four-state reset
check-fourstate:
	$(python_check) checks/fourstate.py --sim '$(check_sim)' --work $(CHECKS)/fourstate \
	  $(CHECK_RTL) $(CHECK_SRAM_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv checks/reset_bench.sv

check-fourstate-netlist:
	$(python_check) checks/fourstate.py --sim '$(check_sim)' --work $(CHECKS)/fourstate_netlist \
	  $(addprefix --netlist ,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)) \
	  $(addprefix --liberty ,$(CHECK_LIBERTY)) $(CHECK_SRAM_MODELS) checks/reset_bench.sv

# cell mix at each level
check-cellmix-tile:
	$(python_check) checks/cell_mix.py $(CHECK_TILE_DEF)

check-cellmix-top:
	$(python_check) checks/cell_mix.py $(CHECK_TOP_DEF) $(addprefix --lef ,$(CHECK_SRAM_LEFS) $(CHECK_TILE_LEF))

# tile-to-tile nets
check-tile-links:
	$(python_check) checks/tile_links.py $(CHECK_TOP_NETLIST) $(addprefix --lef ,$(CHECK_SRAM_LEFS))

# scan shift through every chain
check-scan-tile:
	$(python_check) checks/scan_shift.py $(CHECK_TILE_NETLIST) --clock clk_core \
	  $(addprefix --liberty ,$(CHECK_LIBERTY)) --sim '$(check_sim)' --work $(CHECKS)/scan_tile

# The tile netlist joins the top's, so the tile chains are shifted through the top's ports too. Chain 34
# then shifts on pclk alone and the others on clk_core alone.
check-scan-top:
	$(python_check) checks/scan_shift.py $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) --top attn_cluster \
	  --clock clk_core --clock pclk --chain-clock pclk=34 --hold "test_mode=1'b1" \
	  $(addprefix --liberty ,$(CHECK_LIBERTY)) $(addprefix --lef ,$(CHECK_SRAM_LEFS)) \
	  $(addprefix --model ,$(CHECK_SRAM_MODELS)) --sim '$(check_sim)' --work $(CHECKS)/scan_top

# A copy of the top whose first flop on a pclk leaf is clocked by clk_core must fail on pclk alone, and
# one whose first clk_core flop is clocked by pclk must fail on clk_core alone.
check-scan-clock-selftest:
	mkdir -p $(CHECK_SELFTEST)
	for case in "pclk-flop-on-core:pclk alone shifts 1 chains" "core-flop-on-pclk:clk_core alone shifts 34 chains"; do \
	  fault=$${case%%:*}; \
	  $(python_check) checks/faults.py $$fault $(CHECK_TOP_NETLIST) $(CHECK_SELFTEST)/top_$$fault.v && \
	  $(expect_failure) $(CHECK_SELFTEST)/scan_$$fault.log "$${case#*:}: [0-9]+ bits checked, [1-9][0-9]* errors" \
	    $(python_check) checks/scan_shift.py $(CHECK_SELFTEST)/top_$$fault.v $(CHECK_TILE_NETLIST) --top attn_cluster \
	    --clock clk_core --clock pclk --chain-clock pclk=34 --hold "test_mode=1'b1" \
	    $(addprefix --liberty ,$(CHECK_LIBERTY)) $(addprefix --lef ,$(CHECK_SRAM_LEFS)) \
	    $(addprefix --model ,$(CHECK_SRAM_MODELS)) --sim '$(check_sim)' --work $(CHECK_SELFTEST)/scan_$$fault \
	  || exit 1; \
	done

# feed points of the chip grid, as sign-off reads them, against the list that the power grid wrote
check-power-sources:
	$(python_check) checks/power_sources.py $(CHECK_POWER_CONFIG) $(CHECK_POWER_SOURCES)

# Copies the grid's list into the sign-off configuration, which is then committed with the change.
update-power-sources:
	$(python_check) checks/power_sources.py --update $(CHECK_POWER_CONFIG) $(CHECK_POWER_SOURCES)

# CI compares the lists once the top's power grid is built.
ci-steps: ci-power-sources
ci-power-sources: pdn-top
	$(MAKE) check-power-sources

# self-tests, each on a bad input
check-selftest: check-fourstate-selftest check-cellmix-selftest check-tile-links-selftest check-scan-selftest \
  check-power-sources-selftest check-lef-grades-selftest \
  $(if $(GRADE_NAME)$(DERIVATIVE),check-grade-figures-selftest) $(if $(GRADE_NAME),check-utilization-tile-selftest) \
  $(if $(KV256),check-derived-sdc-selftest check-column-selftest check-kv-enables-selftest) \
  $(if $(LP),check-gated-column-selftest)

# The RTL copy loses the reset of the TLAST register, which then stays unknown while the port is idle.
check-fourstate-selftest:
	mkdir -p $(CHECK_SELFTEST)
	$(python_check) checks/faults.py drop-reset rtl $(CHECK_SELFTEST)/rtl --file attn_result_port.sv \
	  --line "m_result_tlast <= 1'b0;"
	$(expect_failure) $(CHECK_SELFTEST)/fourstate.log '^fourstate: m_result_tlast is' \
	  $(python_check) checks/fourstate.py --sim '$(check_sim)' --work $(CHECK_SELFTEST)/fourstate \
	  $(patsubst rtl/%,$(CHECK_SELFTEST)/rtl/%,$(CHECK_RTL)) $(CHECK_SRAM_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv \
	  checks/reset_bench.sv

check-cellmix-selftest:
	mkdir -p $(CHECK_SELFTEST)
	$(python_check) checks/cell_mix.py tests/cases/checks/cell_mix_good.def
	$(expect_failure) $(CHECK_SELFTEST)/cellmix_slvt.log 'SLVT is .* over' \
	  $(python_check) checks/cell_mix.py tests/cases/checks/cell_mix_slvt.def
	$(expect_failure) $(CHECK_SELFTEST)/cellmix_hold.log 'hold buffers are .* over' \
	  $(python_check) checks/cell_mix.py tests/cases/checks/cell_mix_hold.def
	$(expect_failure) $(CHECK_SELFTEST)/cellmix_unknown.log 'unknown master AND2x2_ASAP7_75t_XL' \
	  $(python_check) checks/cell_mix.py tests/cases/checks/cell_mix_unknown.def

check-tile-links-selftest:
	mkdir -p $(CHECK_SELFTEST)
	for fault in buffer-link load-link; do \
	  $(python_check) checks/faults.py $$fault $(CHECK_TOP_NETLIST) $(CHECK_SELFTEST)/top_$$fault.v && \
	  $(expect_failure) $(CHECK_SELFTEST)/tile_links_$$fault.log 'u_tile2\.stream_in_(valid|kind)' \
	    $(python_check) checks/tile_links.py $(CHECK_SELFTEST)/top_$$fault.v $(addprefix --lef ,$(CHECK_SRAM_LEFS)) \
	  || exit 1; \
	done

# The small two-level case must pass, as the stitched top will, and a chain that ends on a falling-edge
# flop must not. On the tile, a cut link and two swapped flops break the trace, and a flop whose enable
# is tied low keeps the chain whole, so only the shift itself finds it.
check-scan-selftest:
	mkdir -p $(CHECK_SELFTEST)
	$(python_check) checks/scan_shift.py tests/cases/checks/scan_two_levels.v --top scan_case_top \
	  --clock clk_core --clock pclk --hold "test_mode=1'b1" $(addprefix --liberty ,$(CHECK_LIBERTY)) \
	  --sim '$(check_sim)' --work $(CHECK_SELFTEST)/scan_two_levels
	$(expect_failure) $(CHECK_SELFTEST)/scan_falling_last.log 'FIGURE scan_shift_errors [1-9]' \
	  $(python_check) checks/scan_shift.py tests/cases/checks/scan_falling_last.v --clock clk_core \
	  $(addprefix --liberty ,$(CHECK_LIBERTY)) --sim '$(check_sim)' --work $(CHECK_SELFTEST)/scan_falling_last
	for case in "cut-link:reaches nothing" "swap-flops:ends at scan_out|on no chain|loops at" \
	  "tie-enable:FIGURE scan_shift_errors [1-9]"; do \
	  fault=$${case%%:*}; \
	  $(python_check) checks/faults.py $$fault $(CHECK_TILE_NETLIST) $(CHECK_SELFTEST)/tile_$$fault.v && \
	  $(expect_failure) $(CHECK_SELFTEST)/scan_$$fault.log "$${case#*:}" \
	    $(python_check) checks/scan_shift.py $(CHECK_SELFTEST)/tile_$$fault.v --clock clk_core \
	    $(addprefix --liberty ,$(CHECK_LIBERTY)) --sim '$(check_sim)' --work $(CHECK_SELFTEST)/scan_$$fault \
	  || exit 1; \
	done

# The committed list stands in for the grid's, so the unchanged configuration must pass, and a copy with
# one VSS point moved 10 um north must not.
check-power-sources-selftest:
	mkdir -p $(CHECK_SELFTEST)
	grep '^sources\.' $(CHECK_POWER_CONFIG) > $(CHECK_SELFTEST)/power_sources_grid.toml
	$(python_check) checks/power_sources.py $(CHECK_POWER_CONFIG) $(CHECK_SELFTEST)/power_sources_grid.toml
	sed '/^sources\.VSS/ s/\["M7", 245\.000, 90\.000\]/["M7", 245.000, 100.000]/' $(CHECK_POWER_CONFIG) \
	  > $(CHECK_SELFTEST)/power_sources_moved.toml
	! cmp -s $(CHECK_POWER_CONFIG) $(CHECK_SELFTEST)/power_sources_moved.toml
	$(expect_failure) $(CHECK_SELFTEST)/power_sources_moved.log 'VSS differs .* 1 missing, 1 not on the grid' \
	  $(python_check) checks/power_sources.py $(CHECK_SELFTEST)/power_sources_moved.toml \
	  $(CHECK_SELFTEST)/power_sources_grid.toml

# outline and pins of both grades
CHECK_LEF_TILE_RELEASED ?= build/attn_tile/views/attn_tile.lef
CHECK_LEF_TILE_GRADE ?= build/attn_tile_1200/views/attn_tile.lef
CHECK_LEF_TOP_RELEASED ?= build/attn_cluster/views/attn_cluster.lef
CHECK_LEF_TOP_GRADE ?= build/attn_cluster_1200/views/attn_cluster.lef

.PHONY: check-lef-grades check-lef-grades-selftest check-lef-derivative

# The derivative's top abstract against release 1.0's, pin for pin (the self-test above serves the same
# comparison).
CHECK_LEF_TOP_DERIVATIVE ?= $(TOP)/views/attn_cluster.lef
check-lef-derivative:
	$(python_check) checks/lef_compare.py $(CHECK_LEF_TOP_RELEASED) $(CHECK_LEF_TOP_DERIVATIVE) --macro attn_cluster

check-lef-grades:
	$(python_check) checks/lef_compare.py $(CHECK_LEF_TILE_RELEASED) $(CHECK_LEF_TILE_GRADE) --macro attn_tile
	$(python_check) checks/lef_compare.py $(CHECK_LEF_TOP_RELEASED) $(CHECK_LEF_TOP_GRADE) --macro attn_cluster

# The released tile must equal itself. One copy moves stream_out_data[5] two M4 tracks (0.096 um) north,
# and another drops the pin drain_in_data[100].
check-lef-grades-selftest:
	mkdir -p $(CHECK_SELFTEST)
	$(python_check) checks/lef_compare.py $(CHECK_LEF_TILE_RELEASED) $(CHECK_LEF_TILE_RELEASED) --macro attn_tile
	awk '/^ *PIN stream_out_data\[5\]$$/ { inside = 1 } \
	  inside && $$1 == "RECT" { $$3 += 0.096; $$5 += 0.096; $$0 = "        " $$0 } \
	  /^ *END stream_out_data\[5\]$$/ { inside = 0 } { print }' \
	  $(CHECK_LEF_TILE_RELEASED) > $(CHECK_SELFTEST)/lef_moved.lef
	! cmp -s $(CHECK_LEF_TILE_RELEASED) $(CHECK_SELFTEST)/lef_moved.lef
	$(expect_failure) $(CHECK_SELFTEST)/lef_moved.log 'pin stream_out_data\[5\] shapes differ' \
	  $(python_check) checks/lef_compare.py $(CHECK_LEF_TILE_RELEASED) $(CHECK_SELFTEST)/lef_moved.lef --macro attn_tile
	sed '/^ *PIN drain_in_data\[100\]$$/,/^ *END drain_in_data\[100\]$$/d' $(CHECK_LEF_TILE_RELEASED) \
	  > $(CHECK_SELFTEST)/lef_removed.lef
	! cmp -s $(CHECK_LEF_TILE_RELEASED) $(CHECK_SELFTEST)/lef_removed.lef
	$(expect_failure) $(CHECK_SELFTEST)/lef_removed.log 'pin drain_in_data\[100\] missing from the grade' \
	  $(python_check) checks/lef_compare.py $(CHECK_LEF_TILE_RELEASED) $(CHECK_SELFTEST)/lef_removed.lef --macro attn_tile

# energy of one block, mean clock arrival and static drop
# The cluster's power at TT on the workload, from its sign-off run, over 308 cycles of the grade's period:
# the 1.2 GHz grade may use at most 10% more than release 1.0's 28.3 nJ (91.9 mW for 308 ns). Its mean
# clock arrival at the top's registers, at which the chip balances every cluster, stays within 10 ps of
# release 1.0's at each corner, and the static drops of tile and top add up to at most release 1.0's
# 1.31%, so that the chip grid keeps its share.
CHECK_TOP_REPORT ?= $(SIGNOFF_OUT)/$(TOP_LEVEL)/report.json
CHECK_TILE_REPORT ?= $(SIGNOFF_OUT)/attn_tile$(GRADE_NAME)/report.json
check_grade_limits = --period-ps $(CORE_PERIOD) --cycles 308 --energy-nj 28.3 --energy-margin-pct $(if $(DERIVATIVE),0,10) \
  --arrival-ps SS=525.7 TT=379.8 FF=296.7 --arrival-tolerance-ps 10 --tile-report $(CHECK_TILE_REPORT) \
  --drop-pct 1.31

.PHONY: check-grade-figures check-grade-figures-selftest check-utilization-tile check-utilization-tile-selftest

check-grade-figures:
	$(python_check) checks/grade_figures.py $(CHECK_TOP_REPORT) $(check_grade_limits)

# Copies of the report with the power at 32 nJ a block, without the power figure, with the mean arrival
# at SS 20 ps later, and with the top's drop at 1.5%.
check-grade-figures-selftest:
	mkdir -p $(CHECK_SELFTEST)
	$(python_check) checks/faults.py set-figure $(CHECK_TOP_REPORT) $(CHECK_SELFTEST)/report_power_over.json \
	  --figure power_mw --value $$(python3 -c "print(round(32e6 / (308 * $(CORE_PERIOD)), 3))")
	$(expect_failure) $(CHECK_SELFTEST)/energy_over.log 'FAIL, [0-9.]+ nJ a block is over' \
	  $(python_check) checks/grade_figures.py $(CHECK_SELFTEST)/report_power_over.json $(check_grade_limits)
	$(python_check) checks/faults.py drop-figure $(CHECK_TOP_REPORT) $(CHECK_SELFTEST)/report_no_power.json \
	  --figure power_mw
	$(expect_failure) $(CHECK_SELFTEST)/energy_missing.log 'no power_mw figure' \
	  $(python_check) checks/grade_figures.py $(CHECK_SELFTEST)/report_no_power.json $(check_grade_limits)
	$(python_check) checks/faults.py set-figure $(CHECK_TOP_REPORT) $(CHECK_SELFTEST)/report_late_clock.json \
	  --figure clock_arrival_clk_core_func_SS_ns --value 0.5457
	$(expect_failure) $(CHECK_SELFTEST)/arrival_late.log 'mean clock arrival [0-9.]+ ps at SS is \+[0-9.]+ ps' \
	  $(python_check) checks/grade_figures.py $(CHECK_SELFTEST)/report_late_clock.json $(check_grade_limits)
	$(python_check) checks/faults.py set-figure $(CHECK_TOP_REPORT) $(CHECK_SELFTEST)/report_high_drop.json \
	  --figure ir_drop_pct --value 1.5
	$(expect_failure) $(CHECK_SELFTEST)/drop_high.log 'static drop 1.500% \(top\) and [0-9.]+% \(tile\) add up' \
	  $(python_check) checks/grade_figures.py $(CHECK_SELFTEST)/report_high_drop.json $(check_grade_limits)

# The tile's floorplan targets on its final DEF: for the 1.2 GHz grade the released core and the
# utilization budget, spare cells included, from the grade's flow settings.
CHECK_TILE_FINAL_DEF ?= $(TILE)/final/attn_tile.def

check-utilization-tile:
	mkdir -p $(CHECKS)/logs
	test -s $(CHECK_TILE_FINAL_DEF) || { echo "check-utilization-tile: missing $(CHECK_TILE_FINAL_DEF)"; exit 1; }
	CHECK_STAGE=final CHECK_DEF=$(CHECK_TILE_FINAL_DEF) \
	  $(call pnr_stage,flow/tile/check_floorplan.tcl,$(CHECKS)/logs/check_final_tile.log)

# The same final DEF against a budget of 60% in place of the grade's 70% must fail.
check-utilization-tile-selftest:
	mkdir -p $(CHECK_SELFTEST)
	test -s $(CHECK_TILE_FINAL_DEF) || { echo "check-utilization-tile: missing $(CHECK_TILE_FINAL_DEF)"; exit 1; }
	{ echo 'source $(abspath $(TILE_GRADE_SETTINGS))'; echo 'set utilization_budget 0.60'; } \
	  > $(CHECK_SELFTEST)/utilization_budget.tcl
	$(expect_failure) $(CHECK_SELFTEST)/utilization_budget.log 'utilization [0-9.]+% is over the budget of 60%' \
	  env CHECK_STAGE=final CHECK_DEF=$(CHECK_TILE_FINAL_DEF) TILE_GRADE_SETTINGS=$(CHECK_SELFTEST)/utilization_budget.tcl \
	  $(PNR) flow/tile/check_floorplan.tcl

# ---------------------------------------------------------------- the 256x256 derivative
# Its constraints against their generator, and its placed column against release 1.0's placed top.
CHECK_RELEASED_TOP_DEF ?= build/attn_cluster/3_place.def
CHECK_COLUMN_DEF ?= $(CHECK_TOP_DEF)

.PHONY: check-derived-sdc check-derived-sdc-selftest check-column check-column-selftest

check-derived-sdc:
	$(python_check) constraints/derive_kv256.py --check

# A derived file with one line changed, and a released file whose SRAM derate names another macro, must
# each fail.
check-derived-sdc-selftest:
	rm -rf $(CHECK_SELFTEST)/derived_sdc && mkdir -p $(CHECK_SELFTEST)/derived_sdc
	cp constraints/attn_cluster_func.sdc constraints/attn_cluster_shift.sdc constraints/attn_cluster_kv256_func.sdc \
	  constraints/attn_cluster_kv256_shift.sdc $(CHECK_SELFTEST)/derived_sdc/
	$(python_check) constraints/derive_kv256.py --check --dir $(CHECK_SELFTEST)/derived_sdc
	sed -i 's/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 5 /' $(CHECK_SELFTEST)/derived_sdc/attn_cluster_kv256_shift.sdc
	$(expect_failure) $(CHECK_SELFTEST)/derived_sdc_edited.log 'attn_cluster_kv256_shift.sdc differs from what its generator writes' \
	  $(python_check) constraints/derive_kv256.py --check --dir $(CHECK_SELFTEST)/derived_sdc
	sed -i 's#\*/fakeram_256x128 #*/fakeram_256x64 #' $(CHECK_SELFTEST)/derived_sdc/attn_cluster_func.sdc
	$(expect_failure) $(CHECK_SELFTEST)/derived_sdc_released.log 'func: expected the SRAM derate on' \
	  $(python_check) constraints/derive_kv256.py --check --dir $(CHECK_SELFTEST)/derived_sdc

check-column:
	$(python_check) checks/column.py $(CHECK_COLUMN_DEF) $(CHECK_RELEASED_TOP_DEF)

# Copies with buffer A's SRAM one site east, with it facing west, and with a port one M4 track north
# must each fail.
check-column-selftest:
	mkdir -p $(CHECK_SELFTEST)
	awk '/^ *- u_buffer_a\.u_row\.u_macro fakeram7_256x256 / { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } } \
	  { print }' $(CHECK_COLUMN_DEF) > $(CHECK_SELFTEST)/column_off_grid.def
	! cmp -s $(CHECK_COLUMN_DEF) $(CHECK_SELFTEST)/column_off_grid.def
	$(expect_failure) $(CHECK_SELFTEST)/column_off_grid.log 'u_buffer_a.u_row.u_macro at .*: off the' \
	  $(python_check) checks/column.py $(CHECK_SELFTEST)/column_off_grid.def $(CHECK_RELEASED_TOP_DEF)
	sed '/^ *- u_buffer_a\.u_row\.u_macro fakeram7_256x256 /s/ FN ;$$/ N ;/' \
	  $(CHECK_COLUMN_DEF) > $(CHECK_SELFTEST)/column_facing_west.def
	! cmp -s $(CHECK_COLUMN_DEF) $(CHECK_SELFTEST)/column_facing_west.def
	$(expect_failure) $(CHECK_SELFTEST)/column_facing_west.log 'u_buffer_a.u_row.u_macro at .*: its pins do not face east' \
	  $(python_check) checks/column.py $(CHECK_SELFTEST)/column_facing_west.def $(CHECK_RELEASED_TOP_DEF)
	awk '/^ *- s_load_tdata\[5\] / { pin = 1 } \
	  pin && /(PLACED|FIXED) \(/ { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 2) += 48; break }; pin = 0 } \
	  { print }' $(CHECK_COLUMN_DEF) > $(CHECK_SELFTEST)/column_moved_port.def
	! cmp -s $(CHECK_COLUMN_DEF) $(CHECK_SELFTEST)/column_moved_port.def
	$(expect_failure) $(CHECK_SELFTEST)/column_moved_port.log '1 ports placed otherwise: s_load_tdata\[5\]' \
	  $(python_check) checks/column.py $(CHECK_SELFTEST)/column_moved_port.def $(CHECK_RELEASED_TOP_DEF)

# The K/V SRAMs' chip-enable cycles per block on the workload, release 1.0's pair against the derivative.
CHECK_BENCH_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv
check_kv_enables = $(python_check) checks/kv_enables.py --released design.json --sim '$(check_sim)' \
  --released-models tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv $(CHECK_BENCH_MODELS) \
  --derivative-models tb/models/fakeram7_256x256.sv tb/models/fakeram7_256x32.sv $(CHECK_BENCH_MODELS)

.PHONY: check-kv-enables check-kv-enables-selftest
check-kv-enables:
	$(check_kv_enables) --derivative designs/attn_cluster_kv256.json --work $(CHECKS)/kv_enables

# A copy of the derivative's buffer that reads its SRAM on the high-half beat as well must fail: the
# bench passes on it, since the high half still comes from the register. It is sign-off's surviving
# mutant of that line ('!read_half' stuck at 1 in read_low).
check-kv-enables-selftest:
	rm -rf $(CHECK_SELFTEST)/kv_enables && mkdir -p $(CHECK_SELFTEST)/kv_enables
	sed 's/^  assign read_low = read_enable \&\& !read_half;$$/  assign read_low = read_enable \&\& 1'"'"'b1;/' \
	  rtl/kv256/attn_kv_buffer.sv > $(CHECK_SELFTEST)/kv_enables/attn_kv_buffer.sv
	! cmp -s rtl/kv256/attn_kv_buffer.sv $(CHECK_SELFTEST)/kv_enables/attn_kv_buffer.sv
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] if f == "rtl/kv256/attn_kv_buffer.sv" else f for f in d["files"]]; \
	  json.dump(d, open(sys.argv[3], "w"))' designs/attn_cluster_kv256.json \
	  $(CHECK_SELFTEST)/kv_enables/attn_kv_buffer.sv $(CHECK_SELFTEST)/kv_enables/design.json
	$(expect_failure) $(CHECK_SELFTEST)/kv_enables.log 'FAIL, the derivative reads 65536 bits a block, the released pair 32768' \
	  $(check_kv_enables) --derivative $(CHECK_SELFTEST)/kv_enables/design.json --work $(CHECK_SELFTEST)/kv_enables/runs

# ---------------------------------------------------------------- the power-recovery revision
# Its placed top against release 1.0's: die, ports, tiles and SRAMs in place, and each SRAM's clock gate
# beside its clock pin.
CHECK_GATED_COLUMN_DEF ?= $(CHECK_TOP_DEF)
check_gated_column = $(python_check) checks/gated_column.py

.PHONY: check-gated-column check-gated-column-selftest
check-gated-column:
	$(check_gated_column) $(CHECK_GATED_COLUMN_DEF) $(CHECK_RELEASED_TOP_DEF) --lef $(CHECK_SRAM_LEFS)

# Copies with buffer A's scale SRAM one site east, and with its clock gate 5 um west of its pin, must
# each fail.
check-gated-column-selftest:
	mkdir -p $(CHECK_SELFTEST)
	awk '/^ *- u_buffer_a\.u_scale\.u_macro fakeram7_256x32 / { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } } \
	  { print }' $(CHECK_GATED_COLUMN_DEF) > $(CHECK_SELFTEST)/gated_column_moved_sram.def
	! cmp -s $(CHECK_GATED_COLUMN_DEF) $(CHECK_SELFTEST)/gated_column_moved_sram.def
	$(expect_failure) $(CHECK_SELFTEST)/gated_column_moved_sram.log 'u_buffer_a.u_scale.u_macro at .* against release 1.0' \
	  $(check_gated_column) $(CHECK_SELFTEST)/gated_column_moved_sram.def $(CHECK_RELEASED_TOP_DEF) --lef $(CHECK_SRAM_LEFS)
	awk '/^ *- u_buffer_a\.u_scale\.u_clock_gate\.u_icg ICGx1_ASAP7_75t_R / { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) -= 5000; break } } \
	  { print }' $(CHECK_GATED_COLUMN_DEF) > $(CHECK_SELFTEST)/gated_column_far_gate.def
	! cmp -s $(CHECK_GATED_COLUMN_DEF) $(CHECK_SELFTEST)/gated_column_far_gate.def
	$(expect_failure) $(CHECK_SELFTEST)/gated_column_far_gate.log 'u_buffer_a.u_scale.u_clock_gate.u_icg is [0-9.]+ um from the clock pin' \
	  $(check_gated_column) $(CHECK_SELFTEST)/gated_column_far_gate.def $(CHECK_RELEASED_TOP_DEF) --lef $(CHECK_SRAM_LEFS)

# Power by kind and the energy of one block, for the 1.0 GHz grade's sign-off run and the revision's, with the
# load window's energy where the flat idle-power check has run. A copy of the revision's run without the
# row of one SRAM must fail, since its parts no longer add up to its power.
power_breakdown = $(python_check) checks/power_breakdown.py
power_stated = --stated fakeram_256x128=5 fakeram7_256x32=2
CHECK_RELEASED_SIGNOFF ?= $(SIGNOFF_OUT)/attn_cluster

.PHONY: report-power report-power-selftest
report-power:
	@echo "1.0 GHz grade ($(CHECK_RELEASED_SIGNOFF)):"
	@$(power_breakdown) $(CHECK_RELEASED_SIGNOFF) $(SIGNOFF_OUT)/attn_tile \
	  $(if $(wildcard build/flat/logs/power_load.log),--window-log build/flat/logs/power_load.log) $(power_stated)
	@echo "$(TOP_LEVEL) ($(SIGNOFF_OUT)/$(TOP_LEVEL)):"
	@$(power_breakdown) $(SIGNOFF_OUT)/$(TOP_LEVEL) $(SIGNOFF_OUT)/attn_tile \
	  $(if $(wildcard $(FLAT)/logs/power_load.log),--window-log $(FLAT)/logs/power_load.log) $(power_stated)

report-power-selftest:
	rm -rf $(CHECK_SELFTEST)/power && mkdir -p $(CHECK_SELFTEST)/power/power
	cp $(SIGNOFF_OUT)/$(TOP_LEVEL)/report.json $(CHECK_SELFTEST)/power/
	grep -v '^u_buffer_a\.u_low\.u_macro	' $(SIGNOFF_OUT)/$(TOP_LEVEL)/power/instances.tsv \
	  > $(CHECK_SELFTEST)/power/power/instances.tsv
	$(expect_failure) $(CHECK_SELFTEST)/power.log 'the parts add up to [0-9.]+ mW, the run gives [0-9.]+ mW' \
	  $(power_breakdown) $(CHECK_SELFTEST)/power $(SIGNOFF_OUT)/attn_tile $(power_stated)

# Its SRAM clocks against their chip enables, and the read-timing checker beside its unchanged bench.
# The lists are read from the design files only when a target below runs.
CHECK_LP_DESIGN ?= designs/attn_cluster_lp.json
CHECK_RELEASED_DESIGN ?= design.json
CHECK_LP_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv $(CHECK_BENCH_MODELS)
CHECK_READ_TIMING := checks/read_timing_checker.sv
CHECK_READ_TIMING_SELFTEST := $(CHECK_SELFTEST)/read_timing
check_design_list = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(design["bench"]["files"] if sys.argv[2] == "bench" else design["files"]))' $(1) $(2))
# A design file's RTL, models and bench files, with the checker added where the bench files lack it
check_read_timing_files = $(call check_design_list,$(1),files) $(CHECK_LP_MODELS) \
  $(filter-out $(CHECK_READ_TIMING),$(call check_design_list,$(1),bench)) $(CHECK_READ_TIMING)

.PHONY: check-sram-clocks check-sram-clocks-selftest check-read-timing check-read-timing-selftest

check_sram_clocks = $(python_check) checks/sram_clocks.py --models $(CHECK_LP_MODELS) --sim '$(check_sim)'

check-sram-clocks:
	$(check_sram_clocks) --level $(CHECK_LP_DESIGN) --released $(CHECK_RELEASED_DESIGN) --work $(CHECKS)/sram_clocks

# Copies of both wrappers whose clock gates are held open must fail: each macro then sees an edge in
# every cycle, as in release 1.0, and the bench still passes. So must the run without the probe.
check-sram-clocks-selftest:
	rm -rf $(CHECK_SELFTEST)/sram_clocks && mkdir -p $(CHECK_SELFTEST)/sram_clocks
	for wrapper in attn_sram_256x128 attn_sram_256x32; do \
	  sed 's/^    \.enable     (chip_enable_q),$$/    .enable     (1'"'"'b1),/' rtl/lp/$$wrapper.sv \
	    > $(CHECK_SELFTEST)/sram_clocks/$$wrapper.sv && \
	  ! cmp -s rtl/lp/$$wrapper.sv $(CHECK_SELFTEST)/sram_clocks/$$wrapper.sv || exit 1; \
	done
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [f.replace("rtl/lp/", sys.argv[2] + "/") for f in design["files"]]; \
	  json.dump(design, open(sys.argv[2] + "/design.json", "w"))' $(CHECK_LP_DESIGN) $(CHECK_SELFTEST)/sram_clocks
	$(expect_failure) $(CHECK_SELFTEST)/sram_clocks.log 'FAIL, u_buffer_a\.u_low: [0-9]+ clock edges .*, [0-9]+ chip-enable cycles' \
	  $(check_sram_clocks) --level $(CHECK_SELFTEST)/sram_clocks/design.json --work $(CHECK_SELFTEST)/sram_clocks/runs
	printf '// no probe\n' > $(CHECK_SELFTEST)/sram_clocks/no_probe.sv
	$(expect_failure) $(CHECK_SELFTEST)/sram_clocks_no_probe.log '0 SRAM probe lines, expected 8' \
	  $(check_sram_clocks) --level $(CHECK_LP_DESIGN) --probe $(CHECK_SELFTEST)/sram_clocks/no_probe.sv \
	  --work $(CHECK_SELFTEST)/sram_clocks/no_probe

# check_bench_runs(label, design file, files, work): every run of the design file in the simulator must
# exit 0 and end on BENCH PASS.
check_bench_runs = mkdir -p $(4) && \
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(2) | { \
  runs=0; failed=0; \
  while read -r run; do \
    name=$$(echo "$$run" | tr -c 'A-Za-z0-9=_\n' '_'); status=0; runs=$$((runs + 1)); \
    $(check_sim) $(3) $$run < /dev/null > $(4)/$$name.log 2>&1 || status=$$?; \
    last=$$(grep -v -e '^- ' -e '^ *$$' $(4)/$$name.log | tail -1); \
    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "$(1): pass  $$run"; \
    else failed=$$((failed + 1)); \
      echo "$(1): FAIL  $$run: exit $$status, $$(grep -m1 -e 'read timing:' -e 'BENCH FAIL' $(4)/$$name.log || echo "$$last")"; \
    fi; \
  done; \
  echo "$(1): $$((runs - failed)) of $$runs runs end on BENCH PASS with the read-timing checker"; \
  [ $$runs -gt 0 ] && [ $$failed -eq 0 ]; }

# The level's runs, and release 1.0's RTL with the checker bound, whose SRAM clocks run in every cycle.
check-read-timing:
	@$(call check_bench_runs,level,$(CHECK_LP_DESIGN),$(call check_read_timing_files,$(CHECK_LP_DESIGN)),$(CHECKS)/read_timing/level)
	@$(call check_bench_runs,released,$(CHECK_RELEASED_DESIGN),$(call check_read_timing_files,$(CHECK_RELEASED_DESIGN)),$(CHECKS)/read_timing/released)

# The workload run on copies of the level's RTL must fail on the checker's message. The bench alone
# passes on the first two: a sequencer that takes every scale word as fresh, since the stopped scale
# SRAM holds the word that scale_hold also holds, and a result port that writes its SRAM on every
# access, which returns the old word (sign-off's surviving mutant of write_enable_q in u_results). The
# third, a 256x32 wrapper whose gate follows the write enable, fails at the first query word.
check_read_timing_fault = $(expect_failure) $(CHECK_READ_TIMING_SELFTEST)/$(1).log '$(3)' $(check_sim) \
  $(foreach file,$(call check_read_timing_files,$(CHECK_LP_DESIGN)),$(if $(filter $(notdir $(file)),$(2)),$(CHECK_READ_TIMING_SELFTEST)/$(1)/$(notdir $(file)),$(file))) \
  +test=workload +case=workload

check-read-timing-selftest:
	rm -rf $(CHECK_READ_TIMING_SELFTEST) && mkdir -p $(CHECK_READ_TIMING_SELFTEST)/scale_fresh \
	  $(CHECK_READ_TIMING_SELFTEST)/result_written $(CHECK_READ_TIMING_SELFTEST)/gate_on_write
	sed 's/^      read_scale_fresh <= scale_read;$$/      read_scale_fresh <= 1'"'"'b1;/' rtl/attn_sequencer.sv \
	  > $(CHECK_READ_TIMING_SELFTEST)/scale_fresh/attn_sequencer.sv
	! cmp -s rtl/attn_sequencer.sv $(CHECK_READ_TIMING_SELFTEST)/scale_fresh/attn_sequencer.sv
	$(call check_read_timing_fault,scale_fresh,attn_sequencer.sv,read timing: \S+\.u_sequencer took a fresh scale word from \S+\.u_buffer_a\.u_scale)
	sed 's/^    \.write_enable (write_enable),$$/    .write_enable (1'"'"'b1),/' rtl/attn_result_port.sv \
	  > $(CHECK_READ_TIMING_SELFTEST)/result_written/attn_result_port.sv
	! cmp -s rtl/attn_result_port.sv $(CHECK_READ_TIMING_SELFTEST)/result_written/attn_result_port.sv
	$(call check_read_timing_fault,result_written,attn_result_port.sv,read timing: \S+\.u_result took a result word from \S+\.u_result\.u_results at [0-9.]+ ns: its clock rose at [0-9.]+ ns without a read)
	sed 's/^    \.enable     (chip_enable_q),$$/    .enable     (write_enable_q),/' rtl/lp/attn_sram_256x32.sv \
	  > $(CHECK_READ_TIMING_SELFTEST)/gate_on_write/attn_sram_256x32.sv
	! cmp -s rtl/lp/attn_sram_256x32.sv $(CHECK_READ_TIMING_SELFTEST)/gate_on_write/attn_sram_256x32.sv
	$(call check_read_timing_fault,gate_on_write,attn_sram_256x32.sv,read timing: \S+\.u_sequencer took a query word from \S+\.u_query\.u_staging)

checks: $(if $(LP),check-sram-clocks check-read-timing)
check-selftest: $(if $(LP),check-sram-clocks-selftest check-read-timing-selftest report-power-selftest)
