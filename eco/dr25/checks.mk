# Own checks of release 1.4

DR25_PNR ?= $(DR25_DIR)/pnr
DR25_CHECK_DIR ?= $(DR25_DIR)/checks
DR25_CHAIN_LIST ?= $(DR25_PNR)/scan_chains.txt
DR25_HANDOFF_DIR ?= views/1.4

# Hold the 1.4 layout and chain list as they stand, and the layouts of releases 1.1 to 1.3 behind them,
# in the calls of make below that set RTL_FILES
DR25_CHECK_HOLD = $(COMPARE_HOLD) $(foreach file,final.v final.def final.odb final.gds,-o $(DR25_PNR)/$(file)) \
    -o $(DR25_CHAIN_LIST)

.PHONY: dr25-own-checks dr25-xprop dr25-xprop-rtl dr25-scan-sim dr25-chain-list dr25-rule-report \
    dr25-reserved-track-drc dr25-check-floorplan dr25-block-figures dr25-loadless-drivers dr25-model-period \
    dr25-trace-chains-1.3

# Run the project's own checks on the 1.4 layout, which is read as it stands
dr25-own-checks: dr25-xprop dr25-scan-sim dr25-chain-list dr25-rule-report dr25-reserved-track-drc \
    dr25-check-floorplan dr25-block-figures dr25-loadless-drivers dr25-model-period dr25-flow-gate

dr25-xprop: dr25-source
	$(MAKE) --no-print-directory $(DR25_CHECK_HOLD) xprop XPROP_DIR=$(DR25_CHECK_DIR)/xprop RTL_FILES="$(DR25_RTL)" \
	    XPROP_NETLIST=$(DR25_PNR)/final.v

# Run the 1.4 RTL alone, which needs no layout
dr25-xprop-rtl: dr25-source
	$(MAKE) --no-print-directory xprop-rtl XPROP_DIR=$(DR25_CHECK_DIR)/xprop RTL_FILES="$(DR25_RTL)"

# Shift through all 21 chains with the chain list of the ECO, since its new flops lengthen some chains
dr25-scan-sim:
	$(MAKE) --no-print-directory $(DR25_CHECK_HOLD) scan-sim SCAN_SIM_DIR=$(DR25_CHECK_DIR)/scan \
	    SCAN_NETLIST=$(DR25_PNR)/final.v SCAN_CHAINS=$(DR25_CHAIN_LIST)

# Trace the chains of the 1.4 netlist and compare them with the ECO's list
dr25-chain-list:
	$(MAKE) --no-print-directory trace-chains TRACE_NETLIST=$(DR25_PNR)/final.v \
	    TRACE_CHAINS=$(DR25_CHECK_DIR)/scan_chains_traced.txt
	@cmp -s $(DR25_CHECK_DIR)/scan_chains_traced.txt $(DR25_CHAIN_LIST) || \
	    { diff $(DR25_CHECK_DIR)/scan_chains_traced.txt $(DR25_CHAIN_LIST) | head -10; \
	      echo "dr25-chain-list: FAIL, the traced chains differ from $(DR25_CHAIN_LIST)"; exit 1; }
	@echo "dr25-chain-list: the traced chains equal $(DR25_CHAIN_LIST)"

dr25-rule-report:
	$(MAKE) --no-print-directory $(DR25_CHECK_HOLD) rule-report rule-report-planted RULE_DEF=$(DR25_PNR)/final.def \
	    CHECK_DIR=$(DR25_CHECK_DIR)

dr25-reserved-track-drc:
	$(MAKE) --no-print-directory $(DR25_CHECK_HOLD) reserved-track-drc VIEW_DEF=$(DR25_PNR)/final.def \
	    CHECK_DIR=$(DR25_CHECK_DIR)

dr25-check-floorplan:
	$(MAKE) --no-print-directory $(DR25_CHECK_HOLD) check-floorplan FLOORPLAN_DEF=$(DR25_PNR)/final.def \
	    FLOORPLAN_CHAINS=$(DR25_CHAIN_LIST)

dr25-block-figures: dr25-source
	$(MAKE) --no-print-directory $(DR25_CHECK_HOLD) block-figures FIGURE_DEF=$(DR25_PNR)/final.def \
	    FIGURE_DIR=$(DR25_CHECK_DIR)/figures FIGURE_SDC=$(GRADE_SDC) FIGURE_DESIGN=$(DR25_DIR)/design.json

dr25-loadless-drivers:
	$(MAKE) --no-print-directory loadless-drivers LOADLESS_DEF=$(DR25_PNR)/final.def CHECK_DIR=$(DR25_CHECK_DIR)

# Read the minimum clk_la period from the committed slow model, which must meet the grade
dr25-model-period:
	python3 scripts/liberty_min_period.py --lib $(DR25_HANDOFF_DIR)/$(TOP)_slow.lib --clock clk_la \
	    --max-ps $(shell python3 -c 'print(round($(GRADE_PERIOD_NS) * 1000, 1))')

# Trace the 1.3 netlist, which must give the chain list of the release flow exactly, then show that the
# tracer fails a broken link and a loop
dr25-trace-chains-1.3:
	$(MAKE) --no-print-directory trace-chains-bad TRACE_NETLIST=$(COMPARE_PNR)/final.v \
	    TRACE_CHAINS=$(DR25_CHECK_DIR)/trace_1.3/scan_chains.txt CHECK_DIR=$(DR25_CHECK_DIR)/trace_1.3
	@cmp $(DR25_CHECK_DIR)/trace_1.3/scan_chains.txt $(PNR_DIR)/scan_chains.txt || \
	    { echo "dr25-trace-chains-1.3: FAIL, the traced 1.3 chains differ from $(PNR_DIR)/scan_chains.txt"; exit 1; }
	@echo "dr25-trace-chains-1.3: the traced 1.3 chains equal $(PNR_DIR)/scan_chains.txt"
