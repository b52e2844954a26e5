# Project checks beside sign-off. Include after the level fragments, since it reads their folders.

ifndef SIMULATE
-include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
TILE ?= build/attn_tile
TOP ?= build/attn_cluster
TILE_VIEWS ?= $(TILE)/views
TOP_NETLIST ?= $(TOP)/synth/attn_cluster.v

CHECKS := build/checks
CHECK_SELFTEST := $(CHECKS)/selftest
CHECK_KIT := $(FLOW_HOME)/platforms/asap7

# Design files as the flow left them. The targets never rebuild them, and a missing file fails its check.
CHECK_TILE_NETLIST ?= $(TILE)/3_place.v
CHECK_TILE_DEF ?= $(TILE)/3_place.def
CHECK_TOP_NETLIST ?= $(TOP_NETLIST)
CHECK_TOP_DEF ?= $(TOP)/3_place.def
CHECK_TILE_LEF ?= $(TILE_VIEWS)/attn_tile.lef
CHECK_POWER_CONFIG ?= signoff/attn_cluster.toml
CHECK_POWER_SOURCES ?= $(TOP)/power_sources.toml

# Typical Liberty of all three threshold voltages gives the cell functions for simulation.
CHECK_LIBERTY := $(foreach group,SIMPLE AO OA INVBUF SEQ,$(foreach vt,R L SL, \
  $(wildcard $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_2*.lib*)))
CHECK_SRAM_LEFS := $(CHECK_KIT)/lef/fakeram_256x128.lef $(CHECK_KIT)/lef/fakeram7_256x32.lef
CHECK_SRAM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# -B keeps compiled modules out of the checkout.
python_check = python3 -B
check_sim = $(if $(SIMULATE),$(SIMULATE),$(error SIMULATE is not set: include tools/tools.mk))
expect_failure = $(python_check) checks/expect_failure.py

.PHONY: checks check-fourstate check-fourstate-netlist check-cellmix-tile check-cellmix-top check-tile-links \
  check-scan-tile check-scan-top check-selftest check-fourstate-selftest check-cellmix-selftest \
  check-tile-links-selftest check-scan-selftest check-power-sources check-power-sources-selftest \
  update-power-sources ci-power-sources

checks: check-fourstate check-fourstate-netlist check-cellmix-tile check-cellmix-top check-tile-links \
  check-scan-tile check-scan-top check-power-sources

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

# The tile netlist joins the top's, so the tile chains are shifted through the top's ports too.
check-scan-top:
	$(python_check) checks/scan_shift.py $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) --top attn_cluster \
	  --clock clk_core --clock pclk --hold "test_mode=1'b1" \
	  $(addprefix --liberty ,$(CHECK_LIBERTY)) $(addprefix --lef ,$(CHECK_SRAM_LEFS)) \
	  $(addprefix --model ,$(CHECK_SRAM_MODELS)) --sim '$(check_sim)' --work $(CHECKS)/scan_top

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
  check-power-sources-selftest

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
