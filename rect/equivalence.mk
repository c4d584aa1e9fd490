# Equivalence of the 2.0 RTL with the 1.5 RTL

RECT_EQUIV = $(RECT_DIR)/equiv
RECT_EQUIV_FAULT = $(RECT_DIR)/equiv_fault

.PHONY: rect-rtl-equivalence rect-rtl-equivalence-bad

# Prove the 2.0 RTL equal to the 1.5 RTL, register by register under the same names
rect-rtl-equivalence: rect-source rect-ref15
	$(MAKE) --no-print-directory rtl-equivalence RTL_EQ_DIR=$(RECT_EQUIV) RTL_EQ_GOLDEN="$(RECT_REF15_RTL)" \
	    RTL_EQ_CANDIDATE="$(RECT_RTL)"

# Plant the wrong compare term in a copy of the 2.0 RTL, and require the proof to find the flags that differ
rect-rtl-equivalence-bad: rect-source rect-ref15
	@rm -rf $(RECT_EQUIV_FAULT)/rtl && mkdir -p $(RECT_EQUIV_FAULT)
	@cp -r $(RECT_SRC)/rtl $(RECT_EQUIV_FAULT)/
	@patch --no-backup-if-mismatch -s $(RECT_EQUIV_FAULT)/rtl/ela_limit_compare.sv < $(RECT_PROOF_PATCH)
	@echo "rect-rtl-equivalence-bad: $(RECT_PROOF_PATCH) planted in $(RECT_EQUIV_FAULT)/rtl, which must fail"
	@$(MAKE) --no-print-directory rtl-equivalence RTL_EQ_DIR=$(RECT_EQUIV_FAULT)/run RTL_EQ_GOLDEN="$(RECT_REF15_RTL)" \
	    RTL_EQ_CANDIDATE="$(patsubst $(RECT_SRC)/%,$(RECT_EQUIV_FAULT)/%,$(RECT_RTL))" > $(RECT_EQUIV_FAULT)/run.log 2>&1; \
	    status=$$?; cat $(RECT_EQUIV_FAULT)/run.log; \
	    [ $$status -ne 0 ] \
	    && grep -q "^rtl-equivalence: NOT EQUIVALENT at [0-9]* points: u_sequencer.counter_flag" $(RECT_EQUIV_FAULT)/run.log \
	    || { echo "rect-rtl-equivalence-bad: FAILED, the planted term did not fail the proof at the flags"; exit 1; }
	@echo "rect-rtl-equivalence-bad: PASSED, the proof fails at the limit flags"
