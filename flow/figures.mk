# Block figures and the flow gate's own test

PNR_DIR ?= $(BUILD)/pnr
CHECK_DIR ?= $(BUILD)/checks
FIGURE_DIR ?= $(BUILD)/figures
FIGURE_DEF ?= $(PNR_DIR)/final.def
FIGURE_THREADS ?= 3
FIGURE_SDC ?= constraints/$(TOP).sdc
FIGURE_DESIGN ?= design.json
FIGURE_PLAN ?=
FIGURE_PERIOD_NS ?= $(shell python3 -c 'import json, sys; print(*[c["period_ns"] for c in \
    json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_la"])' $(FIGURE_DESIGN))

.PHONY: block-figures flow-gate-bad

# Measure utilization, SLVT share, the clk_la tree and the port registers on the routed block
# The port registers are judged against the functional clk_la period of the design file. A floorplan plan in
# FIGURE_PLAN that names a rectangle sets the outline's width step.
block-figures:
	python3 scripts/block_figures.py --def $(FIGURE_DEF) --sdc $(FIGURE_SDC) --period-ns $(FIGURE_PERIOD_NS) \
	    --out $(FIGURE_DIR) --threads $(FIGURE_THREADS)$(if $(FIGURE_PLAN), --plan $(FIGURE_PLAN))

# Show that the gate fails a flow with a planted miss of each kind it reads
flow-gate-bad:
	@mkdir -p $(CHECK_DIR)
	@echo "flow-gate-bad: reports with a router violation, negative hold and an unrouted net"
	@if python3 scripts/flow_gate.py tests/cases/flow_gate_bad tests/cases/flow_gate_bad/pending \
	    > $(CHECK_DIR)/flow_gate_bad.log; then \
	    cat $(CHECK_DIR)/flow_gate_bad.log; echo "flow-gate-bad: the gate passed a bad flow"; exit 1; fi
	@cat $(CHECK_DIR)/flow_gate_bad.log
	@for miss in "router DRC violations: 2, worse than" "worst hold slack (ps): -6.2, not in" \
	    "unrouted nets: 1"; do \
	    grep -qF "FAIL $$miss" $(CHECK_DIR)/flow_gate_bad.log || \
	    { echo "flow-gate-bad: the gate missed '$$miss'"; exit 1; }; done
	@grep -qF "worst setup slack (ps): 38.7, ok" $(CHECK_DIR)/flow_gate_bad.log || \
	    { echo "flow-gate-bad: the gate failed a met setup slack"; exit 1; }
	@echo "flow-gate-bad: every planted miss was reported"
