export DESIGN_NAME = kse
export DESIGN_NICKNAME = kse
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# LIBRARIES
export CORNER = WC
export CORNERS = slow fast
export ASAP7_USE_VT ?= LVT RVT SLVT

MACRO_VIEWS = fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_VIEWS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_VIEWS),$(LIB_DIR)/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.4
export CORE_MARGIN = 2.16
# The outline is locked with the specification's limits, and the floorplan keeps within it.
export DIE_AREA_LIMIT_UM2 = $(shell awk '/figure = "die_area_um2"/ { goal = 1 } goal && $$1 == "max" { print $$3; exit }' \
  $(FLOW_DIR)/../signoff/kse.limits.toml)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_finish.tcl
# Spare groups on a 26 um grid leave every core point within 18.4 um of one, and within 20 um
# where a group has moved off a macro (doc/plan.rst, section Spare cells).
export SPARE_PITCH_UM = 26
export SPARE_REACH_UM = 20
export SPARE_GROUPS = 54
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The skew limit and the slew aim at the register clock pins, both at the slow corner. With the
# aim taken from the constraints' clock-path limit (53.9 ps at the leaves) the trunk read
# 74.0 ps on release-7. With an aim of 60 ps the worst tree pin read 60.5 ps (slew-4) and 60.1 ps
# with the wide rule of cts_finish.tcl (slew-2), both at a register clock pin
# (runs/clock_slew.rst). tools/layout.mk hands both to the tree builder.
export CTS_SKEW_LIMIT_PS = 60
export CTS_SLEW_AIM_PS = 60
# Tree nets over 50 um: spacing (double spacing on M4 to M7, beside the tree builder's own rule on
# its upper levels) or none, for the builder too (runs/clock_slew.rst).
export CLOCK_WIRE_RULE ?= spacing
export CTS_BUILDER_RULE = $(if $(filter none,$(CLOCK_WIRE_RULE)),none,half)
# Hold at the data inputs is repaired as if they arrived this much early, which covers the
# hand-off views' ideal input edge (doc/plan.rst, section Port budgets).
export INPUT_HOLD_ALLOWANCE_PS = 20
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# GLOBAL ROUTE
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# DETAILED ROUTE
# Global routing stops on overflow by itself. The hook before detailed routing judges the timing and
# clears the pin access at the macros.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export DETAILED_ROUTE_ARGS = -bottom_routing_layer $(MIN_ROUTING_LAYER) -top_routing_layer $(MAX_ROUTING_LAYER) -verbose 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FILL
# Plain fillers of every flavour, since each gap takes the implant of its neighbours. Decap cells
# carry M1 shapes that could land on wires already routed, and the platform appends them to any
# plain setting, hence the override.
override export FILL_CELLS = $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/finish.tcl

# STAGE MARGINS
include $(FLOW_DIR)/stage_margins.mk
