# Flow and sign-off timing of a routed layout at the grade, endpoint by endpoint

# The release 1.2 layout by default; give CORRELATION_RELEASE=1.3 CORRELATION_PNR=$(COMPARE_PNR) and the
# sign-off run of the 1.3 layout for the other
CORRELATION_RELEASE := 1.2
CORRELATION_PNR := $(GRADE_PNR)
CORRELATION_DIR := $(BUILD)/compare/corr_work_$(CORRELATION_RELEASE)
CORRELATION_REPORTS := $(BUILD)/compare/reports
CORRELATION_REPORT := $(CORRELATION_REPORTS)/correlation_$(CORRELATION_RELEASE).txt
CORRELATION_PATHS_REPORT := $(CORRELATION_REPORTS)/correlation_paths_$(CORRELATION_RELEASE).txt
CORRELATION_FLOW := $(CORRELATION_DIR)/flow_func_endpoints.txt
CORRELATION_PICKS := $(CORRELATION_DIR)/path_endpoints.txt
CORRELATION_ENDS := $(CORRELATION_DIR)/path_ends.tsv
CORRELATION_BOUND_PS := 40

# Sign-off's timing alone on the grade's layout, run by hand with
# signoff run $(GRADE_SIGNOFF_CONFIG) --only timing --out $(CORRELATION_SIGNOFF)
CORRELATION_SIGNOFF := $(SIGNOFF_OUT)/corr_12
CORRELATION_SIGNOFF_SETUP := $(CORRELATION_SIGNOFF)/timing/func/SS/sta.tsv
CORRELATION_SIGNOFF_HOLD := $(CORRELATION_SIGNOFF)/timing/func/FF/sta.tsv
CORRELATION_SIGNOFF_SPEF := $(CORRELATION_SIGNOFF)/parasitics/SS.spef

CORRELATION_LAYOUT := $(CORRELATION_PNR)/final.odb $(CORRELATION_PNR)/5_extract_slow.spef $(CORRELATION_PNR)/5_extract_fast.spef \
    $(GRADE_SDC)
CORRELATION_RUN = CORRELATION_DIR=$(CORRELATION_DIR) TIME_DB=$(CORRELATION_PNR)/final.odb \
    TIME_SPEF_slow=$(CORRELATION_PNR)/5_extract_slow.spef TIME_SPEF_fast=$(CORRELATION_PNR)/5_extract_fast.spef $(GRADE_TIME_RUN)

.PHONY: compare-correlation
compare-correlation: $(CORRELATION_REPORT) $(CORRELATION_PATHS_REPORT)

# Hash the layout and the grade's timing, so that the flow is timed again only when they change
# The layout is not rebuilt from here. The correlation holds for the files that make grade left.
$(CORRELATION_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(CORRELATION_LAYOUT); do \
	    test -f $$file || { echo "compare-correlation: $$file is missing, run make grade first"; exit 1; }; done
	@sha256sum $(CORRELATION_LAYOUT) $(GRADE_TIMING) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Time every endpoint with the flow's timer, as the grade's timing does
$(CORRELATION_FLOW): $(CORRELATION_DIR)/inputs.sha256 eco/compare/correlation_endpoints.tcl
	MODE=func $(CORRELATION_RUN) -log $(CORRELATION_DIR)/flow_endpoints.log eco/compare/correlation_endpoints.tcl

# Put both timers' slacks side by side and pick each family's worst path
$(CORRELATION_PICKS): $(CORRELATION_REPORT) ;
$(CORRELATION_REPORT): $(CORRELATION_FLOW) $(CORRELATION_PNR)/reports/final_func_endpoints.txt \
    $(CORRELATION_SIGNOFF_SETUP) $(CORRELATION_SIGNOFF_HOLD) eco/compare/correlation.py
	@mkdir -p $(CORRELATION_REPORTS)
	python3 eco/compare/correlation.py table --flow $(CORRELATION_FLOW) \
	    --flow-report $(CORRELATION_PNR)/reports/final_func_endpoints.txt --signoff-setup $(CORRELATION_SIGNOFF_SETUP) \
	    --signoff-hold $(CORRELATION_SIGNOFF_HOLD) --bound $(CORRELATION_BOUND_PS) --picks $(CORRELATION_PICKS) \
	    --release $(CORRELATION_RELEASE) \
	    --report $(CORRELATION_REPORT)

# Time each picked path with both timers' wires, with and without the derates
$(CORRELATION_ENDS): $(CORRELATION_PICKS) $(CORRELATION_SIGNOFF_SPEF) eco/compare/correlation_paths.tcl
	MODE=func CORRELATION_PICKS=$(CORRELATION_PICKS) CORRELATION_SPEF_signoff=$(CORRELATION_SIGNOFF_SPEF) \
	    $(CORRELATION_RUN) -log $(CORRELATION_DIR)/paths.log eco/compare/correlation_paths.tcl

$(CORRELATION_PATHS_REPORT): $(CORRELATION_ENDS) $(CORRELATION_REPORT) eco/compare/correlation.py
	python3 eco/compare/correlation.py paths --picks $(CORRELATION_PICKS) --ends $(CORRELATION_ENDS) \
	    --signoff-setup $(CORRELATION_SIGNOFF_SETUP) --report $@
