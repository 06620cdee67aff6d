BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
LAYOUT_THREADS := 4

# The RC correlation and fit estimate with the flow's own router, laypnr. Exported, since the layout
# checks run in make sessions of their own.
export RC_ESTIMATE_TOOL := $(LAYPNR)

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

FLOOR_SCRIPTS := flow/config.mk flow/stage_setup.tcl flow/layer_rc.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl \
	flow/pdn_check.tcl
PLACE_SCRIPTS := flow/global_place_finish.tcl flow/scan_stitch.tcl flow/spares.tcl flow/place_repair.tcl
CTS_SCRIPTS := flow/cts_prepare.tcl flow/cts_finish.tcl
ROUTE_SCRIPTS := flow/global_route.tcl
CTS_DEF := $(LAYOUT_RESULTS)/4_cts.def
GLOBAL_ROUTE_DEF := $(LAYOUT_RESULTS)/5_1_grt.def

# The netlist is copied in as the flow's own synthesis result, and -o keeps make from running synthesis again.
# The tree builder takes the skew limit, slew aim and reach of its own rule from flow/config.mk as
# options of its own, so CTS_ARGS is made here from those settings.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(LAYOUT_DIR) \
	FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	SDC_FILE=$(FUNC_SDC) \
	CTS_ARGS='-buf_list $$(CTS_BUF_LIST) -max_skew $$(CTS_SKEW_LIMIT_PS) -max_slew $$(CTS_SLEW_AIM_PS) -apply_ndr $$(CTS_BUILDER_RULE)' \
	DONT_USE_CELLS="$(KIT_DONT_USE)" \
	LAYER_PARASITICS_FILE=$(abspath flow/stage_setup.tcl) \
	PRE_FINAL_REPORT_TCL=$(abspath tools/final_report.tcl) \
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

# DETAILED ROUTE, FILL AND FINAL REPORT
ROUTED_ODB := $(LAYOUT_RESULTS)/5_route.odb
BASE_FINAL_DEF := $(LAYOUT_RESULTS)/6_final.def

