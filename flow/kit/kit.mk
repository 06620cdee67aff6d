# KIT SET-UP
BUILD ?= build
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR ?= $(abspath $(BUILD)/kse/kit)

$(KIT_DIR)/kit.mk: flow/kit/make_kit.tcl
	tclsh flow/kit/make_kit.tcl $(KIT_PLATFORM) $(KIT_DIR)

include $(KIT_DIR)/kit.mk

.PHONY: kit
kit: $(KIT_DIR)/kit.mk
