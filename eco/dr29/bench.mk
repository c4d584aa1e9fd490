# Bench of release 1.5 and the read-status fix against release 1.4

DR29_RING_RUN := +test=ring
DR29_FIX = $(DR29_DIR)/bench_read_fix

# The 1.4 probes come with the copied bench, and only make's runs on RTL bind them
DR29_PROBES = $(DR29_SRC)/tb/ela_tb_probes.sv

# The case and the periods at which the 1.4 RTL must fail the DR-29 checks
DR29_CASE := DR-29 read on an idle node
DR29_FAIL_PERIODS := 3.000 6.300 10.000

.PHONY: dr29-bench dr29-bench-base dr29-read-fix

# Run the 1.5 bench with its probes on the 1.5 RTL, at the grade's period and at the release period of 1.1
dr29-bench: dr29-source
	$(call dr25_entries,$(DR29_DIR)/design.json,$(DR29_DIR)/bench,$(DR29_SRC),$(DR29_RTL),$(DR29_PROBES))

dr29-bench-base: dr29-source
	$(call dr25_entries,$(DR29_DIR)/design_base.json,$(DR29_DIR)/bench_base,$(DR29_SRC),$(DR29_RTL),$(DR29_PROBES))

# Run the ring entry of the 1.5 bench alone at the grade's period: folder, RTL files
define dr29_ring_run
@rm -rf $(1)
@mkdir -p $(1)
@$(call DR25_READ,$(DR29_DIR)/design.json,"\n".join(a for a in bench["plusargs"] if a.split()[0] == "$(DR29_RING_RUN)")) \
	    > $(1)/runs.txt
@grep -q . $(1)/runs.txt || { echo "dr29-read-fix: no $(DR29_RING_RUN) entry in $(DR29_DIR)/design.json"; exit 1; }
@$(MAKE) --no-print-directory bench BENCH_DIR=$(1) BENCH_FILES="$(DR29_BENCH) $(DR29_PROBES)" \
	    BENCH_INC="-I$(DR29_SRC)/tb" RTL_FILES="$(2)" BENCH_PERIOD=$(GRADE_PERIOD_NS) > $(1)/bench.log 2>&1; \
	    echo $$? > $(1)/status; cat $(1)/bench.log
endef

# Require a finished run: the log, the run's summary line and its verdict as the last line
define dr29_finished
@test -s $(1) || { echo "dr29-read-fix: no log in $(1)"; exit 1; }
@grep -q "ring: [0-9]* errors (" $(1) && [ "$$(tail -n 1 $(1))" = "$(2)" ] \
	    || { echo "dr29-read-fix: the run in $(1) did not finish with $(2)"; tail -n 3 $(1); exit 1; }
endef

# Show that the 1.4 RTL fails the ring entry of the 1.5 bench in its DR-29 checks and nowhere else, with the
# DR-29 case failing at 3.0, 6.3 and 10 ns, and that the 1.5 RTL passes it
dr29-read-fix: dr29-source
	@echo "dr29-read-fix: $(DR29_RING_RUN) of the 1.5 bench on the 1.4 RTL, which must fail in the DR-29 checks"
	$(call dr29_ring_run,$(DR29_FIX)/on_1.4,$(DR25_RTL))
	@[ "$$(cat $(DR29_FIX)/on_1.4/status)" != 0 ] || { echo "dr29-read-fix: the 1.5 bench passed on the 1.4 RTL"; exit 1; }
	$(call dr29_finished,$(DR29_FIX)/on_1.4/sim/run1.log,BENCH FAIL)
	@sed -n 's/^\[[0-9]*\] ERROR DR-29 \([a-z ]*\): clk_la \([0-9.]*\) ns, \([^,]*\),.*/DR-29 \1 at \2 ns, \3/p' \
	    $(DR29_FIX)/on_1.4/sim/run1.log | sort | uniq -c
	@log=$(DR29_FIX)/on_1.4/sim/run1.log; \
	errors=$$(grep -c "ERROR" $$log); \
	rule=$$(grep -c "ERROR DR-29 read status: " $$log); \
	directed=$$(grep -c "ERROR DR-29 read status: clk_la [0-9.]* ns, $(DR29_CASE)" $$log); \
	echo "dr29-read-fix: $$errors errors on the 1.4 RTL, $$rule of them DR-29 read status checks, $$directed in the DR-29 case"; \
	for period in $(DR29_FAIL_PERIODS); do \
	    grep -q "ERROR DR-29 read status: clk_la $$period ns, $(DR29_CASE)" $$log \
	        || { echo "dr29-read-fix: the DR-29 case passed at clk_la $$period ns on the 1.4 RTL"; exit 1; }; \
	done; \
	[ "$$errors" -eq "$$rule" ] || { echo "dr29-read-fix: other checks failed too"; grep "ERROR" $$log \
	    | grep -v "ERROR DR-29 read status: " | head -n 10; exit 1; }
	@echo "dr29-read-fix: $(DR29_RING_RUN) of the 1.5 bench on the 1.5 RTL, which must pass"
	$(call dr29_ring_run,$(DR29_FIX)/on_1.5,$(DR29_RTL))
	@[ "$$(cat $(DR29_FIX)/on_1.5/status)" = 0 ] || { echo "dr29-read-fix: the 1.5 bench failed on the 1.5 RTL"; exit 1; }
	$(call dr29_finished,$(DR29_FIX)/on_1.5/sim/run1.log,BENCH PASS)
	@grep -E "ring: DR-29: clk_la" $(DR29_FIX)/on_1.5/sim/run1.log
	@for period in 1.200 1.660 3.000 5.000 10.000 6.300; do \
	    grep -q "ring: DR-29: clk_la $$period ns: reads on an idle node" $(DR29_FIX)/on_1.5/sim/run1.log \
	        || { echo "dr29-read-fix: the run on the 1.5 RTL left out the DR-29 reads at $$period ns"; exit 1; }; \
	done
	@echo "dr29-read-fix: the 1.5 RTL passes the DR-29 checks that the 1.4 RTL fails"
