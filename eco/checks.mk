# ECO INPUTS
ECO_FINAL_DIR ?= $(ECO_BUILD)/final
ECO_HANDOFF_VIEWS ?= $(ECO_BUILD)/handoff
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/kse_eco
ECO_FLOW_VARIANT ?= verdict
ECO_FLOW_REPORT ?= $(BUILD)/kse/layout/reports/asap7/kse/$(ECO_FLOW_VARIANT)/6_finish.rpt
ECO_RESET_NETLIST ?= $(ECO_FINAL_DIR)/kse.v
ECO_CHECKS_OUT ?= $(BUILD)/checks_eco

ECO_SIM_DIR = $(abspath $(ECO_CHECKS_OUT))/sim
ECO_LAYOUT_DIR = $(abspath $(ECO_CHECKS_OUT))/layout
ECO_PARASITICS = $(abspath $(ECO_SIGNOFF_OUT))/parasitics
ECO_CHECKS_RTL = $$(python3 -c 'import json, os, sys; \
  print(" ".join(os.path.abspath(f) for f in json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON))

# The starting utilization and the RC correlation still read the base run's floorplan and global
# route, because the ECO changes only the routed database.
ECO_LAYOUT_INPUTS = FINAL_DEF=$(abspath $(ECO_FINAL_DIR))/kse.def \
  SPEF_SS=$(ECO_PARASITICS)/SS.spef SPEF_TT=$(ECO_PARASITICS)/TT.spef SPEF_FF=$(ECO_PARASITICS)/FF.spef \
  SIGNOFF_REPORT=$(abspath $(ECO_SIGNOFF_OUT))/report.json FLOW_ESTIMATE_REPORT=$(abspath $(ECO_FLOW_REPORT)) \
  LAYOUT_CHECKS_DIR=$(ECO_LAYOUT_DIR)

# BENCH FILES AT FROZEN PATHS
# The scan and reset checks read their benches from tb/ by fixed paths, and the idle power check
# names its bench files there when it keeps them out of the activity. A check whose bench the
# patch changes therefore fails, because it would judge the ECO with the frozen bench.
define eco_frozen_bench
( status=0; \
for file in $(1); do \
  cmp -s $$file $(ECO_SRC)/$$file \
    || { echo "FAIL the patched copy changes $$file, which $(2) reads at its frozen path"; status=1; }; \
done; \
exit $$status )
endef

.PHONY: eco-checks eco-scan-shift eco-reset-x eco-own-checks eco-handoff-views eco-handoff-views-bad eco-gate-enables

# ALL CHECKS
# Every step runs, and the target fails at the end if any of them failed.
ECO_SIGNOFF_STEPS := eco-scan-shift eco-reset-x eco-own-checks eco-handoff-views eco-handoff-views-bad

eco-checks:
	@failed=""; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  echo "$$step: $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL ECO checks:$$failed"; exit 1; fi; \
	echo "PASS ECO checks"

# SCAN SHIFT AND FOUR-STATE RESET
eco-scan-shift: $(ECO_DESIGN_JSON)
	@$(call eco_frozen_bench,tb/kse_scan_tb.sv,the scan shift)
	@$(MAKE) --no-print-directory scan-shift NETLIST=$(abspath $(ECO_FINAL_DIR))/kse.v CHECKS_DIR=$(ECO_SIM_DIR)

# The RTL run takes the patched copy. The netlist run takes the final netlist rather than a
# synthesized one, because the ECO's cells exist only in the routed database.
eco-reset-x: $(ECO_DESIGN_JSON)
	@$(call eco_frozen_bench,tb/kse_reset_x_tb.sv,the four-state reset run)
	@$(MAKE) --no-print-directory reset-x NETLIST=$(abspath $(ECO_RESET_NETLIST)) CHECKS_DIR=$(ECO_SIM_DIR) \
	  CHECKS_RTL="$(ECO_CHECKS_RTL)"

# LAYOUT CHECKS
# The idle power check runs the patched bench (POWER_BENCH_DIR), whose first 83 lines of
# kse_tb.sv, the part that the activity dump keeps, the patch leaves as they are.
eco-own-checks: $(ECO_DESIGN_JSON)
	@failed=0; \
	$(call eco_frozen_bench,rtl/kse_pkg.sv,the idle power check) || failed=1; \
	$(MAKE) --no-print-directory own-checks $(ECO_LAYOUT_INPUTS) POWER_BENCH_DIR=$(abspath $(ECO_SRC))/tb || failed=1; \
	exit $$failed

# HAND-OFF VIEWS
eco-handoff-views:
	@$(MAKE) --no-print-directory check-handoff-views HANDOFF_VIEWS=$(abspath $(ECO_HANDOFF_VIEWS)) \
	  LAYOUT_CHECKS_DIR=$(ECO_LAYOUT_DIR)

eco-handoff-views-bad:
	@$(MAKE) --no-print-directory check-handoff-views-bad HANDOFF_VIEWS=$(abspath $(ECO_HANDOFF_VIEWS)) \
	  LAYOUT_CHECKS_DIR=$(ECO_LAYOUT_DIR)

# GATE ENABLES
eco-gate-enables:
	@$(MAKE) --no-print-directory report-gate-enables $(ECO_LAYOUT_INPUTS)
