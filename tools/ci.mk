# CHECKS OF THE PLACED DESIGN
# The placed database is read by the router, which also writes the placed netlist for the
# equivalence check. The run target pipes its log, so the verdict is read from the log.
PLACED_CHECK_SCRIPT ?= flow/check_placed.tcl
PLACED_NETLIST := $(LAYOUT_RESULTS)/3_place.v

.PHONY: check-placed check-placed-bad equiv-placed

check-placed: $(PLACED_DEF)
	@$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath $(PLACED_CHECK_SCRIPT)) RUN_LOG_NAME_STEM=check_placed \
	  > $(LAYOUT_DIR)/check_placed.log 2>&1; \
	grep -E "^(MISS|PLACED CHECK)" $(LAYOUT_DIR)/check_placed.log; \
	grep -q "^PLACED CHECK PASS" $(LAYOUT_DIR)/check_placed.log

$(PLACED_NETLIST): $(PLACED_DEF)
	@$(MAKE) --no-print-directory check-placed

equiv-placed: $(PLACED_NETLIST)
	@$(MAKE) --no-print-directory equiv EQUIV_NAME=placed EQUIV_NETLIST=$(PLACED_NETLIST) \
	  EQUIV_JOB=tools/eqcheck/layout.yaml EQUIV_REMOVE=scan_out

# The check must fail on constraints that lose the os_clk clock.
check-placed-bad: $(PLACED_DEF)
	@mkdir -p $(LAYOUT_DIR)/bad_sdc
	@grep -v "create_clock -name os_clk" $(FUNC_SDC) | sed 's/\[at_mean_arrival os_clk\]/{-clock core_clk}/' \
	  > $(LAYOUT_DIR)/bad_sdc/no_os_clk.sdc
	@CHECK_SDC=$(LAYOUT_DIR)/bad_sdc/no_os_clk.sdc $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath $(PLACED_CHECK_SCRIPT)) \
	  RUN_LOG_NAME_STEM=check_placed_bad > $(LAYOUT_DIR)/bad_sdc/check.log 2>&1; \
	if grep -q "^PLACED CHECK PASS" $(LAYOUT_DIR)/bad_sdc/check.log; then \
	  echo "check-placed-bad: the check passed constraints without os_clk"; exit 1; fi; \
	grep -q "^MISS timing" $(LAYOUT_DIR)/bad_sdc/check.log && \
	echo "check-placed-bad: the check fails on constraints without os_clk, as it must"
