# CLOCK TREE AT EACH STAGE
# A report for the run records of the clock rule: the own clock-tree check at every corner and
# mode on the clock tree and global route stages, with each stage's own estimate as parasitics,
# and on the final layout with the flow's extraction. The typical corner takes the slow scene's
# estimate, since the layer RC has one value for every corner.
STAGE_CLOCK_DIR ?= $(abspath $(BUILD)/checks_layout/stage_clock)
STAGE_CLOCK_STAGES := 4_cts 5_1_grt
STAGE_ESTIMATE_4_cts := placement
STAGE_ESTIMATE_5_1_grt := global_routing

.PHONY: stage-clock-trees $(STAGE_CLOCK_STAGES:%=stage-clock-tree-%) stage-clock-tree-final
stage-clock-trees:
	@$(MAKE) --no-print-directory -k $(STAGE_CLOCK_STAGES:%=stage-clock-tree-%) stage-clock-tree-final

$(STAGE_CLOCK_STAGES:%=stage-clock-tree-%): stage-clock-tree-%:
	@mkdir -p $(STAGE_CLOCK_DIR)/$*
	@$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath signoff/checks/stage_parasitics.tcl) RUN_LOG_NAME_STEM=stage_parasitics_$* \
	  STAGE_DATABASE=$*.odb STAGE_SDC=$*.sdc STAGE_ESTIMATE=$(STAGE_ESTIMATE_$*) \
	  STAGE_SPEF=$(STAGE_CLOCK_DIR)/$*/estimate.spef STAGE_DEF=$(STAGE_CLOCK_DIR)/$*/stage.def \
	  > $(STAGE_CLOCK_DIR)/$*/parasitics.log 2>&1 || { tail -5 $(STAGE_CLOCK_DIR)/$*/parasitics.log; exit 1; }
	@PARASITICS_ESTIMATE=1 $(MAKE) --no-print-directory -k -f $(LAYOUT_CHECKS_MAKEFILE) check-clock-tree \
	  CLOCK_TREE_DEF=$(STAGE_CLOCK_DIR)/$*/stage.def CLOCK_TREE_DIR=$(STAGE_CLOCK_DIR)/$*/checks \
	  SPEF_SS=$(STAGE_CLOCK_DIR)/$*/estimate_slow.spef SPEF_TT=$(STAGE_CLOCK_DIR)/$*/estimate_slow.spef \
	  SPEF_FF=$(STAGE_CLOCK_DIR)/$*/estimate_fast.spef

stage-clock-tree-final:
	@$(MAKE) --no-print-directory -k -f $(LAYOUT_CHECKS_MAKEFILE) check-clock-tree \
	  CLOCK_TREE_DEF=$(FINAL_RESULTS)/6_final.def CLOCK_TREE_DIR=$(STAGE_CLOCK_DIR)/final/checks \
	  SPEF_SS=$(FINAL_RESULTS)/6_final.spef SPEF_TT=$(FINAL_RESULTS)/6_final.spef SPEF_FF=$(FINAL_RESULTS)/6_final.spef
