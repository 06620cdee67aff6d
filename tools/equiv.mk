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
