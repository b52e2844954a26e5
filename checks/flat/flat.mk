# Flat checks of the cluster: timing across both levels, the clock tree and idle power.
# Include after the level fragments and checks/checks.mk, since it reads their variables.

TILE ?= build/attn_tile
TOP ?= build/attn_cluster
TILE_VIEWS ?= $(TILE)/views
TOP_LEVEL ?= attn_cluster$(GRADE_NAME)
LEVEL_NAME ?= $(GRADE_NAME)
FLAT := build/flat$(LEVEL_NAME)
FLAT_SDC ?= $(or $(TOP_SDC),constraints/attn_cluster_func.sdc)
FLAT_SRAM_LIBS ?= $(SRAM_LIBS)
# SRAMs that the clock check must find: eight released, six in the derivative
FLAT_SRAM_COUNT ?= $(if $(KV256),6,8)
FLAT_POWER_CORNER ?= TT
FLAT_IDLE_LIMIT_PCT ?= 15

# clock limits by grade: skew is at most a tenth of the 1.2 GHz period there
FLAT_INSERTION_LIMIT_PS ?= 595
FLAT_SKEW_LIMIT_PS ?= $(if $(GRADE_NAME),83,100)
FLAT_SIMULATE ?= $(SIMULATE)
python_check ?= python3 -B
expect_failure ?= $(python_check) checks/expect_failure.py

# inputs
# placed: the placed databases, with parasitics estimated from placement, and ideal clocks for timing
# because no clock tree is built yet. final: the netlists and parasitics that sign-off wrote for each level.
FLAT_STAGE ?= placed
SIGNOFF_OUT ?= build/signoff
ifeq ($(FLAT_STAGE),final)
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/$(TOP_LEVEL)/layout/final.v
FLAT_TILE_NETLIST ?= $(SIGNOFF_OUT)/attn_tile$(GRADE_NAME)/layout/final.v
FLAT_TOP_SPEF_SS ?= $(SIGNOFF_OUT)/$(TOP_LEVEL)/parasitics/SS.spef
FLAT_TOP_SPEF_TT ?= $(SIGNOFF_OUT)/$(TOP_LEVEL)/parasitics/TT.spef
FLAT_TOP_SPEF_FF ?= $(SIGNOFF_OUT)/$(TOP_LEVEL)/parasitics/FF.spef
FLAT_TILE_SPEF_SS ?= $(SIGNOFF_OUT)/attn_tile$(GRADE_NAME)/parasitics/SS.spef
FLAT_TILE_SPEF_TT ?= $(SIGNOFF_OUT)/attn_tile$(GRADE_NAME)/parasitics/TT.spef
FLAT_TILE_SPEF_FF ?= $(SIGNOFF_OUT)/attn_tile$(GRADE_NAME)/parasitics/FF.spef
FLAT_CLOCKS ?= propagated
FLAT_NOTE ?= estimate: SRAM paths are timed from typical-only SRAM views
else
FLAT_TOP_NETLIST ?= $(FLAT)/placed/attn_cluster.v
FLAT_TILE_NETLIST ?= $(FLAT)/placed/attn_tile.v
FLAT_TOP_SPEF_SS ?= $(FLAT)/placed/attn_cluster.spef
FLAT_TOP_SPEF_TT ?= $(FLAT_TOP_SPEF_SS)
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_SPEF_SS)
FLAT_TILE_SPEF_SS ?= $(FLAT)/placed/attn_tile.spef
FLAT_TILE_SPEF_TT ?= $(FLAT_TILE_SPEF_SS)
FLAT_TILE_SPEF_FF ?= $(FLAT_TILE_SPEF_SS)
FLAT_CLOCKS ?= ideal
FLAT_NOTE ?= estimate: placed netlists, parasitics estimated from placement, no clock tree
endif

# flat_env(corner, top netlist, top SPEF, clocks)
flat_env = FLAT_LIBS='$(LIBS_$(1)) $(FLAT_SRAM_LIBS)' FLAT_CORNER=$(1) \
  FLAT_TOP_NETLIST=$(or $(strip $(2)),$(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(or $(strip $(3)),$(FLAT_TOP_SPEF_$(1))) \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(1)) FLAT_SDC=$(FLAT_SDC) \
  FLAT_CLOCKS=$(or $(strip $(4)),$(FLAT_CLOCKS)) FLAT_REPORTS=$(FLAT)/reports FLAT_NOTE='$(FLAT_NOTE)' \
  FLAT_SRAM_COUNT=$(FLAT_SRAM_COUNT)

# The workload runs from the grade's design file, at the grade's period.
FLAT_DESIGN ?= $(or $(TOP_DESIGN),design.json)
flat_bench := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
  $(FLAT_DESIGN))
