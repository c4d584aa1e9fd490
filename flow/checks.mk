# Floorplan, scan and rule checks

PNR_DIR ?= $(BUILD)/pnr
CHECK_DIR ?= $(BUILD)/checks
RULE_DEF ?= $(PNR_DIR)/final.def
FLOORPLAN_DEF ?= $(PNR_DIR)/2_place.def
FLOORPLAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
FLOORPLAN_PLAN ?= $(PNR_DIR)/floorplan.json
TRACE_NETLIST ?= $(PNR_DIR)/final.v
TRACE_CHAINS ?= $(CHECK_DIR)/scan_chains.txt

.PHONY: check-floorplan check-floorplan-bad rule-report rule-report-planted trace-chains trace-chains-bad

# Hold the placed design to the floorplan and scan targets
check-floorplan:
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --chains $(FLOORPLAN_CHAINS) --plan $(FLOORPLAN_PLAN)

# Show that a layout with one fault of each kind fails every check
check-floorplan-bad:
	@mkdir -p $(CHECK_DIR)
	@echo "check-floorplan-bad: a layout that breaks every floorplan and scan target"
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	    --chains tests/cases/floorplan_bad_chains.txt --plan tests/cases/floorplan_bad.json \
	    > $(CHECK_DIR)/floorplan_bad.log; then \
	    cat $(CHECK_DIR)/floorplan_bad.log; echo "check-floorplan-bad: the check passed a bad layout"; exit 1; fi
	@cat $(CHECK_DIR)/floorplan_bad.log
	@grep -q "FAIL in outline, utilization, notch, padding, pins, macros, chains, layers" \
	    $(CHECK_DIR)/floorplan_bad.log || { echo "check-floorplan-bad: a fault went unreported"; exit 1; }
	@echo "check-floorplan-bad: every planted fault was reported"

# Count the violations of the three manufacturability rules on the routed block
rule-report:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/rule_report.py --def $(RULE_DEF) --out $(CHECK_DIR)/rule_report.md

# Plant one violation of each rule in a copy and show that each count rises by it
rule-report-planted:
	@mkdir -p $(CHECK_DIR)
	python3 tests/cases/plant_rule_faults.py $(RULE_DEF) $(CHECK_DIR)/planted.def
	@python3 scripts/rule_report.py --def $(RULE_DEF) > $(CHECK_DIR)/unplanted.log || true
	@if python3 scripts/rule_report.py --def $(CHECK_DIR)/planted.def > $(CHECK_DIR)/planted.log; then \
	    cat $(CHECK_DIR)/planted.log; echo "rule-report-planted: the report passed a planted layout"; exit 1; fi
	@cat $(CHECK_DIR)/planted.log
	@for rule in 1 2 3; do \
	    before=$$(sed -n "s/^rule_report: rule $$rule: \([0-9]*\) violations.*/\1/p" $(CHECK_DIR)/unplanted.log); \
	    after=$$(sed -n "s/^rule_report: rule $$rule: \([0-9]*\) violations.*/\1/p" $(CHECK_DIR)/planted.log); \
	    echo "rule-report-planted: rule $$rule, $${before:-none} violations as routed, $${after:-none} planted"; \
	    [ -n "$$before" ] && [ -n "$$after" ] && [ "$$after" -gt "$$before" ] || \
	    { echo "rule-report-planted: rule $$rule missed its planted violation"; exit 1; }; done
	@echo "rule-report-planted: each planted violation was counted"

# Trace the chains of a routed netlist from scan_in to scan_out into a chain list
# The netlist is read as it stands and is no prerequisite, so that naming a layout never starts the layout steps.
trace-chains:
	@mkdir -p $(dir $(TRACE_CHAINS))
	python3 scripts/trace_chains.py --netlist $(TRACE_NETLIST) --out $(TRACE_CHAINS)

# Break one link in a copy of the netlist and close four flops into a loop in another, and show that the
# tracer fails both
trace-chains-bad: trace-chains
	@mkdir -p $(CHECK_DIR)/trace_bad
	@for fault in break loop; do \
	    copy=$(CHECK_DIR)/trace_bad/$$fault.v; \
	    cp $(TRACE_NETLIST) $$copy || exit 1; \
	    python3 tests/faults/$${fault}_scan_link.py $$copy $(TRACE_CHAINS) || exit 1; \
	    if python3 scripts/trace_chains.py --netlist $$copy --out $(CHECK_DIR)/trace_bad/$$fault.txt \
	        > $(CHECK_DIR)/trace_bad/$$fault.log; then \
	        cat $(CHECK_DIR)/trace_bad/$$fault.log; echo "trace-chains-bad: the tracer passed a $$fault fault"; exit 1; fi; \
	    grep "FAIL" $(CHECK_DIR)/trace_bad/$$fault.log; rm -f $$copy; \
	done
	@grep -q "FAIL chain 5 is broken after" $(CHECK_DIR)/trace_bad/break.log || \
	    { echo "trace-chains-bad: the broken link went unreported"; exit 1; }
	@grep -q "FAIL 4 scan flops form a loop" $(CHECK_DIR)/trace_bad/loop.log || \
	    { echo "trace-chains-bad: the loop went unreported"; exit 1; }
	@echo "trace-chains-bad: the broken link and the loop were reported"
