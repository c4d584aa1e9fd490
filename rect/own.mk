# Own checks of the 2.0 layout

RECT_OWN_DIR ?= $(BUILD)/rect/checks
RECT_VIEW_DIR := $(BUILD)/rect/views

# Hold the 2.0 layout as it stands, and keep the calls of make below from the 1.0 synthesis
RECT_HOLD = -o $(BUILD)/synth/$(TOP).v $(foreach file,final.v final.def final.odb final.gds scan_chains.txt,-o $(RECT_PNR)/$(file))

.PHONY: rect-own-checks rect-xprop rect-scan-sim rect-chain-list rect-rule-report rect-reserved-track-drc \
    rect-loadless-drivers rect-views rect-model-period rect-equivalence rect-early

# Run the project's own checks on the 2.0 layout
rect-own-checks: rect-xprop rect-scan-sim rect-chain-list rect-rule-report rect-reserved-track-drc \
    rect-check-floorplan rect-check-floorplan-cases rect-block-figures rect-loadless-drivers rect-model-period \
    rect-flow-gate rect-flow-gate-bad

rect-xprop: rect-final
	$(MAKE) --no-print-directory $(RECT_HOLD) xprop XPROP_DIR=$(RECT_OWN_DIR)/xprop RTL_FILES="$(RECT_RTL)" \
	    XPROP_NETLIST=$(RECT_PNR)/final.v

rect-scan-sim: rect-final
	$(MAKE) --no-print-directory $(RECT_HOLD) scan-sim SCAN_SIM_DIR=$(RECT_OWN_DIR)/scan \
	    SCAN_NETLIST=$(RECT_PNR)/final.v SCAN_CHAINS=$(RECT_PNR)/scan_chains.txt

# Trace the chains of the routed netlist and compare them with the stitch's list
rect-chain-list: rect-final
	$(MAKE) --no-print-directory $(RECT_HOLD) trace-chains TRACE_NETLIST=$(RECT_PNR)/final.v \
	    TRACE_CHAINS=$(RECT_OWN_DIR)/scan_chains_traced.txt
	@cmp -s $(RECT_OWN_DIR)/scan_chains_traced.txt $(RECT_PNR)/scan_chains.txt || \
	    { diff $(RECT_OWN_DIR)/scan_chains_traced.txt $(RECT_PNR)/scan_chains.txt | head -10; \
	      echo "rect-chain-list: FAIL, the traced chains differ from $(RECT_PNR)/scan_chains.txt"; exit 1; }
	@echo "rect-chain-list: the traced chains equal $(RECT_PNR)/scan_chains.txt"

rect-rule-report: rect-final
	$(MAKE) --no-print-directory $(RECT_HOLD) rule-report rule-report-planted RULE_DEF=$(RECT_PNR)/final.def \
	    CHECK_DIR=$(RECT_OWN_DIR)

# Lay wires on the reserved tracks across the rectangle and show that they add no violation, then lay the
# same wires one track over, where the block routes, and show that they do
rect-reserved-track-drc: rect-final
	@mkdir -p $(RECT_OWN_DIR)/planted
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DIR=$(RECT_OWN_DIR) DRC_DEF=$(RECT_PNR)/final.def \
	    $(VIEW_RUN) -log $(RECT_OWN_DIR)/reserved_track_drc.log rect/reserved_track_drc.tcl
	@if PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DIR=$(RECT_OWN_DIR)/planted DRC_DEF=$(RECT_PNR)/final.def RESERVED_PHASE=1 \
	    $(VIEW_RUN) -log $(RECT_OWN_DIR)/planted/reserved_track_drc.log rect/reserved_track_drc.tcl; then \
	    echo "rect-reserved-track-drc: wires on used tracks added no violation"; exit 1; fi
	@grep -q "add [1-9][0-9]* violations" $(RECT_OWN_DIR)/planted/reserved_track_drc.log || \
	    { echo "rect-reserved-track-drc: the planted check did not run to its end"; exit 1; }
	@echo "rect-reserved-track-drc: the check found the violations of wires on used tracks"

