# VERDICT BYTE ECO OF RELEASE 1.2
# The Makefile does not include this file, and CI does not run it. These rules are the ECO's
# steps as layout.mk, equiv.mk and sim.mk held them at commit 4fa8741, where make signoff builds
# release 1.1 and the ECO on its routed database, with eco/, flow/verdict_eco.tcl and
# signoff/kse_eco.toml.

# A flow variant of its own, verdict, starts from the final database and parasitics of the run
# above (the eco variant, release 1.1's final layout), edits the netlist, places, routes and fills
# the change, and the stock final report and GDS merge go on from its result. Its final files go
# to build/kse_eco/final; build/kse/final stays release 1.1's.
VERDICT_RESULTS := $(LAYOUT_DIR)/results/asap7/kse/verdict
VERDICT_FINAL_DEF := $(VERDICT_RESULTS)/6_final.def
ECO_FINAL_DIR := $(abspath $(BUILD)/kse_eco/final)
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/kse.gds

$(VERDICT_FINAL_DEF): $(ECO_FINAL_DEF) flow/verdict_eco.tcl flow/finish.tcl
	@echo "layout: verdict byte ECO on release 1.1's routed design"
	@mkdir -p $(VERDICT_RESULTS)
	@$(LAYOUT_FLOW) FLOW_VARIANT=verdict run RUN_SCRIPT=$(abspath flow/verdict_eco.tcl) RUN_LOG_NAME_STEM=5_5_verdict_eco
	cp $(VERDICT_RESULTS)/6_1_fill.sdc $(VERDICT_RESULTS)/6_final.sdc
	@$(LAYOUT_FLOW) FLOW_VARIANT=verdict do-6_report

$(ECO_FINAL_GDS): $(VERDICT_FINAL_DEF) flow/final_image.tcl
	@echo "layout: GDS merge of the verdict byte ECO"
	@$(LAYOUT_FLOW) FLOW_VARIANT=verdict do-gds
	mkdir -p $(ECO_FINAL_DIR)
	cp $(VERDICT_RESULTS)/6_final.def $(ECO_FINAL_DIR)/kse.def
	cp $(VERDICT_RESULTS)/6_final.v $(ECO_FINAL_DIR)/kse.v
	cp $(VERDICT_RESULTS)/6_final.odb $(ECO_FINAL_DIR)/kse.odb
	@QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) FLOW_VARIANT=verdict OPENROAD_EXE=$(OPENROAD) run \
		RUN_SCRIPT=$(abspath flow/final_image.tcl) RUN_LOG_NAME_STEM=6_image DEF_FILE=$(ECO_FINAL_DIR)/kse.def
	cp $(VERDICT_RESULTS)/6_final.gds $@

.PHONY: verdict-eco eco-gds
verdict-eco: $(VERDICT_FINAL_DEF)
eco-gds: $(ECO_FINAL_GDS)

# The ECO's hand-off views, made as release 1.1's are, from the ECO's final files, in a flow
# variant of their own.
ECO_HANDOFF_DIR := $(abspath $(BUILD)/kse_eco/handoff)

.PHONY: eco-handoff
eco-handoff: $(ECO_FINAL_GDS) flow/handoff.tcl flow/handoff_extract.tcl
	$(call handoff_views,$(ECO_FINAL_DIR),$(ECO_HANDOFF_DIR),handoff_eco)

# A picture of the ECO's area, drawn by openroad from the ECO's final DEF.
ECO_IMAGE := $(ECO_FINAL_DIR)/kse_eco_area.png

$(ECO_IMAGE): $(ECO_FINAL_GDS) flow/eco_image.tcl
	@QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) FLOW_VARIANT=verdict OPENROAD_EXE=$(OPENROAD) run \
		RUN_SCRIPT=$(abspath flow/eco_image.tcl) RUN_LOG_NAME_STEM=6_eco_image DEF_FILE=$(ECO_FINAL_DIR)/kse.def \
		IMAGE_FILE=$@

.PHONY: eco-image
eco-image: $(ECO_IMAGE)


# ECO EQUIVALENCE (RELEASE 1.2)
# The ECO's variables (ECO_BUILD, ECO_SYNTH_DIR, ECO_RTL_FILES) come from eco/.
# The ECO's final netlist against the patched RTL, as for the placed netlist: scan_en held at 0
# and scan_out taken off. The stages of the ECO's synthesis guide the search.
# The patched files always go with the ECO's synthesis folder. Given alone, they would make the
# base synthesis rule rebuild release 1.1's netlist from them.
ECO_FINAL_NETLIST ?= $(BUILD)/kse_eco/final/kse.v
ECO_EQUIV_NAME ?= eco-final
ECO_EQUIV_JOB := $(dir $(EQUIV_JOB))layout.yaml