$(ROUTED_ODB): $(GLOBAL_ROUTE_DEF) flow/route.tcl
	@echo "layout: detailed route and fill"
	@$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(BASE_FINAL_DEF): $(ROUTED_ODB) flow/finish.tcl
	@echo "layout: final report on extracted parasitics"
	@$(LAYOUT_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

route: $(ROUTED_ODB)

final: $(BASE_FINAL_DEF)

# ECO
# The ECO runs as a flow variant of its own on the base run's final database and parasitics, and
# the stock final report then extracts and times its result.
ECO_RESULTS := $(LAYOUT_DIR)/results/asap7/kse/eco
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def

$(ECO_FINAL_DEF): $(BASE_FINAL_DEF) flow/eco.tcl flow/finish.tcl
	@echo "layout: ECO on the routed design"
	@mkdir -p $(ECO_RESULTS)
	@$(LAYOUT_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	@$(LAYOUT_FLOW) FLOW_VARIANT=eco do-6_report

eco: $(ECO_FINAL_DEF)

# GDS AND FINAL FILES
# FINAL_VARIANT names the run that is handed on: eco, or base where no ECO is wanted.
FINAL_VARIANT ?= eco
FINAL_RESULTS := $(LAYOUT_DIR)/results/asap7/kse/$(FINAL_VARIANT)
FINAL_DIR := $(abspath $(BUILD)/kse/final)
FINAL_GDS := $(FINAL_DIR)/kse.gds

$(FINAL_GDS): $(FINAL_RESULTS)/6_final.def flow/final_image.tcl
	@echo "layout: GDS merge of the $(FINAL_VARIANT) run"
	@$(LAYOUT_FLOW) FLOW_VARIANT=$(FINAL_VARIANT) do-gds
	mkdir -p $(FINAL_DIR)
	cp $(FINAL_RESULTS)/6_final.def $(FINAL_DIR)/kse.def
	cp $(FINAL_RESULTS)/6_final.v $(FINAL_DIR)/kse.v
	cp $(FINAL_RESULTS)/6_final.odb $(FINAL_DIR)/kse.odb
	@QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) FLOW_VARIANT=$(FINAL_VARIANT) OPENROAD_EXE=$(OPENROAD) run \
		RUN_SCRIPT=$(abspath flow/final_image.tcl) RUN_LOG_NAME_STEM=6_image DEF_FILE=$(FINAL_DIR)/kse.def
	cp $(FINAL_RESULTS)/6_final.gds $@

gds: $(FINAL_GDS)

# HAND-OFF VIEWS
# Each corner's Liberty and SPEF come from sessions that load that corner alone, and the Liberty
# from constraints without the driving cell, which the timing model would count into every arc.
# The typical corner takes the kit's TT cells and the SRAMs' only (typical) views.
# The SPEF is extracted by openroad, as sign-off extracts, because laypnr's extraction read 9.5%
# more wire capacitance than sign-off's on release-6. openroad reads the final DEF, since it can't
# read laypnr's database, and laypnr then writes the timing model from that SPEF.
HANDOFF_DIR := $(abspath $(BUILD)/kse/handoff)
HANDOFF_RESULTS := $(LAYOUT_DIR)/results/asap7/kse/handoff
HANDOFF_CORNERS := slow fast typical
SHIFT_SDC ?= $(abspath constraints/kse_shift.sdc)

# $(1) final folder, $(2) hand-off folder, $(3) flow variant of the hand-off runs
define handoff_views
	mkdir -p $(LAYOUT_DIR)/results/asap7/kse/$(3) $(2)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(LAYOUT_DIR)/results/asap7/kse/$(3)/kse_views.sdc
	grep -v '^set_driving_cell' $(SHIFT_SDC) > $(LAYOUT_DIR)/results/asap7/kse/$(3)/kse_shift_views.sdc
	@for corner in $(HANDOFF_CORNERS); do \
		$(LAYOUT_FLOW) FLOW_VARIANT=$(3) CORNERS=$$corner OPENROAD_EXE=$(OPENROAD) run \
			RUN_SCRIPT=$(abspath flow/handoff_extract.tcl) \
			TYPICAL_LIB_FILES="$(KIT_LIBS_TT) $(KIT_MACRO_LIBS)" \
			RUN_LOG_NAME_STEM=handoff_extract_$$corner DEF_FILE=$(1)/kse.def \
			|| exit 1; \
		$(LAYOUT_FLOW) FLOW_VARIANT=$(3) CORNERS=$$corner run RUN_SCRIPT=$(abspath flow/handoff.tcl) \
			TYPICAL_LIB_FILES="$(KIT_LIBS_TT) $(KIT_MACRO_LIBS)" \
			RUN_LOG_NAME_STEM=handoff_$$corner ODB_FILE=$(1)/kse.odb \
			SDC_FILE=$(LAYOUT_DIR)/results/asap7/kse/$(3)/kse_views.sdc \
			|| exit 1; \
	done
	$(LAYOUT_FLOW) FLOW_VARIANT=$(3) CORNERS=slow run RUN_SCRIPT=$(abspath flow/handoff.tcl) MODE=shift \
		RUN_LOG_NAME_STEM=handoff_shift ODB_FILE=$(1)/kse.odb \
		SDC_FILE=$(LAYOUT_DIR)/results/asap7/kse/$(3)/kse_shift_views.sdc
	cp $(addprefix $(LAYOUT_DIR)/results/asap7/kse/$(3)/,kse.lef kse_func.sdc kse_shift.sdc) $(2)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(LAYOUT_DIR)/results/asap7/kse/$(3)/kse_$(corner).lib \
		$(LAYOUT_DIR)/results/asap7/kse/$(3)/kse_$(corner).spef) $(2)/
	cp $(1)/kse.gds $(1)/kse.v $(2)/
	@ls -l $(2)
endef

handoff: $(FINAL_GDS) flow/handoff.tcl flow/handoff_extract.tcl
	$(call handoff_views,$(FINAL_DIR),$(HANDOFF_DIR),handoff)

.PHONY: route final eco gds handoff

# PICTURES FOR THE DOCUMENTS
# The routed layout and the spare cells over the placement, drawn by openroad from the final DEF,
# then scaled to 600 pixels by ImageMagick: doc/kse_route.png and runs/spares.png are copies.
SPARE_IMAGE := $(FINAL_DIR)/kse_spares.png

$(SPARE_IMAGE): $(FINAL_GDS) flow/spare_image.tcl
	@QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) FLOW_VARIANT=$(FINAL_VARIANT) OPENROAD_EXE=$(OPENROAD) run \
		RUN_SCRIPT=$(abspath flow/spare_image.tcl) RUN_LOG_NAME_STEM=6_spare_image DEF_FILE=$(FINAL_DIR)/kse.def \
		IMAGE_FILE=$@

.PHONY: doc-images
doc-images: $(SPARE_IMAGE)
	convert $(FINAL_DIR)/kse_route.png -resize 600x -colors 128 $(FINAL_DIR)/kse_route_doc.png
	convert $(SPARE_IMAGE) -resize 600x -colors 128 $(FINAL_DIR)/kse_spares_doc.png
