# APPROVED CELLS
# Every instance of a layout database must be an approved cell of the kit (taps, fill, decaps and
# ties among them) or one of its SRAM macros. From 3_3_place_gp on, the spare groups must also be
# there as the placement hook put them in: the check reads the kinds of a group from that hook and
# the number of groups from SPARE_GROUPS in flow/config.mk. The databases are read by the flow's
# router, one session for each. This file uses the variables of tools/layout.mk and flow/kit/kit.mk.

CELLS_SCRIPT := $(abspath signoff/checks/approved_cells.tcl)
CELLS_DIR ?= $(LAYOUT_DIR)/approved_cells
CELLS_MACROS := $(basename $(notdir $(KIT_MACRO_LEFS)))
CELLS_PLACED ?= $(LAYOUT_RESULTS)/3_place.odb
CELLS_SPARES := $(abspath flow/spares.tcl)

# Every database that the stock flow saves must be there, and any other that a stage saves is
# checked too. The final run's databases follow where it is not the base run.
CELLS_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place 4_1_cts 4_cts \
  5_1_grt 5_2_route 5_3_fillcell 5_route 6_1_fill 6_final
CELLS_STAGE_DATABASES ?= $(sort $(CELLS_STAGES:%=$(LAYOUT_RESULTS)/%.odb) $(wildcard $(LAYOUT_RESULTS)/*.odb)) \
  $(if $(filter $(LAYOUT_RESULTS),$(FINAL_RESULTS)),,$(sort $(FINAL_RESULTS)/6_final.odb $(wildcard $(FINAL_RESULTS)/*.odb)))

# The spare reach walks the whole core on a 1 um grid, so it is measured on the final database only.
CELLS_REACH_DATABASE ?= $(FINAL_RESULTS)/6_final.odb

# $(1) databases, $(2) log, $(3) the database to measure the spare reach on, if any. The router's
# output stays in the log, and a run that stops without a verdict fails.
define cells_check
mkdir -p $(dir $(2)); \
$(LAYOUT_FLOW) run RUN_SCRIPT=$(CELLS_SCRIPT) RUN_LOG_NAME_STEM=$(basename $(notdir $(2))) \
  APPROVED_CELLS=$(KIT_DIR)/cells.txt BARRED_CELLS=$(KIT_DIR)/dont_use.tsv MACRO_CELLS="$(CELLS_MACROS)" \
  SPARE_SCRIPT=$(CELLS_SPARES) $(if $(3),SPARE_REACH_DATABASE=$(3)) \
  CELL_DATABASES="$(1)" > $(2) 2>&1; status=$$?; \
grep -E '^(FIGURE|INFO|PASS|FAIL) ' $(2); \
if [ $$status -eq 0 ] && grep -qx 'APPROVED CELLS PASS' $(2); then echo "APPROVED CELLS PASS"; else \
  grep -qx 'APPROVED CELLS FAIL' $(2) || echo "FAIL the check stopped without a verdict, see $(2)"; \
  echo "APPROVED CELLS FAIL"; false; fi
endef

.PHONY: check-cells check-cells-stages check-cells-bad check-cells-spares-bad

check-cells:
	@$(call cells_check,$(CELLS_PLACED),$(CELLS_DIR)/cells_placed.log)

check-cells-stages:
	@$(call cells_check,$(CELLS_STAGE_DATABASES),$(CELLS_DIR)/cells_stages.log,$(CELLS_REACH_DATABASE))

# BAD CASE
# One inverter of the placed database becomes INVxp33, and the check must name it and fail on it
# alone.
CELLS_BAD_DIR := $(CELLS_DIR)/bad
CELLS_BAD_INPUT ?= $(CELLS_PLACED)
CELLS_BAD_MASTER := INVxp33_ASAP7_75t_R

check-cells-bad:
	@rm -rf $(CELLS_BAD_DIR)
	@mkdir -p $(CELLS_BAD_DIR)/base
	@$(LAYOUT_FLOW) WORK_HOME=$(CELLS_BAD_DIR) run RUN_SCRIPT=$(abspath tests/cases/barred_cell.tcl) \
	  RUN_LOG_NAME_STEM=barred_cell CELLS_INPUT=$(CELLS_BAD_INPUT) CELLS_OUTPUT=$(CELLS_BAD_DIR)/base/3_place.odb \
	  CELLS_BARRED_MASTER=$(CELLS_BAD_MASTER) > $(CELLS_BAD_DIR)/barred_cell.log 2>&1 \
	  || { tail -5 $(CELLS_BAD_DIR)/barred_cell.log; echo "FAIL check-cells-bad: no bad database"; exit 1; }
	@instance=$$(sed -n 's/^swapped \([^ ]*\) .*/\1/p' $(CELLS_BAD_DIR)/barred_cell.log); \
	if ( $(call cells_check,$(CELLS_BAD_DIR)/base/3_place.odb,$(CELLS_BAD_DIR)/cells_bad.log) ) \
	  > $(CELLS_BAD_DIR)/verdict.log; then \
	  cat $(CELLS_BAD_DIR)/verdict.log; echo "FAIL check-cells passed a database with $$instance as $(CELLS_BAD_MASTER)"; exit 1; fi; \
	grep -E '^(FIGURE|FAIL|APPROVED)' $(CELLS_BAD_DIR)/verdict.log; \
	grep -qx 'FIGURE barred_cells base/3_place 1' $(CELLS_BAD_DIR)/verdict.log \
	  && grep -qF "first misses: $$instance ($(CELLS_BAD_MASTER))" $(CELLS_BAD_DIR)/verdict.log \
	  || { echo "FAIL check-cells did not fail on $$instance alone, see $(CELLS_BAD_DIR)/verdict.log"; exit 1; }; \
	echo "PASS check-cells fails on $$instance as $(CELLS_BAD_MASTER)"

# One spare of the placed database is removed and an input of a spare in another group is moved
# to the first group's tie net. The check must fail and name both.
CELLS_SPARES_BAD_DIR := $(CELLS_DIR)/spares_bad
CELLS_SPARES_BAD_INPUT ?= $(CELLS_PLACED)

check-cells-spares-bad:
	@rm -rf $(CELLS_SPARES_BAD_DIR)
	@mkdir -p $(CELLS_SPARES_BAD_DIR)/base
	@$(LAYOUT_FLOW) WORK_HOME=$(CELLS_SPARES_BAD_DIR) run RUN_SCRIPT=$(abspath tests/cases/spares_broken.tcl) \
	  RUN_LOG_NAME_STEM=spares_broken CELLS_INPUT=$(CELLS_SPARES_BAD_INPUT) \
	  CELLS_OUTPUT=$(CELLS_SPARES_BAD_DIR)/base/3_place.odb > $(CELLS_SPARES_BAD_DIR)/spares_broken.log 2>&1 \
	  || { tail -5 $(CELLS_SPARES_BAD_DIR)/spares_broken.log; echo "FAIL check-cells-spares-bad: no bad database"; exit 1; }
	@removed=$$(sed -n 's/^removed \([^ ]*\) .*/\1/p' $(CELLS_SPARES_BAD_DIR)/spares_broken.log); \
	moved=$$(sed -n 's/^moved \([^ ]*\) .*/\1/p' $(CELLS_SPARES_BAD_DIR)/spares_broken.log); \
	if [ -z "$$removed" ] || [ -z "$$moved" ]; then echo "FAIL check-cells-spares-bad: the bad database names no change"; exit 1; fi; \
	if ( $(call cells_check,$(CELLS_SPARES_BAD_DIR)/base/3_place.odb,$(CELLS_SPARES_BAD_DIR)/cells_bad.log) ) \
	  > $(CELLS_SPARES_BAD_DIR)/verdict.log; then \
	  cat $(CELLS_SPARES_BAD_DIR)/verdict.log; echo "FAIL check-cells passed a database without $$removed and with $$moved off its tie"; exit 1; fi; \
	grep -E '^(INFO base/3_place spares|FAIL|APPROVED)' $(CELLS_SPARES_BAD_DIR)/verdict.log; \
	grep -qE "^FAIL base/3_place: $$removed is missing$$" $(CELLS_SPARES_BAD_DIR)/verdict.log \
	  && grep -qE "^FAIL base/3_place: $$moved is on " $(CELLS_SPARES_BAD_DIR)/verdict.log \
	  || { echo "FAIL check-cells did not name $$removed and $$moved, see $(CELLS_SPARES_BAD_DIR)/verdict.log"; exit 1; }; \
	echo "PASS check-cells fails on $$removed removed and $$moved moved off its tie"