flat_period_ns := $(shell python3 -c 'print($(or $(CORE_PERIOD),1000) / 1000)')
flat_liberty := $(foreach group,SIMPLE AO OA INVBUF SEQ,$(foreach vt,R L SL, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_2*.lib*)))

.PHONY: check-flat check-flat-timing check-flat-setup check-flat-hold check-flat-clock check-flat-power \
  check-flat-selftest check-flat-timing-selftest check-flat-clock-selftest check-flat-power-selftest \
  flat-inputs flat-activity

check-flat%: THREADS = 4
flat-inputs flat-activity: THREADS = 4

check-flat: check-flat-timing check-flat-clock check-flat-power

# Placed views are written afresh from the placed databases, which the checks never rebuild.
flat-inputs:
	mkdir -p $(FLAT)/logs $(FLAT)/reports
ifeq ($(FLAT_STAGE),final)
	for file in $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(foreach corner,SS TT FF, \
	  $(FLAT_TOP_SPEF_$(corner)) $(FLAT_TILE_SPEF_$(corner))); do \
	  test -s $$file || { echo "flat: missing $$file"; exit 1; }; done
else
	FLAT_DB=$(TILE)/3_place.odb FLAT_LIBS='$(LIBS_SS)' FLAT_NETLIST=$(FLAT)/placed/attn_tile.v \
	  FLAT_SPEF=$(FLAT)/placed/attn_tile.spef \
	  $(call pnr_stage,checks/flat/placed_views.tcl,$(FLAT)/logs/placed_tile.log) > /dev/null
	FLAT_DB=$(TOP)/3_place.odb FLAT_LIBS='$(LIBS_SS) $(FLAT_SRAM_LIBS) $(TILE_VIEWS)/attn_tile_ss.lib' \
	  FLAT_NETLIST=$(FLAT)/placed/attn_cluster.v FLAT_SPEF=$(FLAT)/placed/attn_cluster.spef \
	  $(call pnr_stage,checks/flat/placed_views.tcl,$(FLAT)/logs/placed_top.log) > /dev/null
endif

# flat timing: setup at SS, hold at FF, one session each
check-flat-timing: check-flat-setup check-flat-hold

check-flat-setup: flat-inputs
	$(call flat_env,SS) FLAT_CHECK=setup \
	  $(call pnr_stage,checks/flat/flat_timing.tcl,$(FLAT)/logs/setup_ss.log)

check-flat-hold: flat-inputs
	$(call flat_env,FF) FLAT_CHECK=hold \
	  $(call pnr_stage,checks/flat/flat_timing.tcl,$(FLAT)/logs/hold_ff.log)

# insertion delay and skew at every corner, always on propagated clocks
check-flat-clock: check-flat-clock-SS check-flat-clock-TT check-flat-clock-FF

check-flat-clock-%: flat-inputs
	$(call flat_env,$*,,,propagated) FLAT_INSERTION_LIMIT_PS=$(FLAT_INSERTION_LIMIT_PS) \
	  FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) \
	  $(call pnr_stage,checks/flat/clock_tree.tcl,$(FLAT)/logs/clock_$*.log)

# idle power: the workload on the netlists, a dump of each window, the power of each, then the ratio
flat-activity: flat-inputs
	$(python_check) checks/flat/activity.py --sim '$(FLAT_SIMULATE)' \
	  --work $(FLAT)/activity $(if $(GRADE_NAME),--plusargs '+test=workload +case=workload +period_ns=$(flat_period_ns)') \
	  --netlist $(FLAT_TOP_NETLIST) --netlist $(FLAT_TILE_NETLIST) $(addprefix --liberty ,$(flat_liberty)) \
	  $(addprefix --source ,rtl/attn_pkg.sv $(CHECK_SRAM_MODELS) $(flat_bench))

check-flat-power: flat-activity
	for window in load idle; do \
	  $(call flat_env,$(FLAT_POWER_CORNER)) FLAT_WINDOW=$$window FLAT_ACTIVITY=$(FLAT)/activity/$$window.vcd \
	    FLAT_ACTIVITY_SCOPE=power_trace/bench/dut \
	    $(call pnr_stage,checks/flat/window_power.tcl,$(FLAT)/logs/power_$$window.log) || exit 1; \
	done
	$(python_check) checks/flat/idle_power.py $(FLAT)/logs/power_load.log $(FLAT)/logs/power_idle.log \
	  --limit-pct $(FLAT_IDLE_LIMIT_PCT) --note '$(FLAT_NOTE)'

