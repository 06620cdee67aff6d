# HAND-OFF VIEWS
# This file uses the variables and macros of checks.mk and is included after it.

HANDOFF_CHECKS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
HANDOFF_VIEWS ?= $(abspath $(BUILD)/kse/handoff)
HANDOFF_CHECK_DIR ?= $(LAYOUT_CHECKS_DIR)/handoff

HANDOFF_LEF ?= $(HANDOFF_VIEWS)/kse.lef
HANDOFF_NETLIST ?= $(HANDOFF_VIEWS)/kse.v
HANDOFF_LIB_SS ?= $(HANDOFF_VIEWS)/kse_slow.lib
HANDOFF_LIB_TT ?= $(HANDOFF_VIEWS)/kse_typical.lib
HANDOFF_LIB_FF ?= $(HANDOFF_VIEWS)/kse_fast.lib
HANDOFF_SPEF_SS ?= $(HANDOFF_VIEWS)/kse_slow.spef
HANDOFF_SPEF_TT ?= $(HANDOFF_VIEWS)/kse_typical.spef
HANDOFF_SPEF_FF ?= $(HANDOFF_VIEWS)/kse_fast.spef
HANDOFF_SDC_func ?= $(HANDOFF_VIEWS)/kse_func.sdc
HANDOFF_SDC_shift ?= $(HANDOFF_VIEWS)/kse_shift.sdc

# Hold that the views keep in the functional mode, against an ideal input edge (the plan, section
# Port budgets).
HANDOFF_HOLD_MIN_PS := 5

HANDOFF_CHECK_CORNERS := SS TT FF
HANDOFF_CHECK_MODES := func shift
HANDOFF_RUNS := $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(foreach mode,$(HANDOFF_CHECK_MODES),check-handoff-views-$(corner)-$(mode)))

handoff_corner = $(word 1,$(subst -, ,$*))
handoff_mode = $(word 2,$(subst -, ,$*))

.PHONY: check-handoff-views check-handoff-views-bad $(HANDOFF_RUNS)

# Every corner and mode runs, three at a time, and the target fails at the end if any of them
# failed.
check-handoff-views:
	@$(MAKE) -k -j $(LAYOUT_CHECK_JOBS) --no-print-directory -f $(LAYOUT_CHECKS_MAKEFILE) -f $(HANDOFF_CHECKS_MAKEFILE) \
	  $(HANDOFF_RUNS) || { echo "FAIL hand-off views: a corner or mode failed"; exit 1; }
	@echo "PASS hand-off views at every corner and mode"

$(HANDOFF_RUNS): check-handoff-views-%:
	$(call layout_check,handoff_views.tcl,$(HANDOFF_CHECK_DIR)/$*.log,\
	  BLOCK=kse CORNER=$(handoff_corner) MODE=$(handoff_mode) KIT_LEFS="$(LAYOUT_CHECKS_LEFS)" \
	  KIT_LIBS="$(LIBS_$(handoff_corner))" BLOCK_LEF=$(HANDOFF_LEF) BLOCK_LIB=$(HANDOFF_LIB_$(handoff_corner)) \
	  NETLIST=$(HANDOFF_NETLIST) SPEF=$(HANDOFF_SPEF_$(handoff_corner)) SDC=$(HANDOFF_SDC_$(handoff_mode)) \
	  VIEW_HOLD_MIN_PS=$(HANDOFF_HOLD_MIN_PS))

# The slow corner's SPEF loses the net of ingress_valid, a port net with loads.
HANDOFF_BAD_DIR := $(HANDOFF_CHECK_DIR)/bad
HANDOFF_BAD_NET := ingress_valid

check-handoff-views-bad:
	@mkdir -p $(HANDOFF_BAD_DIR)
	awk -v net=$(HANDOFF_BAD_NET) '$$2 == net && $$1 ~ /^\*[0-9]+$$/ { index_name = $$1 } \
	  $$1 == "*D_NET" && ($$2 == index_name || $$2 == net) { skip = 1 } \
	  !skip { print } skip && $$1 == "*END" { skip = 0 }' $(HANDOFF_SPEF_SS) > $(HANDOFF_BAD_DIR)/net_removed.spef
	$(call expect_failure,-f $(HANDOFF_CHECKS_MAKEFILE) check-handoff-views-SS-func \
	  HANDOFF_SPEF_SS=$(HANDOFF_BAD_DIR)/net_removed.spef HANDOFF_CHECK_DIR=$(HANDOFF_BAD_DIR),\
	  $(HANDOFF_BAD_DIR)/check.log,FAIL .* loaded nets without parasitics)

# A margin of 1 ns is more than any hold on the views can keep, so the fast corner must fail on it.
.PHONY: check-handoff-views-hold-bad
check-handoff-views-bad: check-handoff-views-hold-bad
check-handoff-views-hold-bad:
	$(call expect_failure,-f $(HANDOFF_CHECKS_MAKEFILE) check-handoff-views-FF-func HANDOFF_HOLD_MIN_PS=1000 \
	  HANDOFF_CHECK_DIR=$(HANDOFF_BAD_DIR)/hold,$(HANDOFF_BAD_DIR)/hold_check.log,FAIL hold .* ps on the views at FF)
