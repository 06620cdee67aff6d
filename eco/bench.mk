# BAD INPUT FOR THE VERDICT PATCH

ECO_BAD_DIR := $(abspath $(BUILD)/tb_eco_bad)
ECO_BAD_RUNS := install_burst
ECO_BAD_DESIGN_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))')
ECO_BAD_BENCH_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')
ECO_BAD_FILES := $(ECO_BAD_DESIGN_FILES) $(wildcard models/*.sv) $(addprefix $(ECO_SRC)/,$(ECO_BAD_BENCH_FILES)) \
  tb/kse_watch.sv
ECO_BAD_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(ECO_BAD_DIR)/obj/bench: $(ECO_DESIGN_JSON) $(ECO_BAD_DESIGN_FILES) $(wildcard models/*.sv) tb/kse_watch.sv eco/bench.mk
	mkdir -p $(ECO_BAD_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top-module kse_tb -j 4 --Mdir $(ECO_BAD_DIR)/obj -o bench \
	  $(ECO_BAD_FILES) $(ECO_BAD_CELLS) > $(ECO_BAD_DIR)/build.log 2>&1 \
	  || { grep -m5 '^%Error' $(ECO_BAD_DIR)/build.log; exit 1; }

# The patched bench against the frozen RTL, which still reports the kind of the lowest matching slot in bit 6.
# The run that holds the block-new flag cases must end in BENCH FAIL with their error, and the target passes
# only if it does.
.PHONY: eco-bench-bad
eco-bench-bad: $(ECO_BAD_DIR)/obj/bench
	@failed=0; \
	for run in $(ECO_BAD_RUNS); do \
	  $< +verilator+seed+1 +test=$$run +seed=1 +watch +period_ns=0.969697 > $(ECO_BAD_DIR)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_BAD_DIR)/$$run.log | tail -1); \
	  if [ "$${verdict#BENCH FAIL}" != "$$verdict" ] && grep -q 'ERROR block_new:' $(ECO_BAD_DIR)/$$run.log; then \
	    echo "$$run: fails on the frozen RTL as it must"; \
	    grep -m2 'ERROR block_new:' $(ECO_BAD_DIR)/$$run.log; echo "$$verdict"; \
	  else \
	    echo "$$run: gave '$${verdict:-no verdict}' on the frozen RTL, with no block-new flag error"; failed=1; \
	  fi; \
	done; \
	exit $$failed
