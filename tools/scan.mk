# Scan shift simulation

SCAN_SIM_DIR := $(BUILD)/xprop/scan
SCAN_NETLIST ?= $(BUILD)/pnr/final.v
SCAN_CHAINS ?= $(BUILD)/pnr/scan_chains.txt
SCAN_BENCH := tests/scan/scan_shift_tb.sv

.PHONY: scan-sim

# Shift a pattern through all 21 chains of the stitched netlist, from unknown cells and without timing
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD)/xprop/cells/stamp
	@mkdir -p $(SCAN_SIM_DIR)
	@echo "scan-sim: $(SCAN_NETLIST) with the chains of $(SCAN_CHAINS)"
	@$(SIM_TOOL) sim --threads $(TOOL_THREADS) -nospecify --top scan_shift_tb $(SCAN_BENCH) $(SCAN_NETLIST) \
	    $(XPROP_MACRO_MODEL) $(SIM_CELL_DIR)/*.v +chains=$(SCAN_CHAINS) \
	    > $(SCAN_SIM_DIR)/sim.log 2>&1; status=$$?; grep "^scan\|ERROR" $(SCAN_SIM_DIR)/sim.log; \
	    grep -q "^scan: PASS" $(SCAN_SIM_DIR)/sim.log && [ $$status -eq 0 ] || { echo "scan-sim: FAILED"; exit 1; }
