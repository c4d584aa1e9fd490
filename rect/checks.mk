# Own checks of release 2.0

RECT_CHECK_DIR ?= $(BUILD)/rect/checks
RECT_GATE_PNR ?= $(RECT_PNR)
RECT_GATE_BAD := $(RECT_CHECK_DIR)/flow_gate_bad

.PHONY: rect-flow-gate rect-flow-gate-bad rect-check-floorplan rect-check-floorplan-cases rect-block-figures

# Fail on a result of the 2.0 flow that its own rect-flow rows of signoff/pending do not list
rect-flow-gate: rect-final
	python3 scripts/flow_gate.py $(RECT_PNR) signoff/pending 5_route 6_final rect

# Hold the placed 2.0 design to the floorplan and scan targets, with the rectangle's taken from its plan
rect-check-floorplan: rect-place
	python3 scripts/check_floorplan.py --def $(RECT_PNR)/2_place.def --chains $(RECT_PNR)/scan_chains.txt \
	    --plan $(RECT_PNR)/floorplan.json

# Measure the routed 2.0 block, with the utilization band of the rectangle's width step
rect-block-figures: rect-final rect-source
	python3 scripts/block_figures.py --def $(RECT_PNR)/final.def --sdc $(RECT_SDC) --period-ns $(RECT_PERIOD_NS) \
	    --plan $(RECT_PNR)/floorplan.json --out $(RECT_CHECK_DIR)/figures --threads $(FIGURE_THREADS)

# Plant router violations into a copy of the flow's reports and show that the rect gate fails them
# The reports are only read, so RECT_GATE_PNR may name any layout folder with the 1.0 flow's report names.
rect-flow-gate-bad:
	@rm -rf $(RECT_GATE_BAD)
	@mkdir -p $(RECT_GATE_BAD)/reports
	cp $(addprefix $(RECT_GATE_PNR)/reports/,5_route_drc.rpt 6_final_summary.txt 6_final_checks.txt) \
	    $(RECT_GATE_BAD)/reports/
	@before=$$(grep -c "^violation type:" $(RECT_GATE_BAD)/reports/5_route_drc.rpt); \
	    echo "rect-flow-gate-bad: $$before router violations in the copy of $(RECT_GATE_PNR)/reports"
	python3 tests/faults/route_violation.py $(RECT_GATE_BAD) signoff/pending 5_route rect
	@if python3 scripts/flow_gate.py $(RECT_GATE_BAD) signoff/pending 5_route 6_final rect \
	    > $(RECT_GATE_BAD)/gate.log; then \
	    cat $(RECT_GATE_BAD)/gate.log; echo "rect-flow-gate-bad: the rect gate passed planted router violations"; \
	    exit 1; fi
	@cat $(RECT_GATE_BAD)/gate.log
	@after=$$(grep -c "^violation type:" $(RECT_GATE_BAD)/reports/5_route_drc.rpt); \
	    grep -qE "FAIL router DRC violations: $$after, (not in|worse than)" $(RECT_GATE_BAD)/gate.log || \
	    { echo "rect-flow-gate-bad: the gate did not fail the $$after violations of the planted copy"; exit 1; }
	@echo "rect-flow-gate-bad: the rect gate failed the planted router violations"

# Show that the floorplan check passes a small rectangular layout and fails one with a fault of each kind
# that the rectangle adds
RECT_CASE := tests/cases/floorplan_rect
RECT_CASE_FAULTS := outline, utilization, bounds, pins, macros

rect-check-floorplan-cases:
	@mkdir -p $(RECT_CHECK_DIR)
	@echo "rect-check-floorplan-cases: a rectangular layout that meets every floorplan and scan target"
	@python3 scripts/check_floorplan.py --def $(RECT_CASE).def --chains $(RECT_CASE)_chains.txt \
	    --plan $(RECT_CASE).json > $(RECT_CHECK_DIR)/floorplan_rect.log; \
	    status=$$?; cat $(RECT_CHECK_DIR)/floorplan_rect.log; \
	    [ $$status -eq 0 ] || { echo "rect-check-floorplan-cases: the check failed a good layout"; exit 1; }
	@echo "rect-check-floorplan-cases: the same layout narrowed, with a ring pin on the north edge, a port pin" \
	    "in the next port's band, a macro off the rows and a cell and a row past the east edge"
	@if python3 scripts/check_floorplan.py --def $(RECT_CASE)_bad.def --chains $(RECT_CASE)_chains.txt \
	    --plan $(RECT_CASE).json > $(RECT_CHECK_DIR)/floorplan_rect_bad.log; then \
	    cat $(RECT_CHECK_DIR)/floorplan_rect_bad.log; echo "rect-check-floorplan-cases: the check passed a bad layout"; \
	    exit 1; fi
	@cat $(RECT_CHECK_DIR)/floorplan_rect_bad.log
	@for fault in "FAIL in $(RECT_CASE_FAULTS)" "ring_in_valid is on the north edge, not the east" \
	    "obs3_valid lies outside the band of port 3" "ram_stray is against neither" "stray (INVx1_ASAP7_75t_R) reaches" \
	    "is not a whole number of 4.32 um steps" "is above"; do \
	    grep -qF "$$fault" $(RECT_CHECK_DIR)/floorplan_rect_bad.log || \
	    { echo "rect-check-floorplan-cases: the check missed '$$fault'"; exit 1; }; done
	@echo "rect-check-floorplan-cases: the good layout passed and every planted fault was reported"