eco-equiv: $(ECO_FINAL_NETLIST) eco-synth
	@$(MAKE) --no-print-directory equiv EQUIV_NAME=$(ECO_EQUIV_NAME) EQUIV_NETLIST=$(ECO_FINAL_NETLIST) \
	  EQUIV_JOB=$(ECO_EQUIV_JOB) EQUIV_REMOVE=scan_out \
	  SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# The bad input is the ECO's final netlist with the flag's NAND2 swapped for an AND2, which
# inverts bit 6 of the verdict and nothing else. Against the patched RTL the check must end not
# equivalent, with its first difference at the output egress_verdict[6]. Make turns every failed recipe into exit 2, so the check's
# own exit is read from the equivalence line. (Release 1.1's final netlist against the patched
# RTL left the check undecided, exit 2, after 13 minutes: its registers could not all be paired.)
ECO_EQUIV_BAD_NAME := eco-final-bad
ECO_EQUIV_BAD_DIR = $(abspath $(BUILD)/equiv/$(ECO_EQUIV_BAD_NAME))
ECO_EQUIV_BAD_LOG = $(ECO_EQUIV_BAD_DIR).log
ECO_EQUIV_BAD_NETLIST = $(ECO_BUILD)/bad/kse_flag_and.v

eco-equiv-bad: eco-synth $(ECO_FINAL_NETLIST)
	@mkdir -p $(dir $(ECO_EQUIV_BAD_LOG)) $(dir $(ECO_EQUIV_BAD_NETLIST))
	@sed 's/^ *NAND2x1_ASAP7_75t_R \\u_lookup\.eco_block_new_flag /  AND2x2_ASAP7_75t_R \\u_lookup.eco_block_new_flag /' \
	  $(ECO_FINAL_NETLIST) > $(ECO_EQUIV_BAD_NETLIST)
	@grep -q 'AND2x2_ASAP7_75t_R \\u_lookup.eco_block_new_flag ' $(ECO_EQUIV_BAD_NETLIST) \
	  || { echo "eco-equiv-bad: the flag cell was not found in $(ECO_FINAL_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory eco-equiv ECO_FINAL_NETLIST=$(ECO_EQUIV_BAD_NETLIST) \
	  ECO_EQUIV_NAME=$(ECO_EQUIV_BAD_NAME) > $(ECO_EQUIV_BAD_LOG) 2>&1; \
	grep -h "^equivalence " $(ECO_EQUIV_BAD_LOG); grep -h "Verdict" $(ECO_EQUIV_BAD_DIR)/run.log 2>/dev/null | head -1; \
	if grep -q "^equivalence $(ECO_EQUIV_BAD_NAME): exit 0$$" $(ECO_EQUIV_BAD_LOG); then \
	  echo "eco-equiv-bad: the check passed a netlist with the flag inverted"; exit 1; fi; \
	grep -q "^equivalence $(ECO_EQUIV_BAD_NAME): exit 1$$" $(ECO_EQUIV_BAD_LOG) \
	  || { echo "eco-equiv-bad: the check ended without a verdict of difference"; exit 1; }; \
	grep -q 'Found difference for PO: egress_verdict\[6\]' $(ECO_EQUIV_BAD_DIR)/run.log \
	  || { echo "eco-equiv-bad: the difference found is not at egress_verdict[6]"; exit 1; }; \
	grep -h 'Found difference' $(ECO_EQUIV_BAD_DIR)/run.log; \
	echo "eco-equiv-bad: the check finds the inverted flag at egress_verdict[6], as it must"

.PHONY: eco-equiv eco-equiv-bad

# VERDICT ECO
# The same runs in Poppy on the patched copy that make eco-src writes under the build folder.
SIM_ECO_SRC := $(BUILD)/kse_eco/src
SIM_ECO_DIR := $(abspath $(BUILD)/tb_eco/poppy)
SIM_ECO_FILES := $(addprefix $(SIM_ECO_SRC)/,$(SIM_DESIGN_FILES)) $(SIM_MODELS) $(addprefix $(SIM_ECO_SRC)/,$(SIM_BENCH_FILES)) \
  $(SIM_ECO_SRC)/$(SIM_WATCH)

$(SIM_ECO_DIR)/files.f: $(BUILD)/kse_eco/design.json $(SIM_MODELS)
	mkdir -p $(SIM_ECO_DIR)
	printf '%s\n' --timescale 1ns/1ps $(SIM_ECO_FILES) $(SIM_CELLS) > $@

.PHONY: eco-sim-poppy
eco-sim-poppy: $(SIM_ECO_DIR)/files.f
	$(call sim_runs,poppy sim -f $< --top kse_tb --seed $(SIM_SEED) --threads 1 --build-threads $(SIM_THREADS),$(SIM_ECO_DIR))

