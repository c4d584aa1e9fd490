# Four-state reset simulation

XPROP_DIR := $(BUILD)/xprop
XPROP_BENCH := tests/xprop/xprop_tb.sv
XPROP_NETLIST ?= $(SYNTH_NETLIST)
XPROP_MACRO_MODEL := sim/fakeram_256x128.sv
XPROP_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XPROP_CELL_MODELS := $(wildcard $(XPROP_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(XPROP_CELL_DIR)/empty.v
XPROP_GATE_MODEL := $(wildcard $(XPROP_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_*.v)
XPROP_SIM := $(SIM_TOOL) sim --threads $(TOOL_THREADS) --top xprop_tb

.PHONY: xprop xprop-rtl xprop-netlist

xprop: xprop-rtl xprop-netlist

# Run the RTL, with the kit's model of the instantiated clock gate
xprop-rtl:
	@mkdir -p $(XPROP_DIR)
	@echo "xprop: RTL"
	@$(XPROP_SIM) $(XPROP_BENCH) $(RTL_FILES) $(XPROP_MACRO_MODEL) $(XPROP_GATE_MODEL) \
	    > $(XPROP_DIR)/rtl.log 2>&1; status=$$?; grep "^xprop\|ERROR" $(XPROP_DIR)/rtl.log; \
	    grep -q "^xprop: PASS" $(XPROP_DIR)/rtl.log && [ $$status -eq 0 ] || { echo "xprop: RTL run FAILED"; exit 1; }

# The kit models only the RVT cells, so copy them under the LVT and SLVT names for this run
SIM_CELL_DIR := $(XPROP_DIR)/cells

$(SIM_CELL_DIR)/stamp: $(XPROP_CELL_MODELS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@for model in $(XPROP_CELL_MODELS); do \
	    for flavour in R L SL; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/$${flavour}_$$(basename $$model); \
	    done; \
	done
	@touch $@

# Run the netlist from unknown cells, without timing
xprop-netlist: $(XPROP_NETLIST) $(SIM_CELL_DIR)/stamp
	@echo "xprop: netlist $(XPROP_NETLIST)"
	@$(XPROP_SIM) -nospecify $(XPROP_BENCH) $(XPROP_NETLIST) $(XPROP_MACRO_MODEL) $(SIM_CELL_DIR)/*.v \
	    > $(XPROP_DIR)/netlist.log 2>&1; status=$$?; grep "^xprop\|ERROR" $(XPROP_DIR)/netlist.log; \
	    grep -q "^xprop: PASS" $(XPROP_DIR)/netlist.log && [ $$status -eq 0 ] || { echo "xprop: netlist run FAILED"; exit 1; }