# self-tests, each on a bad copy in the flat folder's selftest, with reports of their own
FLAT_SELFTEST := $(FLAT)/selftest
flat_selftest_env = $(call flat_env,$(1),$(2),$(3),$(4)) FLAT_REPORTS=$(FLAT_SELFTEST)/reports

check-flat-selftest: check-flat-timing-selftest check-flat-clock-selftest check-flat-power-selftest

# A clk_core period of 500 ps, and 20 delay cells on the link from u_tile2 into u_tile3, must each fail.
# The SDC takes its period from CORE_PERIOD, and the log must show that it did.
check-flat-timing-selftest: flat-inputs
	mkdir -p $(FLAT_SELFTEST)
	$(call flat_selftest_env,SS) CORE_PERIOD=500 FLAT_CHECK=setup \
	  $(expect_failure) $(FLAT_SELFTEST)/period_cut.log 'FAIL, negative setup slack at SS' \
	  $(PNR) checks/flat/flat_timing.tcl
	grep -q '^flat: clk_core period 500 ps$$' $(FLAT_SELFTEST)/period_cut.log
	$(python_check) checks/flat/delay_fault.py $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_SS) u_tile3 stream_in_valid \
	  --out $(FLAT_SELFTEST)/slow_link
	$(call flat_selftest_env,SS,$(FLAT_SELFTEST)/slow_link/$(notdir $(FLAT_TOP_NETLIST)), \
	  $(FLAT_SELFTEST)/slow_link/$(notdir $(FLAT_TOP_SPEF_SS))) FLAT_CHECK=setup \
	  $(expect_failure) $(FLAT_SELFTEST)/slow_link.log 'worst link -[0-9.]+ ps at u_tile3/stream_in_valid' \
	  $(PNR) checks/flat/flat_timing.tcl

# 20 delay cells ahead of the root gate of u_tile5 must break a skew limit 50 ps above the figure of the
# unchanged inputs, which must pass that limit.
check-flat-clock-selftest: flat-inputs
	mkdir -p $(FLAT_SELFTEST)
	$(call flat_selftest_env,SS,,,propagated) FLAT_INSERTION_LIMIT_PS=1e9 FLAT_SKEW_LIMIT_PS=1e9 \
	  $(PNR) checks/flat/clock_tree.tcl > $(FLAT_SELFTEST)/clock_base.log
	$(python_check) checks/flat/delay_fault.py $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_SS) u_tile_gate5.u_icg CLK \
	  --out $(FLAT_SELFTEST)/slow_root
	skew=$$(sed -n 's/^FIGURE clock_skew_ss_ps //p' $(FLAT_SELFTEST)/clock_base.log); \
	limit=$$(python3 -c "print($$skew + 50)"); \
	$(call flat_selftest_env,SS,,,propagated) FLAT_INSERTION_LIMIT_PS=1e9 FLAT_SKEW_LIMIT_PS=$$limit \
	  $(PNR) checks/flat/clock_tree.tcl > $(FLAT_SELFTEST)/clock_limit.log && \
	$(call flat_selftest_env,SS,$(FLAT_SELFTEST)/slow_root/$(notdir $(FLAT_TOP_NETLIST)), \
	  $(FLAT_SELFTEST)/slow_root/$(notdir $(FLAT_TOP_SPEF_SS)),propagated) \
	  FLAT_INSERTION_LIMIT_PS=1e9 FLAT_SKEW_LIMIT_PS=$$limit \
	  $(expect_failure) $(FLAT_SELFTEST)/slow_root.log 'skew [0-9.]+ ps is over' $(PNR) checks/flat/clock_tree.tcl

# The loaded window's dump given as the idle one, so that the clocks run, must fail the ratio. The ratio
# is taken against the loaded window's power from the check itself, which must therefore come first.
check-flat-power-selftest: check-flat-power
	mkdir -p $(FLAT_SELFTEST)
	$(call flat_selftest_env,$(FLAT_POWER_CORNER)) FLAT_WINDOW=idle FLAT_ACTIVITY=$(FLAT)/activity/load.vcd \
	  FLAT_ACTIVITY_SCOPE=power_trace/bench/dut \
	  $(call pnr_stage,checks/flat/window_power.tcl,$(FLAT_SELFTEST)/power_busy_idle.log) > /dev/null
	$(expect_failure) $(FLAT_SELFTEST)/idle_power.log 'idle is [0-9.]+% of load, over' \
	  $(python_check) checks/flat/idle_power.py $(FLAT)/logs/power_load.log $(FLAT_SELFTEST)/power_busy_idle.log \
	  --limit-pct $(FLAT_IDLE_LIMIT_PCT)
