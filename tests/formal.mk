# FORMAL
# The surviving mutant of read_seen_settled is proved equal at every output to the frozen event
# crossing. The mutant is written from the frozen RTL at each run, and the target fails when the
# line that it changes is not found, when the proof fails, or when it ends undecided.
FORMAL_DIR := $(abspath $(BUILD)/formal)
FORMAL_SETTLED_FILES := rtl/kse_sync.sv rtl/kse_clock_gate.sv rtl/kse_event_cdc.sv tests/formal/clock_gate_cell.sv \
  tests/formal/event_cdc_settled.sv tests/formal/event_cdc_settled.sby

# $(1) folder, $(2) the frozen line, $(3) its mutant
define formal_settled
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(FORMAL_SETTLED_FILES) $(1)/
	@sed -e 's/^module kse_event_cdc (/module kse_event_cdc_mutant (/' -e "s/^$(2)$$/$(3)/" rtl/kse_event_cdc.sv \
	  > $(1)/kse_event_cdc_mutant.sv
	@[ "$$(diff rtl/kse_event_cdc.sv $(1)/kse_event_cdc_mutant.sv | grep -c '^>')" = 2 ] \
	  || { echo "formal: the line to change was not found once in rtl/kse_event_cdc.sv"; exit 1; }
	@cd $(1) && sby -f event_cdc_settled.sby > sby.log 2>&1; \
	grep -E "summary: (engine|successful|counterexample|  failed)|DONE" $(1)/sby.log | sed 's/^SBY [0-9:]* //'
endef

.PHONY: formal formal-bad

formal:
	$(call formal_settled,$(FORMAL_DIR)/settled,      read_seen_settled <= 1'b0;,      read_seen_settled <= 1'b1;)
	@grep -q "DONE (PASS, rc=0)" $(FORMAL_DIR)/settled/sby.log

# The proof must fail on a mutant that does change an output: a stale flag after the flush lets
# the next flush end before the write side has been seen in reset.
formal-bad:
	$(call formal_settled,$(FORMAL_DIR)/settled_bad,      read_seen_write_reset <= 1'b0;,      read_seen_write_reset <= 1'b1;)
	@if grep -q "DONE (PASS" $(FORMAL_DIR)/settled_bad/sby.log; then \
	  echo "formal-bad: the proof passed a mutant that changes the outputs"; exit 1; fi
	@grep -q "DONE (FAIL, rc=2)" $(FORMAL_DIR)/settled_bad/sby.log && \
	  echo "formal-bad: the proof fails on a mutant that changes the outputs, as it must"
