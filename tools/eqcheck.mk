# Equivalence of the last netlist with the RTL

EQ_DIR := $(BUILD)/eqcheck
EQ_NETLIST ?= $(if $(wildcard $(BUILD)/pnr/final.v),$(BUILD)/pnr/final.v,$(SYNTH_NETLIST))
EQ_BUDGET_S ?= 3600
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(sort $(wildcard $(foreach vt,LVT SLVT RVT,$(EQ_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
           $(EQ_LIB_DIR)/fakeram_256x128.lib
EQ_REMOVED_PORTS := scan_out
EQ_EMPTY :=
EQ_COMMA := ,
EQ_LIB_LIST := $(subst $(EQ_EMPTY) $(EQ_EMPTY),$(EQ_COMMA) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))

.PHONY: eqcheck equivalence

# Name the check by what it proves, for fragments outside this folder
equivalence: eqcheck

# Prove the netlist equal to the RTL in functional mode, with scan held off and its outputs left out
# The checker refuses paths through links and inputs in its own folder, so it runs in the resolved
# folder with everything it reads in inputs/ below it.
eqcheck: $(BUILD)/synth/$(TOP).v
	@test -f $(EQ_NETLIST) || { echo "eqcheck: no netlist $(EQ_NETLIST)"; exit 1; }
	@echo "eqcheck: $(EQ_NETLIST) against the RTL at CMP_PER_PORT = $(CMP_PER_PORT)"
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/inputs
	$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) -G CMP_PER_PORT=$(CMP_PER_PORT) \
	    $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port)) --threads $(TOOL_THREADS) \
	    --findings $(EQ_DIR)/inputs/ref.findings -o $(EQ_DIR)/inputs/ref.v $(RTL_FILES) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@python3 tools/strip_ports.py --top $(TOP) $(foreach port,$(EQ_REMOVED_PORTS),--port $(port)) \
	    $(EQ_NETLIST) $(EQ_DIR)/inputs/net.v
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/inputs/stages
	@if grep -q '^x ' $(EQ_DIR)/inputs/ref.findings; then \
	    echo "eqcheck: the RTL leaves values unknown, so they may take any value in the netlist:"; \
	    grep '^x \|^warning.*gives x' $(EQ_DIR)/inputs/ref.findings | sed 's/^/    /'; \
	    echo dont_care > $(EQ_DIR)/golden_x; \
	else \
	    echo free > $(EQ_DIR)/golden_x; \
	fi
	@{ echo "input_paths:"; \
	   echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	   echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: [$(EQ_LIB_LIST)]"; \
	   echo "mode: replace"; \
	   echo "golden_x: $$(cat $(EQ_DIR)/golden_x)"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk_la', 'clk_ring']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['inputs/stages']"; \
	   echo "threads: $(TOOL_THREADS)"; \
	   echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'run.log'"; } > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQUIV_TOOL) --config job.yaml > result.txt 2>&1; \
	    status=$$?; tail -15 result.txt; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: FAILED with exit $$status"; exit 1; fi
	@echo "eqcheck: PASSED"
