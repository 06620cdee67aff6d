# LAYOUT CHECKS
# Each check-NAME target takes its design files in variables, prints FIGURE, INFO, PASS and FAIL
# lines, and fails on a miss or on an input that it cannot read. check-NAME-bad builds a bad input
# and passes only if the check fails on it.

LAYOUT_CHECKS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= $(abspath $(BUILD)/kse/kit)
-include $(KIT_DIR)/kit.mk

LAYOUT_CHECKS_DIR := $(abspath $(BUILD)/checks_layout)
LAYOUT_CHECKS_SCRIPTS := $(abspath signoff/checks)
LAYOUT_CHECKS_THREADS := 4
LAYOUT_CHECKS_OPENROAD ?= openroad

# DESIGN FILES
LAYOUT_RUN ?= $(abspath $(BUILD)/kse/layout/results/asap7/kse/base)
FINAL_DIR ?= $(abspath $(BUILD)/kse/final)
FINAL_DEF ?= $(FINAL_DIR)/kse.def
FINAL_SPEF ?= $(FINAL_DIR)/kse.spef
SPEF_SS ?= $(FINAL_SPEF)
SPEF_TT ?= $(FINAL_SPEF)
SPEF_FF ?= $(FINAL_SPEF)
FLOORPLAN_LAYOUT ?= $(LAYOUT_RUN)/2_floorplan.def
# The flow's post-route estimate is its final report on the run that is handed on (the ECO run).
FLOW_FINAL_VARIANT ?= eco
FLOW_ESTIMATE_REPORT ?= $(abspath $(BUILD)/kse/layout/reports/asap7/kse/$(FLOW_FINAL_VARIANT)/6_finish.rpt)
SIGNOFF_REPORT ?=
SDC_func ?= $(abspath constraints/kse_func.sdc)
SDC_shift ?= $(abspath constraints/kse_shift.sdc)
LAYER_RC ?= $(abspath flow/layer_rc.tcl)
RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# KIT
LIBS_SS = $(KIT_LIBS_SS) $(KIT_MACRO_LIBS)
LIBS_TT = $(KIT_LIBS_TT) $(KIT_MACRO_LIBS)
LIBS_FF = $(KIT_LIBS_FF) $(KIT_MACRO_LIBS)
LAYOUT_CHECKS_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)

# LIMITS
CLOCK_INSERTION_LIMIT_PS := 350
CLOCK_SKEW_LIMIT_PS := 80
CLOCK_SLEW_INFO_PS := 60
START_UTILIZATION_PCT := 52
START_UTILIZATION_TOLERANCE_PCT := 1
SLVT_LIMIT_PCT := 32
IDLE_POWER_LIMIT_PCT := 15
ACTIVITY_MIN_PCT := 95
RC_MIN_LENGTH_UM := 20
RC_TOLERANCE := 0.10
RC_MIN_SHARE_PCT := 90
SETUP_ESTIMATE_LIMIT_PS := 20

# The flow's own routing layers, so that the correlation routes as the flow does.
ROUTE_LAYER_SETTINGS = MIN_ROUTING_LAYER=$(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/config.mk) \
  MAX_ROUTING_LAYER=$(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/config.mk) \
  MIN_CLK_ROUTING_LAYER=$(shell sed -n 's/^export MIN_CLK_ROUTING_LAYER = //p' flow/config.mk) \
  GLOBAL_ROUTE_TCL=$(abspath flow/global_route.tcl)

# $(1) script, $(2) log, $(3) environment, $(4) the program, openroad where it is not given. The log
# keeps the tool's output and the result lines are shown. A run that stops without a verdict fails,
# and its log is renamed so that make runs it again.
define layout_check
	@mkdir -p $(dir $(2))
	@env LEFS="$(LAYOUT_CHECKS_LEFS)" $(3) $(or $(4),$(LAYOUT_CHECKS_OPENROAD)) -exit -no_init -threads $(LAYOUT_CHECKS_THREADS) \
	  $(LAYOUT_CHECKS_SCRIPTS)/$(1) > $(2) 2>&1; status=$$?; \
	  grep -E '^(FIGURE|INFO|PASS|FAIL)' $(2); \
	  if [ $$status -eq 0 ] && ! grep -q '^PASS' $(2); then status=1; fi; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(2); then echo "FAIL $(1) stopped, see $(2).failed"; fi; \
	  if [ $$status -ne 0 ]; then mv $(2) $(2).failed; fi; \
	  exit $$status
