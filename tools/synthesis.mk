# SYNTHESIS
include flow/kit/kit.mk

SYNTH_DIR := $(abspath $(BUILD)/kse/synth)
SYNTH_TOP := kse
SWEEP_CONTEXTS ?= 2
SYNTH_PARAMETERS := SWEEP_CONTEXTS=$(SWEEP_CONTEXTS)
SYNTH_SDC := constraints/kse_func.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_UNITS := kse_ingress kse_lookup kse_compiler kse_descriptor_pipe kse_egress kse_window \
  kse_event_cdc kse_events kse_shadow kse_sweep kse_sweep_context kse_cancel_queue

$(SYNTH_DIR)/$(SYNTH_TOP).v: tools/synthesis.tcl $(SYNTH_SDC) $(RTL_FILES) design.json $(KIT_DIR)/kit.mk
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(SYNTH_TOP) SYNTH_SDC=$(SYNTH_SDC) SYNTH_UNITS="$(SYNTH_UNITS)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" RTL_FILES="$(RTL_FILES)" KIT_DIR=$(KIT_DIR) \
	KIT_LIBS_SS="$(KIT_LIBS_SS)" KIT_MACRO_LIBS="$(KIT_MACRO_LIBS)" KIT_TECH_LEF=$(KIT_TECH_LEF) \
	KIT_CELL_LEFS="$(KIT_CELL_LEFS)" KIT_MACRO_LEFS="$(KIT_MACRO_LEFS)" KIT_LAYER_RC=$(KIT_LAYER_RC) \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synthesis.tcl > $(SYNTH_DIR)/synthesis.log 2>&1 \
	  || { rm -f $@; tail -20 $(SYNTH_DIR)/synthesis.log; exit 1; }
	cat $(SYNTH_DIR)/units.txt $(SYNTH_DIR)/summary.txt

$(SYNTH_DIR)/$(SYNTH_TOP).sdc: $(SYNTH_DIR)/$(SYNTH_TOP).v

.PHONY: synth
synth: $(SYNTH_DIR)/$(SYNTH_TOP).v
