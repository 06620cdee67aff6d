# ECO SYNTHESIS
# The sign-off compares the ECO's final netlist with a synthesis of the patched copy, which the
# base synthesis rule makes with its own script and settings. Only the folder and the RTL files
# are changed, and the files are those that the ECO's design file names.
ECO_SYNTH_DIR := $(abspath $(ECO_BUILD)/synth)
ECO_RTL_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON))

.PHONY: eco-synth

# The ECO's netlist must not be a target of this file, because in the call below the base rule
# makes that same file.
eco-synth: $(ECO_DESIGN_JSON)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"
