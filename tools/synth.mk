# Synthesis

CMP_PER_PORT ?= 8
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SDC := constraints/$(TOP).sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256

.PHONY: synth synth-report FORCE

synth: $(SYNTH_NETLIST) synth-report

# Hash the inputs and the tool version, and touch the stamp only when the hash changes
$(SYNTH_STAMP): FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_SDC) tools/synth.mk; \
	   echo "CMP_PER_PORT $(CMP_PER_PORT)"; \
	   $(SYNTH_TOOL) --version; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "synth: inputs changed"; fi

# Run synthesis into a scratch folder and move the results in once it has passed
$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@echo "synth: running $(SYNTH_TOOL) on $(words $(RTL_FILES)) files"
	@rm -rf $(SYNTH_DIR)/run && mkdir -p $(SYNTH_DIR)/run
	$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run/record.json $(SYNTH_SCRIPT) \
	    $(SYNTH_DIR)/run $(CMP_PER_PORT) $(TOOL_THREADS) $(SYNTH_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/run/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/run/synth.log; exit 1; }
	@rm -rf $(SYNTH_DIR)/stages
	@mv $(SYNTH_DIR)/run/stages $(SYNTH_DIR)/stages
	@for file in $(SYNTH_DIR)/run/*; do mv -f $$file $(SYNTH_DIR)/; done
	@rmdir $(SYNTH_DIR)/run
	@echo "synth: wrote $@"

# Summarize cells, area, threshold flavours and slack
synth-report: $(SYNTH_NETLIST)
	@python3 tools/synth_summary.py $(SYNTH_DIR) > $(SYNTH_DIR)/summary.txt; status=$$?; \
	    cat $(SYNTH_DIR)/summary.txt; exit $$status

FORCE:
