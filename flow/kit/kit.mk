# KIT SET-UP
BUILD ?= build
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR ?= $(abspath $(BUILD)/kse/kit)

$(KIT_DIR)/kit.mk: flow/kit/make_kit.tcl
	tclsh flow/kit/make_kit.tcl $(KIT_PLATFORM) $(KIT_DIR)

include $(KIT_DIR)/kit.mk

.PHONY: kit
kit: $(KIT_DIR)/kit.mk

# BAD CASE
# A copy of the kit's flow settings that also bars BUFx2 must stop the kit script, because our
# lists neither bar nor except that cell.
KIT_BAD_DIR ?= $(abspath $(BUILD)/kse/kit_bad)
KIT_BAD_PATTERN := BUFx2_ASAP7*

.PHONY: kit-bad
kit-bad:
	@rm -rf $(KIT_BAD_DIR)
	@mkdir -p $(KIT_BAD_DIR)
	@{ cat $(KIT_PLATFORM)/config.mk; echo 'export DONT_USE_CELLS += $(KIT_BAD_PATTERN)'; } > $(KIT_BAD_DIR)/config.mk
	@if tclsh flow/kit/make_kit.tcl $(KIT_PLATFORM) $(KIT_BAD_DIR)/kit $(KIT_BAD_DIR)/config.mk > $(KIT_BAD_DIR)/kit.log 2>&1; then \
	  echo "kit-bad: the kit script passed a kit flow that bars $(KIT_BAD_PATTERN)"; exit 1; fi
	@grep '^kit: ' $(KIT_BAD_DIR)/kit.log
	@grep -qF "kit: the kit's flow bars $(KIT_BAD_PATTERN), and" $(KIT_BAD_DIR)/kit.log
	@echo "kit-bad: the kit script fails on a kit pattern that it neither covers nor excepts, as it must"
