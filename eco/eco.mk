# RELEASE 1.2: VERDICT BYTE ECO
# The frozen design (rtl/, tb/, constraints/ and the base flow scripts) stays as release 1.1 built
# it. The change of the verdict byte's bit 6 is a patch that is applied to a copy of the sources
# under the build folder, and a scripted stage on the base's routed and extracted database.

ECO_BUILD := $(BUILD)/kse_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/verdict.patch
ECO_DESIGN_JSON := $(ECO_BUILD)/design.json
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv)

.PHONY: eco-src

# The patched copy: rtl/ and tb/ as committed, with the patch applied, and a design file that
# names the copy. The copy is made again from scratch whenever the sources or the patch change.
$(ECO_DESIGN_JSON): $(ECO_PATCH) $(ECO_SOURCES) design.json eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open("design.json")); p = sys.argv[1] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@

eco-src: $(ECO_DESIGN_JSON)

include eco/synth.mk
include eco/checks.mk
include eco/bench.mk

# SLACK AT THE VERDICT REGISTER
# A report for the run record: setup at SS and hold at FF at each D pin of the verdict register,
# on a final layout and its sign-off parasitics. Run it with the layout checks' inputs of release
# 1.1 (the start of the ECO) or of the ECO.
VERDICT_PATH_RUNS := report-verdict-paths-SS report-verdict-paths-FF

report-verdict-paths: $(VERDICT_PATH_RUNS)

$(VERDICT_PATH_RUNS): report-verdict-paths-%:
	$(call layout_check,verdict_paths.tcl,$(LAYOUT_CHECKS_DIR)/verdict_paths/$*.log,\
	  LIBS="$(LIBS_$*)" DEF=$(FINAL_DEF) SDC=$(SDC_func) SPEF=$(SPEF_$*) CORNER=$*)

.PHONY: report-verdict-paths $(VERDICT_PATH_RUNS)

.PHONY: eco-verdict-paths
eco-verdict-paths:
	@$(MAKE) --no-print-directory report-verdict-paths $(ECO_LAYOUT_INPUTS)
