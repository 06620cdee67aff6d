# SIMULATION
# Verilator builds the bench as the sign-off bench check does; Poppy runs the same runs in four states.
# Both add the clock-gate and bank watch, which the sign-off's bench may not bind, and require it.

SIM_DIR := $(abspath $(BUILD)/tb)
SIM_THREADS := 4
SIM_PERIOD := +period_ns=0.969697
SIM_DESIGN_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))')
SIM_BENCH_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')
SIM_MODELS := $(wildcard models/*.sv)
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_WATCH := tb/kse_watch.sv
SIM_FILES := $(SIM_DESIGN_FILES) $(SIM_MODELS) $(SIM_BENCH_FILES) $(SIM_WATCH)
SIM_RUNS := workload idle random_mix core_reset os_reset both_resets install_burst sweep_races window_races \
  status credits event_banks
SIM_SEED ?= 1

# Each run's log ends in BENCH PASS or BENCH FAIL, and the target fails unless all twelve pass.
define sim_runs
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  $(1) +test=$$run +seed=$(SIM_SEED) +watch $(SIM_PERIOD) > $(2)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$run.log | tail -1); \
	  echo "$$run: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
endef

$(SIM_DIR)/verilator/obj/bench: $(SIM_FILES) design.json
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top-module kse_tb -j $(SIM_THREADS) --Mdir $(SIM_DIR)/verilator/obj -o bench \
	  $(SIM_FILES) $(SIM_CELLS) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || { grep -m5 '^%Error' $(SIM_DIR)/verilator/build.log; exit 1; }

$(SIM_DIR)/poppy/files.f: $(SIM_FILES) design.json
	mkdir -p $(SIM_DIR)/poppy
	printf '%s\n' --timescale 1ns/1ps $(SIM_FILES) $(SIM_CELLS) > $@

.PHONY: sim sim-verilator sim-poppy
sim: sim-verilator sim-poppy

sim-verilator: $(SIM_DIR)/verilator/obj/bench
	$(call sim_runs,$< +verilator+seed+1,$(SIM_DIR)/verilator)

sim-poppy: $(SIM_DIR)/poppy/files.f
	$(call sim_runs,poppy sim -f $< --top kse_tb --seed $(SIM_SEED) --threads 1 --build-threads $(SIM_THREADS),$(SIM_DIR)/poppy)

# WATCH MUTANTS
# Each mutant of tests/cases/watch_mutants.tsv changes one line of the frozen RTL in a copy and
# passes at every port; only the gate and bank watch can see it. The target passes only if the
# watched run fails on every one.
WATCH_MUTANT_DIR := $(abspath $(BUILD)/tb/watch_mutants)
WATCH_MUTANT_TABLE := tests/cases/watch_mutants.tsv

.PHONY: watch-mutants
watch-mutants:
	@failed=0; \
	for mutant in $$(cut -f1 $(WATCH_MUTANT_TABLE)); do \
	  folder=$(WATCH_MUTANT_DIR)/$$mutant; \
	  rm -rf $$folder; mkdir -p $$folder/rtl; cp rtl/*.sv $$folder/rtl/; \
	  run=$$(python3 tests/cases/watch_mutant.py $(WATCH_MUTANT_TABLE) $$mutant . $$folder) || { failed=1; continue; }; \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	    --top-module kse_tb -j $(SIM_THREADS) --Mdir $$folder/obj -o bench \
	    $(addprefix $$folder/,$(SIM_DESIGN_FILES)) $(SIM_MODELS) $(SIM_BENCH_FILES) $(SIM_WATCH) $(SIM_CELLS) \
	    > $$folder/build.log 2>&1 || { echo "$$mutant: the bench does not build"; failed=1; continue; }; \
	  $$folder/obj/bench +verilator+seed+1 +test=$$run +seed=$(SIM_SEED) +watch $(SIM_PERIOD) > $$folder/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$folder/$$run.log | tail -1); \
	  if [ "$${verdict#BENCH FAIL}" != "$$verdict" ]; then \
	    echo "$$mutant: $$run fails as it must"; grep -m1 -E 'ERROR|FAIL|Error' $$folder/$$run.log; \
	  else echo "$$mutant: $$run gave '$${verdict:-no verdict}' on the mutant"; failed=1; fi; \
	done; \
	exit $$failed
