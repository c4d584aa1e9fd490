# Proof of the limit compare tree

RECT_PROOF = $(RECT_DIR)/proof
RECT_PROOF_FAULT = $(RECT_DIR)/proof_fault
RECT_PROOF_PATCH := tests/faults/limit_compare_wrong_term.patch

.PHONY: rect-compare-proof rect-compare-proof-bad

# Run one task of the compare proof on z3 and print its verdict: task
define rect_proof
@cd formal && sby -f --prefix $(CURDIR)/$(RECT_PROOF) limit_compare.sby $(1) > $(CURDIR)/$(RECT_PROOF)_$(1).log 2>&1; \
    echo $$? > $(CURDIR)/$(RECT_PROOF)_$(1).status
@grep -E "Assert failed|returned|summary: successful|DONE" $(RECT_PROOF)_$(1).log | sed 's/^SBY *[0-9:]* \[[^]]*\] /    /'
@grep -qE '^ +1 +[$$]assert$$' $(RECT_PROOF)_$(1)/model/design_smt2.log || \
    { echo "rect-compare-proof: the model of task $(1) does not hold the one assertion"; exit 1; }
endef

# Prove the tree equal to count >= limit for every pair of 32-bit inputs
rect-compare-proof: rect-source
	@echo "rect-compare-proof: $(RECT_SRC)/rtl/ela_limit_compare.sv against count >= limit"
	$(call rect_proof,prove)
	@[ "$$(cat $(RECT_PROOF)_prove.status)" = 0 ] && grep -q "DONE (PASS, rc=0)" $(RECT_PROOF)_prove.log \
	    && grep -q "successful proof by k-induction" $(RECT_PROOF)_prove.log \
	    || { echo "rect-compare-proof: FAILED, see $(RECT_PROOF)_prove.log"; exit 1; }
	@echo "rect-compare-proof: PASSED"

# Plant a greater term stuck at 0 in a copy of the tree, and require the proof to fail on the assertion
rect-compare-proof-bad: rect-source
	@rm -rf $(RECT_PROOF_FAULT) && mkdir -p $(RECT_PROOF_FAULT)
	@cp $(RECT_SRC)/rtl/ela_limit_compare.sv $(RECT_PROOF_FAULT)/
	@patch --no-backup-if-mismatch -s $(RECT_PROOF_FAULT)/ela_limit_compare.sv < $(RECT_PROOF_PATCH)
	@echo "rect-compare-proof-bad: $(RECT_PROOF_PATCH) planted in $(RECT_PROOF_FAULT), which must fail"
	$(call rect_proof,planted)
	@[ "$$(cat $(RECT_PROOF)_planted.status)" = 2 ] && grep -q "DONE (FAIL, rc=2)" $(RECT_PROOF)_planted.log \
	    && grep -q "Assert failed in limit_compare_check: .*limit_compare_check.sv:" $(RECT_PROOF)_planted.log \
	    || { echo "rect-compare-proof-bad: FAILED, the planted tree did not fail on the assertion"; exit 1; }
	@python3 formal/compare_trace.py $(RECT_PROOF)_planted/engine_0/trace.vcd > $(RECT_PROOF)_planted.trace 2>&1; \
	    status=$$?; cat $(RECT_PROOF)_planted.trace; \
	    [ $$status -eq 0 ] && grep -q "highest differing bit 24$$" $(RECT_PROOF)_planted.trace \
	    || { echo "rect-compare-proof-bad: FAILED, the counterexample does not reach the planted bit"; exit 1; }
	@echo "rect-compare-proof-bad: PASSED, the proof fails on the planted term"