endef

# $(1) check target, $(2) log, $(3) line the failure must show
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(MAKE) --no-print-directory -f $(LAYOUT_CHECKS_MAKEFILE) $(1) > $(2) 2>&1; then \
	  echo "FAIL $(1) passed a bad input, see $(2)"; exit 1; fi
	@grep -q '$(3)' $(2) || { echo "FAIL $(1) failed without the expected line '$(3)', see $(2)"; exit 1; }
	@grep -E '^FAIL' $(2) | head -3
	@echo "PASS $(1) fails on the bad input"
endef

.PHONY: rc-tool own-checks check-clock-tree check-utilization check-utilization-floorplan check-utilization-final check-slvt check-idle-power check-rc-correlation \
  check-stage-guard rc-fit rc-split stage-correlation check-clock-tree-bad check-clock-tree-insertion-bad check-clock-tree-slew-bad check-utilization-bad check-slvt-bad \
  check-idle-power-bad check-rc-correlation-bad check-stage-guard-bad

# Every check runs, and the target fails at the end if any of them failed. The runs inside one
# check (corners and modes, the two activity runs) go three at a time, and all of them run even
# when one fails.
LAYOUT_CHECKS := check-clock-tree check-utilization check-slvt check-idle-power check-rc-correlation check-stage-guard
LAYOUT_CHECK_JOBS := 3
own-checks:
	@failed=""; \
	for check in $(LAYOUT_CHECKS) $(addsuffix -bad,$(LAYOUT_CHECKS)); do \
	  echo "== $$check"; \
	  $(MAKE) -k -j $(LAYOUT_CHECK_JOBS) --no-print-directory -f $(LAYOUT_CHECKS_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks"

# CLOCK TREE
CLOCK_CORNERS := SS TT FF
CLOCK_MODES := func shift
CLOCK_TREE_DEF ?= $(FINAL_DEF)
CLOCK_TREE_DIR ?= $(LAYOUT_CHECKS_DIR)/clock_tree
CLOCK_TREE_RUNS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),check-clock-tree-$(corner)-$(mode)))

check-clock-tree: $(CLOCK_TREE_RUNS)

layout_clock_corner = $(word 1,$(subst -, ,$*))
layout_clock_mode = $(word 2,$(subst -, ,$*))

$(CLOCK_TREE_RUNS): check-clock-tree-%:
	$(call layout_check,clock_tree.tcl,$(CLOCK_TREE_DIR)/$*.log,\
	  LIBS="$(LIBS_$(layout_clock_corner))" DEF=$(CLOCK_TREE_DEF) SDC=$(SDC_$(layout_clock_mode)) SPEF=$(SPEF_$(layout_clock_corner)) \
	  CORNER=$(layout_clock_corner) MODE=$(layout_clock_mode) CLOCK=core_clk INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) \
	  SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) CLOCK_SLEW_INFO_PS=$(CLOCK_SLEW_INFO_PS))

check-clock-tree-bad: check-clock-tree-insertion-bad check-clock-tree-slew-bad

# Every wire's resistance and capacitance grows eightfold, which the slow corner cannot absorb.
check-clock-tree-insertion-bad:
	@mkdir -p $(LAYOUT_CHECKS_DIR)/bad
	python3 tests/cases/spef_scaled.py $(SPEF_SS) $(LAYOUT_CHECKS_DIR)/bad/slow_wires.spef 8 8
	$(call expect_failure,check-clock-tree-SS-func SPEF_SS=$(LAYOUT_CHECKS_DIR)/bad/slow_wires.spef \
	  CLOCK_TREE_DIR=$(LAYOUT_CHECKS_DIR)/bad/clock_tree,$(LAYOUT_CHECKS_DIR)/bad/clock_tree.log,FAIL core_clk insertion)

# Every wire's resistance triples, which slows the edges on the long tree nets past the limit.
check-clock-tree-slew-bad:
	@mkdir -p $(LAYOUT_CHECKS_DIR)/bad
	python3 tests/cases/spef_scaled.py $(SPEF_SS) $(LAYOUT_CHECKS_DIR)/bad/resistive_wires.spef 3 1
	$(call expect_failure,check-clock-tree-SS-func SPEF_SS=$(LAYOUT_CHECKS_DIR)/bad/resistive_wires.spef \
	  CLOCK_TREE_DIR=$(LAYOUT_CHECKS_DIR)/bad/clock_slew,$(LAYOUT_CHECKS_DIR)/bad/clock_slew.log,FAIL clock slew)

