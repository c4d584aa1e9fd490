# Patched bench on the release 1.0 RTL

# eco.mk is read after this fragment, so these names expand only when used
ECO_FROZEN_BENCH = $(ECO_DIR)/bench_on_1.0
ECO_FROZEN_LOG = $(ECO_FROZEN_BENCH)/sim/run1.log

.PHONY: eco-bench-on-1.0

# Show that the patched test=ring fails on the frozen RTL, and only on its DR-24 checks
eco-bench-on-1.0: eco-source
	@mkdir -p $(ECO_FROZEN_BENCH)
	@echo "eco-bench-on-1.0: test=ring of the patched bench on the release 1.0 RTL, which must fail on DR-24"
	@$(call BENCH_READ,"\n".join(a for a in bench["plusargs"] if a.split()[0] == "+test=ring")) \
	    > $(ECO_FROZEN_BENCH)/runs.txt
	@if $(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_FROZEN_BENCH) \
	    BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))" BENCH_INC="-I$(ECO_SRC)/tb" \
	    > $(ECO_FROZEN_BENCH)/bench.log 2>&1; then \
	    cat $(ECO_FROZEN_BENCH)/bench.log; echo "eco-bench-on-1.0: the patched bench passed on the 1.0 RTL"; exit 1; fi
	@test -s $(ECO_FROZEN_LOG) || { echo "eco-bench-on-1.0: no log in $(ECO_FROZEN_LOG)"; exit 1; }
	@grep "ERROR" $(ECO_FROZEN_LOG) || true
	@tail -n 1 $(ECO_FROZEN_LOG)
# Require a finished run whose every error is a DR-24 check
	@errors=$$(grep -c "ERROR" $(ECO_FROZEN_LOG)); dr24=$$(grep -c "ERROR DR-24: " $(ECO_FROZEN_LOG)); \
	echo "eco-bench-on-1.0: $$errors errors, $$dr24 of them DR-24 checks"; \
	[ "$$(tail -n 1 $(ECO_FROZEN_LOG))" = "BENCH FAIL" ] || { echo "eco-bench-on-1.0: the run did not finish"; exit 1; }; \
	[ "$$errors" -gt 0 ] && [ "$$errors" -eq "$$dr24" ] || { echo "eco-bench-on-1.0: other checks failed too"; exit 1; }
	@echo "eco-bench-on-1.0: the 1.0 RTL fails the DR-24 checks of the patched bench, and no other"
