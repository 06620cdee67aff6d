# SCAN SHIFT AND FOUR-STATE RESET SIMULATIONS
# Each target takes its netlist in NETLIST (make scan-shift NETLIST=build/kse/final/kse.v).

CHECKS_DIR := $(abspath $(BUILD)/checks)
CHECKS_THREADS := 4
CHECKS_SEEDS := 1 2 3
CHECKS_POPPY := poppy sim --timescale 1ns/1ps --threads $(CHECKS_THREADS)
CHECKS_RTL := $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
CHECKS_MODELS := $(abspath $(wildcard models/*.sv))
CHECKS_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

SCAN_NETLIST = $(abspath $(or $(NETLIST),$(BUILD)/kse/final/kse.v))
RESET_NETLIST = $(abspath $(or $(NETLIST),$(BUILD)/kse/synth/kse.v))

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad checks-cts-netlist

# CELL MODELS
# The kit models only the RVT cells. The netlists also use LVT and SLVT cells of the same
# function, so run-time copies are renamed for each threshold.
CHECKS_CELLS := $(CHECKS_DIR)/cells

$(CHECKS_CELLS)/.done:
	@rm -rf $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_CELLS)
	@for model in $(CHECKS_KIT_CELLS)/asap7sc7p5t_*.v $(CHECKS_KIT_CELLS)/empty.v; do \
	  name=$$(basename $$model .v); \
	  cp $$model $(CHECKS_CELLS)/$$name.v; \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(CHECKS_CELLS)/$${name}_$$vt.v; \
	  done; \
	done
	@touch $@

# Writes a file list of the cell models, the memory models and the given sources.
gate_files = printf '%s\n' $(CHECKS_CELLS)/*.v $(CHECKS_MODELS) $(2) > $(1)

# NETLIST FROM THE CLOCK-TREE DATABASE
# Until the final netlist exists, the stitched chains are taken from the DEF after the clock tree.
# The DEF is read as it stands and is no prerequisite, so this target never starts the layout.
CHECKS_DEF ?= $(CTS_DEF)
CHECKS_CTS_NETLIST := $(CHECKS_DIR)/kse_cts.v

checks-cts-netlist:
	@test -f $(CHECKS_DEF) || { echo "checks-cts-netlist: no DEF $(CHECKS_DEF)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@printf '%s\n' $(foreach lef,$(CHECKS_LEFS),"read_lef $(lef)") "read_def $(CHECKS_DEF)" \
	  "write_verilog $(CHECKS_CTS_NETLIST)" > $(CHECKS_DIR)/write_cts_netlist.tcl
	@openroad -no_init -threads $(CHECKS_THREADS) -exit $(CHECKS_DIR)/write_cts_netlist.tcl \
	  > $(CHECKS_DIR)/write_cts_netlist.log 2>&1 || { tail -5 $(CHECKS_DIR)/write_cts_netlist.log; exit 1; }
	@echo "checks-cts-netlist: $(CHECKS_CTS_NETLIST) from $(CHECKS_DEF)"

# SCAN SHIFT
# The bench finds each chain's length by shifting, and the sum must equal the netlist's flop count.
# Spare flops (spare_*) stand outside the chains by plan and are not counted, and there must be
# exactly one for each spare group of flow/config.mk.
SCAN_DIR := $(CHECKS_DIR)/scan
SPARE_GROUPS := $(shell sed -n 's/^export SPARE_GROUPS = //p' flow/config.mk)

# Runs the scan bench on a netlist: $(1) netlist, $(2) run folder.
define scan_run
mkdir -p $(2); \
flops=$$(grep -E '^\s*(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)\s' $(1) | grep -vcE '_ASAP7_75t_(R|L|SL)\s+\\?spare_'); \
spares=$$(grep -cE '^\s*(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)\s+\\?spare_' $(1)); \
if [ "$$spares" -ne $(SPARE_GROUPS) ]; then echo "SCAN FAIL: $$spares spare flops in $(1), the plan has $(SPARE_GROUPS)" > $(2)/scan.log; false; else \
$(call gate_files,$(2)/files.f,$(1) $(CURDIR)/tb/kse_scan_tb.sv); \
$(CHECKS_POPPY) -f $(2)/files.f --top kse_scan_tb -nospecify --seed 1 +flops=$$flops > $(2)/scan.log 2>&1; fi
endef

scan-shift: $(CHECKS_CELLS)/.done
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	@start=$$(date +%s); \
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)); status=$$?; \
	grep -E '^SCAN (CHAIN|FAIL|MISMATCH|PHASE|PASS)' $(SCAN_DIR)/scan.log; \
	echo "scan-shift: $$(( $$(date +%s) - start )) s, log in $(SCAN_DIR)/scan.log"; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log

# Each bad case is a copy of the netlist with one chain damaged: chain 7 left open in the middle,
# chain 15 one flop short, and chains 14 and 15 trading a flop, which keeps every length and is
# seen only when each clock shifts alone.
SCAN_BAD_CASES := open:7:'SCAN FAIL: chain 7 shows no length' \
  bypass:15:'SCAN FAIL: the chains hold' \
  swap:14:'SCAN MISMATCH core_clk alone chain 14'

scan-shift-bad: $(CHECKS_CELLS)/.done
	@test -f $(SCAN_NETLIST) || { echo "scan-shift-bad: no netlist $(SCAN_NETLIST)"; exit 1; }
	@start=$$(date +%s); \
	for case in $(SCAN_BAD_CASES); do \
	  mode=$${case%%:*}; rest=$${case#*:}; chain=$${rest%%:*}; expected=$${rest#*:}; \
	  folder=$(SCAN_DIR)_bad/$$mode; mkdir -p $$folder; \
	  CUT_LEFS="$(CHECKS_LEFS)" CUT_NETLIST=$(SCAN_NETLIST) CUT_CHAIN=$$chain CUT_MODE=$$mode \
	  CUT_OUTPUT=$$folder/kse_cut.v openroad -no_init -threads $(CHECKS_THREADS) -exit \
	    $(CURDIR)/tests/cases/scan_chain_cut.tcl > $$folder/cut.log 2>&1 \
	    || { echo "scan-shift-bad: the $$mode cut could not be made"; tail -3 $$folder/cut.log; exit 1; }; \
	  grep -vE '^(\[|OpenROAD|Features|This program|Components)' $$folder/cut.log; \
	  if ( $(call scan_run,$$folder/kse_cut.v,$$folder) ); then \
	    echo "scan-shift-bad: the $$mode case passed"; exit 1; fi; \
	  grep -q "^$$expected" $$folder/scan.log \
	    || { echo "scan-shift-bad: the $$mode case failed without '$$expected'"; exit 1; }; \
	  grep -m3 -E '^SCAN (FAIL|MISMATCH)' $$folder/scan.log; \
	done; \
	echo "scan-shift-bad: every damaged copy fails, $$(( $$(date +%s) - start )) s"

# FOUR-STATE RESET
# Every register starts unknown, so a gated group whose enable is low in reset keeps its unknown
# state. Each seed moves the reset and os_clk phases.
RESET_DIR := $(CHECKS_DIR)/reset_x

# Runs the reset bench once for each seed: $(1) file list, $(2) extra options, $(3) run folder.
# The status is that of the worst seed.
define reset_runs
mkdir -p $(3); \
status=0; \
for seed in $(CHECKS_SEEDS); do \
  $(CHECKS_POPPY) -f $(1) --top kse_reset_x_tb $(2) --seed $$seed > $(3)/seed$$seed.log 2>&1 || status=1; \
  grep -q '^RESET X PASS' $(3)/seed$$seed.log || status=1; \
  echo "$$(basename $(3)) seed $$seed: $$(grep -m1 -E '^RESET X (PASS|FAIL)' $(3)/seed$$seed.log || echo 'no verdict')"; \
done; \
[ $$status -eq 0 ]
endef

reset-x: $(CHECKS_CELLS)/.done
	@test -f $(RESET_NETLIST) || { echo "reset-x: no netlist $(RESET_NETLIST)"; exit 1; }
	@mkdir -p $(RESET_DIR)
	@start=$$(date +%s); \
	printf '%s\n' $(CHECKS_RTL) $(CHECKS_MODELS) $(CHECKS_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(CURDIR)/tb/kse_reset_x_tb.sv > $(RESET_DIR)/rtl.f; \
	$(call gate_files,$(RESET_DIR)/netlist.f,$(RESET_NETLIST) $(CURDIR)/tb/kse_reset_x_tb.sv); \
	failed=0; \
	( $(call reset_runs,$(RESET_DIR)/rtl.f,,$(RESET_DIR)/rtl) ) || failed=1; \
	( $(call reset_runs,$(RESET_DIR)/netlist.f,-nospecify,$(RESET_DIR)/netlist) ) || failed=1; \
	grep -h -m3 '^RESET X:' $(RESET_DIR)/*/seed*.log; \
	echo "reset-x: RTL and $(RESET_NETLIST), $$(( $$(date +%s) - start )) s, logs in $(RESET_DIR)"; \
	exit $$failed

# Two bad copies of the RTL, made by sed. In the first the cancel credit counter has no reset,
# and the RTL run must fail. In the second the shadow's state enable register is low in reset, so
# the valid flops never see their reset. The RTL run cannot see that, because a clock gate with an
# unknown enable gives edges on which the flops take their reset, so the copy is synthesized and
# its netlist run must fail, since the cell models' flops go unknown on such edges.
RESET_BAD_DIR := $(CHECKS_DIR)/reset_x_bad

reset-x-bad: $(CHECKS_CELLS)/.done
	@rm -rf $(RESET_BAD_DIR)
	@mkdir -p $(RESET_BAD_DIR)/credit/rtl $(RESET_BAD_DIR)/enable/rtl
	@start=$$(date +%s); \
	cp $(CHECKS_RTL) $(RESET_BAD_DIR)/credit/rtl/; \
	sed -i "/^\s*credits <= '0;/d" $(RESET_BAD_DIR)/credit/rtl/kse_cancel_queue.sv; \
	cmp -s rtl/kse_cancel_queue.sv $(RESET_BAD_DIR)/credit/rtl/kse_cancel_queue.sv \
	  && { echo "reset-x-bad: the credit counter's reset was not found"; exit 1; }; \
	printf '%s\n' $(patsubst $(CURDIR)/rtl/%,$(RESET_BAD_DIR)/credit/rtl/%,$(CHECKS_RTL)) $(CHECKS_MODELS) \
	  $(CHECKS_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CURDIR)/tb/kse_reset_x_tb.sv > $(RESET_BAD_DIR)/credit/rtl.f; \
	if ( $(call reset_runs,$(RESET_BAD_DIR)/credit/rtl.f,,$(RESET_BAD_DIR)/credit) ); then \
	  echo "reset-x-bad: the RTL without the credit reset passed"; exit 1; fi; \
	cp $(CHECKS_RTL) $(RESET_BAD_DIR)/enable/rtl/; \
	sed -i 's/^\(\s*state_enable <= \)protocol_reset || \(.*\);/\1!protocol_reset \&\& (\2);/' \
	  $(RESET_BAD_DIR)/enable/rtl/kse_shadow.sv; \
	cmp -s rtl/kse_shadow.sv $(RESET_BAD_DIR)/enable/rtl/kse_shadow.sv \
	  && { echo "reset-x-bad: the state enable register was not found"; exit 1; }; \
	SYNTH_DIR=$(RESET_BAD_DIR)/enable/synth SYNTH_TOP=kse SYNTH_SDC=$(SYNTH_SDC) SYNTH_UNITS="$(SYNTH_UNITS)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	RTL_FILES="$(patsubst $(CURDIR)/rtl/%,$(RESET_BAD_DIR)/enable/rtl/%,$(CHECKS_RTL))" KIT_DIR=$(KIT_DIR) \
	KIT_LIBS_SS="$(KIT_LIBS_SS)" KIT_MACRO_LIBS="$(KIT_MACRO_LIBS)" KIT_TECH_LEF=$(KIT_TECH_LEF) \
	KIT_CELL_LEFS="$(KIT_CELL_LEFS)" KIT_MACRO_LEFS="$(KIT_MACRO_LEFS)" KIT_LAYER_RC=$(KIT_LAYER_RC) \
	gatesyn tools/synthesis.tcl > $(RESET_BAD_DIR)/enable/synthesis.log 2>&1 \
	  || { echo "reset-x-bad: synthesis of the enable case failed"; tail -5 $(RESET_BAD_DIR)/enable/synthesis.log; exit 1; }; \
	$(call gate_files,$(RESET_BAD_DIR)/enable/netlist.f,$(RESET_BAD_DIR)/enable/synth/kse.v $(CURDIR)/tb/kse_reset_x_tb.sv); \
	if ( $(call reset_runs,$(RESET_BAD_DIR)/enable/netlist.f,-nospecify,$(RESET_BAD_DIR)/enable/netlist) ); then \
	  echo "reset-x-bad: the netlist with the state enable low in reset passed"; exit 1; fi; \
	grep -h -m2 '^RESET X:' $(RESET_BAD_DIR)/credit/seed1.log $(RESET_BAD_DIR)/enable/netlist/seed1.log; \
	echo "reset-x-bad: both bad copies fail, $$(( $$(date +%s) - start )) s"
