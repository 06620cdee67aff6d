SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
SIGNOFF_CONFIG := signoff/kse.toml
SIGNOFF_CORES := 4

.PHONY: help test signoff-ci signoff-ci-eco early signoff signoff-run signoff-run-eco

help:
	@echo "stages:    kit synth floorplan place cts global-route route final eco gds handoff"
	@echo "ECO:       eco-src eco-synth verdict-eco eco-gds eco-handoff eco-image (release 1.2)"
	@echo "checks:    sim model equiv equiv-placed check-placed check-floorplan scan-shift reset-x own-checks"
	@echo "           check-handoff-views formal watch-mutants report-gate-enables"
	@echo "           eco-equiv eco-bench-bad eco-checks eco-sim-poppy report-verdict-paths"
	@echo "sign-off:  test (the CI run), early, signoff (release 1.1 and the ECO from a clean checkout)"

# STAGE INCLUDES
include models/model.mk
include tools/sim.mk
include tools/synthesis.mk
include tools/equiv.mk
include tools/layout.mk
include tools/checks_sim.mk
include tools/ci.mk
include signoff/checks/checks.mk
include signoff/checks/handoff.mk
include tests/formal.mk
include eco/eco.mk

# SIGN-OFF
# signoff-ci runs the function checks that need only the sources. early judges the placed
# design's constraints and taps.
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/ci

# signoff-ci-eco runs the ECO's configuration on the patched copy of the sources.
signoff-ci-eco: $(ECO_DESIGN_JSON)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_eco

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# signoff rebuilds release 1.1 from synthesis to GDS with its timing ECO, then the verdict byte
# ECO of release 1.2 on that database, writes the hand-off views of both, and runs for each the
# whole sign-off, our own scripts and the loading of every hand-off view; for release 1.1 also
# the proof of the surviving event-crossing mutant and the watched runs on the gate mutants, and
# for the ECO our own equivalence check of its netlist with the patched RTL and the bad inputs of
# that check and of the patched bench. Every step runs, and the target fails if any failed.
# The own layout checks read the parasitics that each sign-off run extracted at each corner, and
# the stage guard its worst setup slack.
# The two sets of steps run side by side, each in its own log; the two sign-off runs take turns
# on a lock, since one of them fills most of the memory.
SIGNOFF_STEPS := signoff-run scan-shift reset-x own-checks check-handoff-views check-handoff-views-bad \
  formal formal-bad watch-mutants report-gate-enables report-verdict-paths
SIGNOFF_OUT := $(abspath $(BUILD)/signoff/kse)
SIGNOFF_CHECK_INPUTS := SPEF_SS=$(SIGNOFF_OUT)/parasitics/SS.spef SPEF_TT=$(SIGNOFF_OUT)/parasitics/TT.spef \
  SPEF_FF=$(SIGNOFF_OUT)/parasitics/FF.spef SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json
ECO_SIGNOFF_CONFIG := signoff/kse_eco.toml
SIGNOFF_LOCK := $(abspath $(BUILD)/signoff/run.lock)
SIGNOFF_ECO_STEPS := eco-equiv eco-equiv-bad eco-bench-bad eco-sim-poppy signoff-run-eco $(ECO_SIGNOFF_STEPS) eco-gate-enables \
  eco-verdict-paths

# $(1) steps, $(2) make arguments, $(3) log
define signoff_lane
	failed=0; \
	for step in $(1); do \
	  echo "=== $$step $$(date -u +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$step $(2) || { failed=1; echo "step failed: $$step"; }; \
	done > $(3) 2>&1; \
	grep -E '^(=== |step failed|SIGNOFF )' $(3); \
	exit $$failed
endef

signoff: gds handoff eco-gds eco-handoff eco-image eco-synth
	@mkdir -p $(BUILD)/signoff
	@( $(call signoff_lane,$(SIGNOFF_STEPS),$(SIGNOFF_CHECK_INPUTS),$(BUILD)/signoff/steps_kse.log) ) & base=$$!; \
	( $(call signoff_lane,$(SIGNOFF_ECO_STEPS),,$(BUILD)/signoff/steps_kse_eco.log) ) & eco=$$!; \
	failed=0; wait $$base || failed=1; wait $$eco || failed=1; \
	echo "steps of release 1.1: $(BUILD)/signoff/steps_kse.log; of the ECO: $(BUILD)/signoff/steps_kse_eco.log"; \
	exit $$failed

signoff-run:
	@mkdir -p $(dir $(SIGNOFF_LOCK))
	flock $(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)

signoff-run-eco: $(ECO_DESIGN_JSON)
	@mkdir -p $(dir $(SIGNOFF_LOCK))
	flock $(SIGNOFF_LOCK) signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT)

# CI
# Each step runs whatever failed before it, and the last line counts the steps.
CI_STEPS := signoff-ci signoff-ci-eco place check-placed check-placed-bad equiv-placed early check-floorplan

test:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
