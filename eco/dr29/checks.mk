# Own checks of release 1.5

DR29_PNR ?= $(BUILD)/dr29/pnr
DR29_CHECK_DIR ?= $(BUILD)/dr29/checks
DR29_CHAIN_LIST ?= $(DR29_PNR)/scan_chains.txt
DR29_HANDOFF_DIR ?= views/1.5

# Hold the 1.5 layout and chain list as they stand, and the layouts of releases 1.1 to 1.4 behind them,
# in the calls of make below that set RTL_FILES
DR29_CHECK_HOLD = $(DR25_CHECK_HOLD) $(foreach file,final.v final.def final.odb final.gds,-o $(DR29_PNR)/$(file)) \
    -o $(DR29_CHAIN_LIST)

.PHONY: dr29-own-checks dr29-xprop dr29-xprop-rtl dr29-scan-sim dr29-chain-list dr29-rule-report \
    dr29-reserved-track-drc dr29-check-floorplan dr29-block-figures dr29-loadless-drivers dr29-model-period

# Run the project's own checks on the 1.5 layout, which is read as it stands
dr29-own-checks: dr29-xprop dr29-scan-sim dr29-chain-list dr29-rule-report dr29-reserved-track-drc \
    dr29-check-floorplan dr29-block-figures dr29-loadless-drivers dr29-model-period dr29-flow-gate \
    dr29-shift-links-bad

dr29-xprop: dr29-source
	$(MAKE) --no-print-directory $(DR29_CHECK_HOLD) xprop XPROP_DIR=$(DR29_CHECK_DIR)/xprop RTL_FILES="$(DR29_RTL)" \
	    XPROP_NETLIST=$(DR29_PNR)/final.v

# Run the 1.5 RTL alone, which needs no layout
dr29-xprop-rtl: dr29-source
	$(MAKE) --no-print-directory xprop-rtl XPROP_DIR=$(DR29_CHECK_DIR)/xprop RTL_FILES="$(DR29_RTL)"

# Shift through all 21 chains with the chain list of the ECO
dr29-scan-sim:
	$(MAKE) --no-print-directory $(DR29_CHECK_HOLD) scan-sim SCAN_SIM_DIR=$(DR29_CHECK_DIR)/scan \
	    SCAN_NETLIST=$(DR29_PNR)/final.v SCAN_CHAINS=$(DR29_CHAIN_LIST)

# Trace the chains of the 1.5 netlist and compare them with the ECO's list and with that of release 1.4, since
# the edit adds no flop and the hold buffers keep every link
dr29-chain-list:
	$(MAKE) --no-print-directory trace-chains TRACE_NETLIST=$(DR29_PNR)/final.v \
	    TRACE_CHAINS=$(DR29_CHECK_DIR)/scan_chains_traced.txt
	@cmp -s $(DR29_CHECK_DIR)/scan_chains_traced.txt $(DR29_CHAIN_LIST) || \
	    { diff $(DR29_CHECK_DIR)/scan_chains_traced.txt $(DR29_CHAIN_LIST) | head -10; \
	      echo "dr29-chain-list: FAIL, the traced chains differ from $(DR29_CHAIN_LIST)"; exit 1; }
	@cmp -s $(DR29_CHAIN_LIST) $(DR25_CHAIN_LIST) || \
	    { diff $(DR29_CHAIN_LIST) $(DR25_CHAIN_LIST) | head -10; \
	      echo "dr29-chain-list: FAIL, the chains differ from those of release 1.4 in $(DR25_CHAIN_LIST)"; exit 1; }
	@echo "dr29-chain-list: the traced chains equal $(DR29_CHAIN_LIST) and those of release 1.4"

dr29-rule-report:
	$(MAKE) --no-print-directory $(DR29_CHECK_HOLD) rule-report rule-report-planted RULE_DEF=$(DR29_PNR)/final.def \
	    CHECK_DIR=$(DR29_CHECK_DIR)

dr29-reserved-track-drc:
	$(MAKE) --no-print-directory $(DR29_CHECK_HOLD) reserved-track-drc VIEW_DEF=$(DR29_PNR)/final.def \
	    CHECK_DIR=$(DR29_CHECK_DIR)

dr29-check-floorplan:
	$(MAKE) --no-print-directory $(DR29_CHECK_HOLD) check-floorplan FLOORPLAN_DEF=$(DR29_PNR)/final.def \
	    FLOORPLAN_CHAINS=$(DR29_CHAIN_LIST)

dr29-block-figures: dr29-source
	$(MAKE) --no-print-directory $(DR29_CHECK_HOLD) block-figures FIGURE_DEF=$(DR29_PNR)/final.def \
	    FIGURE_DIR=$(DR29_CHECK_DIR)/figures FIGURE_SDC=$(DR29_SDC) FIGURE_DESIGN=$(DR29_DIR)/design.json

dr29-loadless-drivers:
	$(MAKE) --no-print-directory loadless-drivers LOADLESS_DEF=$(DR29_PNR)/final.def CHECK_DIR=$(DR29_CHECK_DIR)

# Read the minimum clk_la period from the slow model of the hand-off views, which must meet the grade
dr29-model-period:
	python3 scripts/liberty_min_period.py --lib $(DR29_HANDOFF_DIR)/$(TOP)_slow.lib --clock clk_la \
	    --max-ps $(shell python3 -c 'print(round($(GRADE_PERIOD_NS) * 1000, 1))')
