SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
SIGNOFF_CONFIG := signoff/kse.toml
SIGNOFF_CORES := 4

.PHONY: help test signoff-ci early signoff signoff-run

help:
	@echo "stages:    kit synth floorplan place cts global-route route final eco gds handoff"
	@echo "checks:    sim model equiv equiv-placed check-placed check-floorplan scan-shift reset-x own-checks"
	@echo "           check-handoff-views formal watch-mutants report-gate-enables"
	@echo "           kit-bad check-cells check-cells-stages check-cells-bad check-cells-spares-bad stage-clock-trees"
	@echo "pictures:  doc-images"
	@echo "sign-off:  test (the CI run), early, signoff (the whole release from a clean checkout)"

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
include signoff/checks/approved_cells.mk
include signoff/checks/stage_clock.mk
include tests/formal.mk

# SIGN-OFF
# signoff-ci runs the function checks that need only the sources. early judges the placed
# design's constraints and taps.
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/ci

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# signoff builds the release from synthesis to GDS with its timing ECO, writes the hand-off views,
# and runs the whole sign-off, our own scripts, the loading of every hand-off view, the proof of the
# surviving event-crossing mutant and the watched runs on the gate mutants. Every step runs, and
# the target fails if any failed. The own layout checks read the parasitics that the sign-off run
# extracted at each corner, and the stage guard its worst setup slack.
SIGNOFF_STEPS := signoff-run check-cells-stages check-cells-bad check-cells-spares-bad scan-shift reset-x own-checks check-handoff-views check-handoff-views-bad \
  formal formal-bad watch-mutants report-gate-enables
SIGNOFF_OUT := $(abspath $(BUILD)/signoff/kse)
SIGNOFF_CHECK_INPUTS := SPEF_SS=$(SIGNOFF_OUT)/parasitics/SS.spef SPEF_TT=$(SIGNOFF_OUT)/parasitics/TT.spef \
  SPEF_FF=$(SIGNOFF_OUT)/parasitics/FF.spef SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json

signoff: gds handoff
	@mkdir -p $(BUILD)/signoff
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step $$(date -u +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$step $(SIGNOFF_CHECK_INPUTS) || { failed=1; echo "step failed: $$step"; }; \
	done > $(BUILD)/signoff/steps.log 2>&1; \
	grep -E '^(=== |step failed|SIGNOFF )' $(BUILD)/signoff/steps.log; \
	echo "steps: $(BUILD)/signoff/steps.log"; \
	exit $$failed

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)

# CI
# Each step runs whatever failed before it, and the last line counts the steps.
CI_STEPS := signoff-ci kit-bad place check-cells check-cells-bad check-cells-spares-bad check-placed check-placed-bad equiv-placed early check-floorplan

test:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
