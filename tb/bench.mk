# Cluster testbench, run locally from the repository root

ifndef SIMULATE
-include tools/tools.mk
endif

BENCH_DIR := build/bench
BENCH_TOP := attn_cluster_tb
BENCH_PERIOD_NS := 1

BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
# Sign-off brings its own kit cells; local runs take behavioural ones.
BENCH_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)

# One run, as plusargs, or every run that design.json lists
RUN ?=
bench_runs = $(if $(RUN),echo '$(RUN)',python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')

# A run passes on exit status 0 with BENCH PASS as its last line; the simulators' own closing lines
# start with "- " and are skipped.
define run_all
@mkdir -p $(1)
@passed=0; failed=0; \
while read -r args; do \
  name=$$(echo "$$args" | tr -c 'A-Za-z0-9=_\n' '_'); \
  status=0; $(2) $$args +period_ns=$(BENCH_PERIOD_NS) > $(1)/$$name.log 2>&1 || status=$$?; \
  last=$$(grep -v -e '^- ' -e '^ *$$' $(1)/$$name.log | tail -1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); echo "pass  $$args"; \
  else failed=$$((failed + 1)); \
    echo "FAIL  $$args: exit $$status, $$(grep -m1 -e 'BENCH FAIL' -e 'ERROR' -e '%Error' $(1)/$$name.log || echo "$$last")"; fi; \
done < <($(bench_runs)); \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

.PHONY: bench-build bench-run bench-sim

bench-build: $(BENCH_DIR)/verilator/bench

$(BENCH_DIR)/verilator/bench: $(BENCH_SOURCES) design.json
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) --Mdir $(@D) -o bench \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1 || { grep -m5 '%Error' $(BENCH_DIR)/verilator.log; exit 1; }

bench-run: SHELL := /bin/bash
bench-run: $(BENCH_DIR)/verilator/bench
	$(call run_all,$(BENCH_DIR)/runs,$(BENCH_DIR)/verilator/bench +verilator+seed+1)

# Four-state runs in the team's simulator, which tools/tools.mk names
bench-sim: SHELL := /bin/bash
bench-sim:
	@test -n '$(SIMULATE)' || { echo 'SIMULATE is not set: include tools/tools.mk'; exit 1; }
	$(call run_all,$(BENCH_DIR)/sim,$(SIMULATE) $(BENCH_SOURCES))

# Second bench, with core resets swept across a case. Its files and runs are the extra bench entry of
# the sign-off configuration.
RESET_BENCH_CONFIG := signoff/attn_cluster_reset_bench.toml
reset_bench = $(shell python3 -c 'import tomllib; b = tomllib.load(open("$(RESET_BENCH_CONFIG)", "rb"))["extra_bench"][0]; print($(1))')
RESET_BENCH_TOP := $(call reset_bench,b["top"])
RESET_BENCH_FILES := $(call reset_bench," ".join(b["files"]))
reset_bench_runs = python3 -c 'import tomllib; [print(r) for r in tomllib.load(open("$(RESET_BENCH_CONFIG)", "rb"))["extra_bench"][0]["plusargs"]]'

.PHONY: bench-reset-build bench-reset-run

bench-reset-build: $(BENCH_DIR)/reset/bench

$(BENCH_DIR)/reset/bench: $(BENCH_RTL) $(BENCH_MODELS) $(RESET_BENCH_FILES) $(RESET_BENCH_CONFIG) design.json
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(RESET_BENCH_TOP) --Mdir $(@D) -o bench \
	  $(BENCH_RTL) $(BENCH_MODELS) $(RESET_BENCH_FILES) > $(BENCH_DIR)/reset_verilator.log 2>&1 \
	  || { grep -m5 '%Error' $(BENCH_DIR)/reset_verilator.log; exit 1; }

bench-reset-run: SHELL := /bin/bash
bench-reset-run: bench_runs = $(reset_bench_runs)
bench-reset-run: $(BENCH_DIR)/reset/bench
	$(call run_all,$(BENCH_DIR)/reset_runs,$(BENCH_DIR)/reset/bench +verilator+seed+1)
