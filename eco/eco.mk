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
