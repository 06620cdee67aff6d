BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
LAYOUT_THREADS := 4

LAYOUT_DIR := $(abspath $(BUILD)/kse/layout)
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/asap7/kse/base
SYNTH_NETLIST ?= $(abspath $(BUILD)/kse/synth/kse.v)
FUNC_SDC ?= $(abspath constraints/kse_func.sdc)
KIT_DIR ?= $(abspath $(BUILD)/kse/kit)
ifndef KIT_DONT_USE
-include $(KIT_DIR)/kit.mk
endif

FLOORPLAN_DEF := $(LAYOUT_RESULTS)/2_floorplan.def
PLACED_DEF := $(LAYOUT_RESULTS)/3_place.def
PLACED_IMAGE := $(LAYOUT_DIR)/kse_place.png

FLOOR_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/scan_replace.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl flow/place_repair.tcl
CTS_SCRIPTS := flow/cts_prepare.tcl flow/cts_finish.tcl
ROUTE_SCRIPTS := flow/global_route.tcl
CTS_DEF := $(LAYOUT_RESULTS)/4_cts.def
GLOBAL_ROUTE_DEF := $(LAYOUT_RESULTS)/5_1_grt.def

# The netlist is copied in as the flow's own synthesis result, and -o keeps make from running synthesis again.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(LAYOUT_DIR) \
	FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	SDC_FILE=$(FUNC_SDC) \
	DONT_USE_CELLS="$(KIT_DONT_USE)" \
	LAYER_PARASITICS_FILE=$(KIT_LAYER_RC) \
	-o $(LAYOUT_RESULTS)/1_2_yosys.v \
	-o $(LAYOUT_RESULTS)/1_2_yosys.sdc

WRITE_DEF = $(LAYOUT_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl ODB_FILE=$(1) DEF_FILE=$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))_def

.PHONY: floorplan place cts global-route check-floorplan layout-image

$(FLOORPLAN_DEF): $(SYNTH_NETLIST) $(FUNC_SDC) $(KIT_DIR)/kit.mk $(FLOOR_SCRIPTS)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	@echo "layout: floorplan, logs in $(LAYOUT_DIR)/logs"
	@$(LAYOUT_FLOW) do-1_synth do-floorplan
	@$(call WRITE_DEF,$(LAYOUT_RESULTS)/2_floorplan.odb,$@)

$(PLACED_DEF): $(FLOORPLAN_DEF) $(PLACE_SCRIPTS)
	@echo "layout: placement"
	@$(LAYOUT_FLOW) do-place
	@$(call WRITE_DEF,$(LAYOUT_RESULTS)/3_place.odb,$@)

# The picture is drawn by openroad, which reads the placed DEF but not the database.
$(PLACED_IMAGE): $(PLACED_DEF) flow/layout_image.tcl
	@QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) OPENROAD_EXE=$(OPENROAD) run \
		RUN_SCRIPT=$(abspath flow/layout_image.tcl) RUN_LOG_NAME_STEM=3_image
	cp $(LAYOUT_DIR)/reports/asap7/kse/base/3_place.png $@

$(CTS_DEF): $(PLACED_DEF) $(CTS_SCRIPTS)
	@echo "layout: clock tree"
	@$(LAYOUT_FLOW) do-cts
	@$(call WRITE_DEF,$(LAYOUT_RESULTS)/4_cts.odb,$@)

# Global routing only: detailed routing is not part of this flow yet.
$(GLOBAL_ROUTE_DEF): $(CTS_DEF) $(ROUTE_SCRIPTS)
	@echo "layout: global route"
	@$(LAYOUT_FLOW) do-5_1_grt
	@$(call WRITE_DEF,$(LAYOUT_RESULTS)/5_1_grt.odb,$@)

floorplan: $(FLOORPLAN_DEF)

place: $(PLACED_DEF) $(PLACED_IMAGE)

layout-image: $(PLACED_IMAGE)

cts: $(CTS_DEF)

global-route: $(GLOBAL_ROUTE_DEF)

# FLOORPLAN AND SCAN CHECK
# The check must pass on the placed design and fail on a copy with one mask table flipped and one
# egress pin moved to the west edge.
BAD_CASE_DIR := $(LAYOUT_DIR)/bad_case
BAD_CASE_RESULTS := $(BAD_CASE_DIR)/results/asap7/kse/base
CHECK_RUN = $(LAYOUT_FLOW) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(abspath flow/check_floorplan.tcl)

check-floorplan: $(PLACED_DEF)
	@$(CHECK_RUN) RUN_LOG_NAME_STEM=check_floorplan > $(LAYOUT_DIR)/check_floorplan.log 2>&1; \
		status=$$?; grep -E "^(ok|info|MISS|FLOORPLAN)" $(LAYOUT_DIR)/check_floorplan.log; exit $$status
	@rm -rf $(BAD_CASE_DIR)
	@mkdir -p $(BAD_CASE_RESULTS)
	@cp $(PLACED_DEF) $(LAYOUT_RESULTS)/1_2_yosys.v $(BAD_CASE_RESULTS)/
	@$(LAYOUT_FLOW) OPENROAD_EXE=$(OPENROAD) WORK_HOME=$(BAD_CASE_DIR) run \
		RUN_SCRIPT=$(abspath tests/cases/floorplan_flipped_table.tcl) RUN_LOG_NAME_STEM=bad_case > /dev/null
	@if $(CHECK_RUN) WORK_HOME=$(BAD_CASE_DIR) RUN_LOG_NAME_STEM=check_floorplan > $(BAD_CASE_DIR)/check.log 2>&1; then \
		echo "check-floorplan: the check passed a flipped mask table"; exit 1; fi
	@grep -q "^MISS macro u_firm_table orientation R0" $(BAD_CASE_DIR)/check.log
	@grep -q "^MISS .*egress_valid (west, wanted east)" $(BAD_CASE_DIR)/check.log
	@echo "check-floorplan: placed design passes, bad case fails as it must"
