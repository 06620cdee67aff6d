# EQUIVALENCE
EQUIV_NAME ?= synth
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_DIR = $(abspath $(BUILD)/equiv/$(EQUIV_NAME))

# The placed netlist with its scan chains takes EQUIV_JOB=tools/eqcheck/layout.yaml, which
# holds scan_en at 0, and EQUIV_REMOVE=scan_out.
EQUIV_JOB ?= tools/eqcheck/synthesis.yaml
EQUIV_REMOVE ?=

empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach file,$(KIT_LIBS_SS) $(KIT_MACRO_LIBS),'$(file)'))

# The checker refuses paths through a symbolic link, such as build/, and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(SYNTH_TOP) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	  $(addprefix --lib ,$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVE)) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	tclsh tools/eqcheck/netlist_copy.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(EQUIV_REMOVE)
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	sed -e "s|@TOP@|$(SYNTH_TOP)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	folder=$$(realpath $(EQUIV_DIR)) && cd $$folder && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log; echo "equivalence $(EQUIV_NAME): exit $$status"; exit $$status; }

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