# UTILIZATION
check-utilization: check-utilization-floorplan check-utilization-final

check-utilization-floorplan:
	$(call layout_check,utilization.tcl,$(LAYOUT_CHECKS_DIR)/utilization/floorplan.log,\
	  DEF=$(FLOORPLAN_LAYOUT) STAGE=floorplan TARGET_PCT=$(START_UTILIZATION_PCT) \
	  TOLERANCE_PCT=$(START_UTILIZATION_TOLERANCE_PCT))

check-utilization-final:
	$(call layout_check,utilization.tcl,$(LAYOUT_CHECKS_DIR)/utilization/final.log,DEF=$(FINAL_DEF) STAGE=final)

check-utilization-bad:
	@mkdir -p $(LAYOUT_CHECKS_DIR)/bad
	@env LEFS="$(LAYOUT_CHECKS_LEFS)" DEF=$(FLOORPLAN_LAYOUT) OUTPUT=$(LAYOUT_CHECKS_DIR)/bad/short_core.def \
	  $(LAYOUT_CHECKS_OPENROAD) -exit -no_init tests/cases/floorplan_short_core.tcl > $(LAYOUT_CHECKS_DIR)/bad/short_core.log 2>&1
	$(call expect_failure,check-utilization-floorplan FLOORPLAN_LAYOUT=$(LAYOUT_CHECKS_DIR)/bad/short_core.def,\
	  $(LAYOUT_CHECKS_DIR)/bad/utilization.log,FAIL starting utilization)

# SLVT SHARE
check-slvt:
	$(call layout_check,slvt_share.tcl,$(LAYOUT_CHECKS_DIR)/slvt/final.log,DEF=$(FINAL_DEF) LIMIT_PCT=$(SLVT_LIMIT_PCT))

check-slvt-bad:
	@mkdir -p $(LAYOUT_CHECKS_DIR)/bad
	sed -f tests/cases/slvt_everywhere.sed $(FINAL_DEF) > $(LAYOUT_CHECKS_DIR)/bad/slvt.def
	$(call expect_failure,check-slvt FINAL_DEF=$(LAYOUT_CHECKS_DIR)/bad/slvt.def,$(LAYOUT_CHECKS_DIR)/bad/slvt.log,FAIL SLVT share)

