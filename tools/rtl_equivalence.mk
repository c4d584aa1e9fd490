# Equivalence of two versions of the RTL, register by register

RTL_EQ_DIR ?= $(BUILD)/rtl_equivalence
RTL_EQ_GOLDEN ?=
RTL_EQ_CANDIDATE ?=
RTL_EQ_BUDGET_S ?= 1800

.PHONY: rtl-equivalence

# Write one side as a flat reference of word-level cells, then lower it to single-bit cells: side, RTL files.
# The checker takes word-level cells in the golden alone, so both sides are lowered alike, which keeps every
# register under its RTL name. The candidate's unknown values become 0, and the golden keeps its own as free,
# so the proof still shows that no unknown value of the golden reaches a register or an output.
define rtl_eq_side
@$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) -G CMP_PER_PORT=$(CMP_PER_PORT) \
    --threads $(TOOL_THREADS) --findings $(RTL_EQ_DIR)/$(1).findings -o $(RTL_EQ_DIR)/$(1)_ref.v $(2) \
    > $(RTL_EQ_DIR)/$(1)_ref.log 2>&1 || { tail -20 $(RTL_EQ_DIR)/$(1)_ref.log; exit 1; }
@yosys -q -l $(RTL_EQ_DIR)/$(1)_lower.log -p "read_verilog -icells $(RTL_EQ_DIR)/$(1)_ref.v; hierarchy -top $(TOP); \
    techmap; $(if $(filter candidate,$(1)),setundef -zero;) write_verilog -noexpr -noattr $(RTL_EQ_DIR)/inputs/$(1).v" \
    > /dev/null || { tail -20 $(RTL_EQ_DIR)/$(1)_lower.log; exit 1; }
@cp $(RTL_EQ_DIR)/$(1)_ref.v.boxes $(RTL_EQ_DIR)/inputs/$(1).v.boxes
endef

# Prove RTL_EQ_CANDIDATE equal to RTL_EQ_GOLDEN from the first cycle, each register paired with the one of
# its own name. The checker pairs registers by name and then by behaviour, so the report is read for any
# pair that it had to find by behaviour and for any register left without a partner.
rtl-equivalence:
	@test -n "$(RTL_EQ_GOLDEN)" && test -n "$(RTL_EQ_CANDIDATE)" \
	    || { echo "rtl-equivalence: set RTL_EQ_GOLDEN and RTL_EQ_CANDIDATE"; exit 1; }
	@rm -rf $(RTL_EQ_DIR) && mkdir -p $(RTL_EQ_DIR)/inputs
	@echo "rtl-equivalence: $(words $(RTL_EQ_CANDIDATE)) candidate files against $(words $(RTL_EQ_GOLDEN)) golden files"
	$(call rtl_eq_side,golden,$(RTL_EQ_GOLDEN))
	$(call rtl_eq_side,candidate,$(RTL_EQ_CANDIDATE))
	@{ echo "input_paths:"; \
	   echo "  - ['inputs/golden.v', 'inputs/golden.v.boxes']"; \
	   echo "  - ['inputs/candidate.v', 'inputs/golden.v.boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: [$(EQ_LIB_LIST)]"; \
	   echo "registers: paired"; \
	   echo "golden_x: free"; \
	   echo "fine_cells: both"; \
	   echo "clock: ['clk_la', 'clk_ring']"; \
	   echo "control_rule: off"; \
	   echo "threads: $(TOOL_THREADS)"; \
	   echo "budget_wall_s: $(RTL_EQ_BUDGET_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'run.log'"; } > $(RTL_EQ_DIR)/job.yaml
	cd "$$(realpath $(RTL_EQ_DIR))" && $(EQUIV_TOOL) --config job.yaml > result.txt 2>&1; echo $$? > status
	@python3 tools/eq_report.py --status $$(cat $(RTL_EQ_DIR)/status) $(RTL_EQ_DIR)/report.json