rect-loadless-drivers: rect-final
	$(MAKE) --no-print-directory loadless-drivers LOADLESS_DEF=$(RECT_PNR)/final.def CHECK_DIR=$(RECT_OWN_DIR)

# Write the timing models of the 2.0 layout, each corner in a session of its own
rect-views: rect-final rect-source
	$(MAKE) --no-print-directory $(RECT_HOLD) liberty VIEW_DIR=$(RECT_VIEW_DIR) VIEW_DEF=$(RECT_PNR)/final.def \
	    VIEW_CONSTRAINTS=$(RECT_SDC) VIEW_NOTE="Generated from the routed block of release 2.0 by make rect-views"

# Read the minimum clk_la period from the slow model, which must meet the grade
rect-model-period: rect-views
	python3 scripts/liberty_min_period.py --lib $(RECT_VIEW_DIR)/$(TOP)_slow.lib --clock clk_la \
	    --max-ps $(shell python3 -c 'print(round($(RECT_PERIOD_NS) * 1000, 1))')

# Prove the routed netlist equal to the 2.0 RTL
rect-equivalence: rect-final rect-source
	$(MAKE) --no-print-directory $(RECT_HOLD) equivalence EQ_DIR=$(RECT_PNR)/equivalence \
	    EQ_NETLIST=$(RECT_PNR)/final.v SYNTH_DIR=$(RECT_SYNTH_DIR) RTL_FILES="$(RECT_RTL)"

# Judge the placed database's constraints and taps before routing
rect-early: rect-place
	signoff run $(RECT_SIGNOFF_CONFIG) --early $(RECT_PNR)/2_place.def --out $(SIGNOFF_OUT)/rect_early

.PHONY: rect-pictures

# Draw the floorplan of the routed 2.0 block and its congestion at global route for the run record
RECT_PICTURE_RUN ?= p1
RECT_CONGESTION := $(BUILD)/rect/pictures/congestion.png
rect-pictures: runs/$(RECT_PICTURE_RUN)_rect.png runs/$(RECT_PICTURE_RUN)_rect_congestion.png
runs/$(RECT_PICTURE_RUN)_rect.png: $(RECT_PNR)/final.def scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $< --plan $(RECT_PNR)/floorplan.json --png $@ --width 600
$(RECT_CONGESTION): $(RECT_PNR)/4_groute.def flow/congestion_map.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(VIEW_THREADS) -no_splash -exit flow/congestion_map.tcl
runs/$(RECT_PICTURE_RUN)_rect_congestion.png: $(RECT_CONGESTION) scripts/shrink_picture.py
	$(PYTHON_EXE) scripts/shrink_picture.py $< $@

.PHONY: rect-block-figures-bad

# Plant a seventeenth SRAM in a copy of the routed 2.0 layout and show that the block figures fail utilization
RECT_EXTRA_SRAM := $(RECT_OWN_DIR)/extra_sram
rect-block-figures-bad: rect-final rect-source
	@rm -rf $(RECT_EXTRA_SRAM) && mkdir -p $(RECT_EXTRA_SRAM)
	cp $(RECT_PNR)/final.def $(RECT_EXTRA_SRAM)/final.def
	python3 tests/faults/extra_macro.py $(RECT_EXTRA_SRAM)/final.def
	@if python3 scripts/block_figures.py --def $(RECT_EXTRA_SRAM)/final.def --sdc $(RECT_SDC) \
	    --period-ns $(RECT_PERIOD_NS) --plan $(RECT_PNR)/floorplan.json --out $(RECT_EXTRA_SRAM)/figures \
	    --threads $(FIGURE_THREADS) > $(RECT_EXTRA_SRAM)/figures.log 2>&1; then \
	    cat $(RECT_EXTRA_SRAM)/figures.log; echo "rect-block-figures-bad: the figures passed an extra SRAM"; exit 1; fi
	@grep "utilization\|FAIL" $(RECT_EXTRA_SRAM)/figures.log
	@grep -q "block_figures: FAIL utilization_pct" $(RECT_EXTRA_SRAM)/figures.log || \
	    { echo "rect-block-figures-bad: the figures did not fail utilization_pct"; exit 1; }
	@echo "rect-block-figures-bad: the extra SRAM fails utilization_pct"