# IDLE POWER
# The final layout's netlist is simulated with the kit's cell models and our SRAM models. Nets named
# like an instance are renamed in the simulation copy, since Verilator refuses the clash. The bench's
# own files are left out of the activity, because tracing them stops Verilator.
# Every register and SRAM output gets 1 ps of clock-to-output in the run-time copies. Without it the
# zero-delay clock tree races its own data, and the netlist fails the workload run.
POWER_DIR ?= $(LAYOUT_CHECKS_DIR)/power
POWER_DEF ?= $(FINAL_DEF)
POWER_SCOPE := kse_tb/dut
POWER_PERIOD := +period_ns=0.969697
POWER_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
POWER_MODELS := $(patsubst models/%,$(POWER_DIR)/models/%,$(wildcard models/*.sv))
# The bench folder can be moved to a copy of the bench under the build folder; the tracing
# exclusions name the files by the same paths.
POWER_BENCH_DIR ?= tb
POWER_BENCH_FILES := rtl/kse_pkg.sv $(POWER_MODELS) $(POWER_BENCH_DIR)/kse_ref.sv $(POWER_BENCH_DIR)/kse_tb.sv

$(POWER_DIR)/kse_sim.v: $(POWER_DEF) $(LAYOUT_CHECKS_SCRIPTS)/sim_netlist.tcl
	$(call layout_check,sim_netlist.tcl,$(POWER_DIR)/sim_netlist.log,DEF=$(POWER_DEF) OUTPUT=$@)

$(POWER_DIR)/cells_R.v: $(POWER_CELL_MODELS)
	@mkdir -p $(POWER_DIR)
	cat $^ | sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.001) (\2, \3);/' > $@

# The kit ships RVT models only. The LVT and SLVT copies share the RVT file's primitives.
$(POWER_DIR)/cells_%.v: $(POWER_DIR)/cells_R.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' > $@

$(POWER_DIR)/models/%.sv: models/%.sv
	@mkdir -p $(POWER_DIR)/models
	sed -E 's/^(\s*)(rd_out|rdata_out) <= /\1\2 <= #0.001 /' $< > $@

$(POWER_DIR)/bench/bench: $(POWER_DIR)/kse_sim.v $(POWER_DIR)/cells_R.v $(POWER_DIR)/cells_L.v $(POWER_DIR)/cells_SL.v \
    $(POWER_BENCH_FILES)
	@mkdir -p $(POWER_DIR)/bench
	printf '%s\n' '`verilator_config' 'tracing_off -file "$(POWER_BENCH_DIR)/kse_ref.sv"' \
	  'tracing_off -file "$(POWER_BENCH_DIR)/kse_tb.sv" -lines 84-99999' \
	  > $(POWER_DIR)/tracing.vlt
	printf '%s\n' 'module power_dump;' '  string path = "activity.saif";' '  initial begin' \
	  '    void'"'"'($$value$$plusargs("activity=%s", path));' '    $$dumpfile(path);' '    $$dumpvars;' '  end' \
	  'endmodule' 'bind kse_tb power_dump dump ();' > $(POWER_DIR)/power_dump.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --trace-saif --trace-underscore --top-module kse_tb -j $(LAYOUT_CHECKS_THREADS) --Mdir $(POWER_DIR)/bench -o bench \
	  $(POWER_DIR)/tracing.vlt $(POWER_BENCH_FILES) $(POWER_DIR)/power_dump.sv $(POWER_DIR)/kse_sim.v \
	  $(POWER_DIR)/cells_R.v $(POWER_DIR)/cells_L.v $(POWER_DIR)/cells_SL.v > $(POWER_DIR)/bench.log 2>&1 \
	  || { grep -m5 '%Error' $(POWER_DIR)/bench.log; echo "FAIL the netlist bench does not build"; exit 1; }

# A run whose bench fails gives no valid activity. The timer reads one top instance, so the
# package's instance is cut from the file and the bench's stays.
$(POWER_DIR)/%.saif: $(POWER_DIR)/bench/bench
	$< +test=$* +seed=1 $(POWER_PERIOD) +verilator+rand+reset+2 +activity=$(POWER_DIR)/$*_all.saif \
	  > $(POWER_DIR)/$*.log 2>&1 || { tail -5 $(POWER_DIR)/$*.log; echo "FAIL the $* run stopped"; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_DIR)/$*.log || { echo "FAIL the $* run did not pass"; exit 1; }
	awk '/^ \(INSTANCE / { skip = ($$2 != "kse_tb") } !skip { print } skip && /^ \)$$/ { skip = 0 }' \
	  $(POWER_DIR)/$*_all.saif > $@
	rm $(POWER_DIR)/$*_all.saif

IDLE_SAIF ?= $(POWER_DIR)/idle.saif
WORKLOAD_SAIF ?= $(POWER_DIR)/workload.saif

IDLE_POWER_LOG ?= $(POWER_DIR)/idle_power.log

check-idle-power: $(IDLE_SAIF) $(WORKLOAD_SAIF)
	$(call layout_check,idle_power.tcl,$(IDLE_POWER_LOG),\
	  LIBS="$(LIBS_TT)" DEF=$(POWER_DEF) SDC=$(SDC_func) SPEF=$(SPEF_TT) SCOPE=$(POWER_SCOPE) \
	  IDLE_SAIF=$(IDLE_SAIF) WORKLOAD_SAIF=$(WORKLOAD_SAIF) LIMIT_PCT=$(IDLE_POWER_LIMIT_PCT) \
	  MIN_ANNOTATED_PCT=$(ACTIVITY_MIN_PCT))

# The two runs' activities change places, so the idle figure is the workload's. The bad run
# keeps its own log, so the good run's log stays in place.
check-idle-power-bad: $(POWER_DIR)/idle.saif $(POWER_DIR)/workload.saif
	$(call expect_failure,check-idle-power IDLE_SAIF=$(POWER_DIR)/workload.saif WORKLOAD_SAIF=$(POWER_DIR)/idle.saif \
	  POWER_DIR=$(POWER_DIR) IDLE_POWER_LOG=$(LAYOUT_CHECKS_DIR)/bad/idle_power_check.log,\
	  $(LAYOUT_CHECKS_DIR)/bad/idle_power.log,FAIL idle standard-cell power)

# RC CORRELATION
# rc-fit writes flow/layer_rc.tcl from the kit's set. check-rc-correlation judges the committed set.
# The routed layout is extracted as sign-off extracts it, in openroad. The estimate is the flow's
# own: its router, RC_ESTIMATE_TOOL, reads the database that the flow wrote after global route and
# its repairs, and estimates those routes. A run without that program fails.
RC_DEF ?= $(FINAL_DEF)
RC_GLOBAL_ROUTE ?= $(LAYOUT_RUN)/5_1_grt.odb
RC_GLOBAL_ROUTE_SDC ?= $(LAYOUT_RUN)/5_1_grt.sdc
RC_DIR ?= $(LAYOUT_CHECKS_DIR)/rc
RC_FIT_LAYERS := M2 M3 M4 M5 M6 M7
RC_RUN ?= $(notdir $(RC_DEF))
RC_ESTIMATE_TOOL ?=
RC_ESTIMATE_SETTINGS = LIBS="$(LIBS_SS)" ODB=$(RC_GLOBAL_ROUTE) SDC=$(RC_GLOBAL_ROUTE_SDC)

rc-tool:
	@if [ -z "$(RC_ESTIMATE_TOOL)" ] || ! command -v $(RC_ESTIMATE_TOOL) > /dev/null; then \
	  echo "FAIL no router for the estimate: RC_ESTIMATE_TOOL is '$(RC_ESTIMATE_TOOL)'"; exit 1; fi

$(RC_DIR)/%/extracted.spef: $(RC_DEF)
	$(call layout_check,rc_extract.tcl,$(RC_DIR)/$*/rc_extract.log,\
	  DEF=$(RC_DEF) RCX_RULES=$(RCX_RULES) OUT_DIR=$(RC_DIR)/$*)

rc-fit: rc-tool $(RC_DIR)/fit/extracted.spef
	$(call layout_check,rc_flow_estimate.tcl,$(RC_DIR)/fit/rc_estimate.log,\
	  $(RC_ESTIMATE_SETTINGS) LAYER_RC=$(KIT_LAYER_RC) OUT_DIR=$(RC_DIR)/fit BASIS_LAYERS="$(RC_FIT_LAYERS)",\
	  $(RC_ESTIMATE_TOOL))
	cd $(LAYOUT_CHECKS_SCRIPTS) && python3 rc_fit.py --data $(RC_DIR)/fit --layers $(RC_FIT_LAYERS) \
	  --base $(KIT_LAYER_RC) --run "$(RC_RUN)" --min-length $(RC_MIN_LENGTH_UM) --tolerance $(RC_TOLERANCE) \
	  --clock-layer $(shell sed -n 's/^export MIN_CLK_ROUTING_LAYER = //p' flow/config.mk) --output $(LAYER_RC)

# rc-split lays each miss of the committed set to the estimated lengths or to the capacitance per
# micron, on the data of rc-fit.
rc-split: rc-tool $(RC_DIR)/fit/extracted.spef
	$(call layout_check,rc_flow_estimate.tcl,$(RC_DIR)/fit/rc_estimate.log,\
	  $(RC_ESTIMATE_SETTINGS) LAYER_RC=$(LAYER_RC) OUT_DIR=$(RC_DIR)/fit BASIS_LAYERS="$(RC_FIT_LAYERS)",\
	  $(RC_ESTIMATE_TOOL))
	cd $(LAYOUT_CHECKS_SCRIPTS) && python3 rc_split.py --data $(RC_DIR)/fit --layers $(RC_FIT_LAYERS) \
	  --layer-rc $(LAYER_RC) --min-length $(RC_MIN_LENGTH_UM) --tolerance $(RC_TOLERANCE)

$(RC_DIR)/check/estimated.spef: $(RC_DIR)/check/extracted.spef $(LAYER_RC) $(RC_GLOBAL_ROUTE) | rc-tool
	$(call layout_check,rc_flow_estimate.tcl,$(RC_DIR)/check/rc_estimate.log,\
	  $(RC_ESTIMATE_SETTINGS) LAYER_RC=$(LAYER_RC) OUT_DIR=$(RC_DIR)/check,$(RC_ESTIMATE_TOOL))

RC_DATA ?= $(RC_DIR)/check

check-rc-correlation: $(RC_DATA)/estimated.spef
	cd $(LAYOUT_CHECKS_SCRIPTS) && python3 rc_correlation.py --data $(RC_DATA) --min-length $(RC_MIN_LENGTH_UM) \
	  --tolerance $(RC_TOLERANCE) --min-share $(RC_MIN_SHARE_PCT)

# The estimate is linear in the layer capacitances, so halving every estimated capacitance is the
# estimate that an RC set at half the fitted capacitance gives.
check-rc-correlation-bad: $(RC_DIR)/check/estimated.spef
	@mkdir -p $(LAYOUT_CHECKS_DIR)/bad/rc
	ln -sf $(addprefix $(RC_DIR)/check/,extracted.spef routed_lengths.txt routed_pins.txt global_pins.txt) \
	  $(LAYOUT_CHECKS_DIR)/bad/rc/
	python3 tests/cases/spef_scaled.py $(RC_DIR)/check/estimated.spef $(LAYOUT_CHECKS_DIR)/bad/rc/estimated.spef 1 0.5
	$(call expect_failure,check-rc-correlation RC_DATA=$(LAYOUT_CHECKS_DIR)/bad/rc,\
	  $(LAYOUT_CHECKS_DIR)/bad/rc_correlation.log,FAIL .* of nets within)

# STAGE GUARD BANDS
# The flow's post-route estimate is held to the extracted slack: sign-off's, once SIGNOFF_REPORT names
# its report.json, else our own extraction at the slow corner. stage-correlation gives the data for
# the stage margins: each stage's estimate of the final layout, made by the flow's router as the
# RC correlation's is, against the extraction timed in openroad.
SETUP_DIR ?= $(LAYOUT_CHECKS_DIR)/setup
STAGE_STAGES := place cts global_route extracted
stage_tool = $(if $(filter extracted,$(1)),,$(RC_ESTIMATE_TOOL))

$(SETUP_DIR)/%.log: $(FINAL_DEF) | rc-tool
	$(call layout_check,setup_correlation.tcl,$@,\
	  LIBS="$(LIBS_SS)" DEF=$(FINAL_DEF) SDC=$(SDC_func) SPEF=$(SPEF_SS) LAYER_RC=$(LAYER_RC) STAGE=$* \
	  $(ROUTE_LAYER_SETTINGS),$(call stage_tool,$*))

stage-correlation: $(foreach stage,$(STAGE_STAGES),$(SETUP_DIR)/$(stage).log)
	@grep -h '^FIGURE' $^

check-stage-guard: $(if $(SIGNOFF_REPORT),,$(SETUP_DIR)/extracted.log)
	cd $(LAYOUT_CHECKS_SCRIPTS) && python3 stage_guard.py --estimate-report $(FLOW_ESTIMATE_REPORT) \
	  --extracted $(or $(SIGNOFF_REPORT),$(SETUP_DIR)/extracted.log) --limit $(SETUP_ESTIMATE_LIMIT_PS)

# The flow's estimate is moved 50 ps above its own figure.
check-stage-guard-bad:
	@mkdir -p $(LAYOUT_CHECKS_DIR)/bad
	awk '/^worst slack max/ { $$4 = $$4 + 50 } /^FIGURE setup_wns_ps_global_route/ { $$3 = $$3 + 50 } { print }' \
	  $(FLOW_ESTIMATE_REPORT) > $(LAYOUT_CHECKS_DIR)/bad/estimate.rpt
	$(call expect_failure,check-stage-guard FLOW_ESTIMATE_REPORT=$(LAYOUT_CHECKS_DIR)/bad/estimate.rpt,\
	  $(LAYOUT_CHECKS_DIR)/bad/stage_guard.log,FAIL extracted worst setup slack)

# GATE ENABLES
# A report for the run records, not a sign-off item: the sign-off's timing judges these paths.
# Each gate's enable slack, setup at SS and hold at FF, on the final layout.
GATE_ENABLE_RUNS := report-gate-enables-SS report-gate-enables-FF

report-gate-enables: $(GATE_ENABLE_RUNS)

$(GATE_ENABLE_RUNS): report-gate-enables-%:
	$(call layout_check,gate_enables.tcl,$(LAYOUT_CHECKS_DIR)/gate_enables/$*.log,\
	  LIBS="$(LIBS_$*)" DEF=$(FINAL_DEF) SDC=$(SDC_func) SPEF=$(SPEF_$*) CORNER=$*)

.PHONY: report-gate-enables $(GATE_ENABLE_RUNS)
