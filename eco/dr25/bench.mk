# Bench of release 1.4 and the ring fix against release 1.3

DR25_READ = python3 -c 'import json; design = json.load(open("$(1)")); bench = design["bench"]; print($(2))'
DR25_RING_RUN := +test=ring
DR25_FIX := $(DR25_DIR)/bench_ring_fix
DR25_WORDS := $(DR25_DIR)/bench_words

# The probes reach into the RTL, so only make's runs of the 1.4 bench on RTL bind them, not sign-off
DR25_PROBES = $(DR25_SRC)/tb/ela_tb_probes.sv

# Error kinds of the ring rule checks, written "ERROR DR-25 read slot: clk_la 3.000 ns, DR-25 sequence, ..."
DR25_KINDS := read slot|read status|write in time|write status|write made|idle read

.PHONY: dr25-bench dr25-bench-base dr25-bench-1.3 dr25-ring-fix dr25-ring-words

# Run every bench entry of a design file at its clk_la period: design file, folder, sources, RTL files, probes
define dr25_entries
@mkdir -p $(2)
@$(call DR25_READ,$(1),"\n".join(bench["plusargs"])) > $(2)/runs.txt
@period=$$($(call DR25_READ,$(1),design["clocks"][0]["period_ns"])); \
	echo "$(notdir $(2)): every entry of $(1) at clk_la $$period ns, bench of $(3)"; \
	$(MAKE) --no-print-directory bench RTL_FILES="$(4)" BENCH_DIR=$(2) \
	    BENCH_FILES="$(addprefix $(3)/,$(BENCH_FILES)) $(5)" BENCH_INC="-I$(3)/tb" BENCH_PERIOD=$$period
endef

# Run the 1.4 bench with its probes on the 1.4 RTL, at the grade's period and at the release period of 1.1
dr25-bench: $(DR25_DIR)/design.json
	$(call dr25_entries,$(DR25_DIR)/design.json,$(DR25_DIR)/bench,$(DR25_SRC),$(DR25_RTL),$(DR25_PROBES))

dr25-bench-base: $(DR25_DIR)/design.json
	$(call dr25_entries,$(DR25_DIR)/design_base.json,$(DR25_DIR)/bench_base,$(DR25_SRC),$(DR25_RTL),$(DR25_PROBES))

# Run the 1.3 bench, unchanged, on the 1.4 RTL at both periods
dr25-bench-1.3: $(DR25_DIR)/design.json
	$(call dr25_entries,$(DR25_DIR)/design.json,$(DR25_DIR)/bench_1.3_grade,$(COMPARE_SRC),$(DR25_RTL))
	$(call dr25_entries,$(DR25_DIR)/design_base.json,$(DR25_DIR)/bench_1.3_base,$(COMPARE_SRC),$(DR25_RTL))

# Run the ring entry of the 1.4 bench alone at the grade's period: folder, RTL files
define dr25_ring_run
@rm -rf $(1)
@mkdir -p $(1)
@$(call DR25_READ,$(DR25_DIR)/design.json,"\n".join(a for a in bench["plusargs"] if a.split()[0] == "$(DR25_RING_RUN)")) \
	    > $(1)/runs.txt
@grep -q . $(1)/runs.txt || { echo "dr25-ring-fix: no $(DR25_RING_RUN) entry in $(DR25_DIR)/design.json"; exit 1; }
@$(MAKE) --no-print-directory bench BENCH_DIR=$(1) BENCH_FILES="$(DR25_BENCH) $(DR25_PROBES)" \
	    BENCH_INC="-I$(DR25_SRC)/tb" RTL_FILES="$(2)" BENCH_PERIOD=$(GRADE_PERIOD_NS) > $(1)/bench.log 2>&1; \
	    echo $$? > $(1)/status; cat $(1)/bench.log
endef

# Count the errors of a log by kind, period and case
define dr25_tally
@sed -n 's/^\[[0-9]*\] ERROR \(DR-25\|R-1\) \([a-z ]*\): clk_la \([0-9.]*\) ns, \([^,]*\),.*/\1 \2 at \3 ns, \4/p' $(1) \
	    | sort | uniq -c
endef

# Require a finished run: the log, the run's summary line and its verdict as the last line
define dr25_finished
@test -s $(1) || { echo "dr25-ring-fix: no log in $(1)"; exit 1; }
@grep -q "ring: [0-9]* errors (" $(1) && [ "$$(tail -n 1 $(1))" = "$(2)" ] \
	    || { echo "dr25-ring-fix: the run in $(1) did not finish with $(2)"; tail -n 3 $(1); exit 1; }
endef

# The 1.4 RTL with five-bit packet numbers, whose numbers wrap while R-1 has replies in flight at 10 ns
DR25_PID5 := $(DR25_FIX)/pid5_rtl
DR25_PID5_RTL = $(patsubst $(DR25_SRC)/rtl/$(TOP).sv,$(DR25_PID5)/$(TOP).sv,$(DR25_RTL))

# Show that the 1.3 RTL fails the ring checks of the 1.4 bench in the DR-25 sequence and nowhere else than in
# those checks, that the 1.4 RTL passes them, and that five-bit packet numbers fail R-1
dr25-ring-fix: $(DR25_DIR)/design.json
	@echo "dr25-ring-fix: $(DR25_RING_RUN) of the 1.4 bench on the 1.3 RTL, which must fail in the DR-25 sequence"
	$(call dr25_ring_run,$(DR25_FIX)/on_1.3,$(COMPARE_RTL))
	@[ "$$(cat $(DR25_FIX)/on_1.3/status)" != 0 ] || { echo "dr25-ring-fix: the 1.4 bench passed on the 1.3 RTL"; exit 1; }
	$(call dr25_finished,$(DR25_FIX)/on_1.3/sim/run1.log,BENCH FAIL)
	$(call dr25_tally,$(DR25_FIX)/on_1.3/sim/run1.log)
	@log=$(DR25_FIX)/on_1.3/sim/run1.log; \
	errors=$$(grep -c "ERROR" $$log); \
	rule=$$(grep -cE "ERROR (DR-25|R-1) ($(DR25_KINDS)): " $$log); \
	sequence=$$(grep -cE "ERROR DR-25 ($(DR25_KINDS)): clk_la [0-9.]+ ns, DR-25 sequence" $$log); \
	echo "dr25-ring-fix: $$errors errors on the 1.3 RTL, $$rule of them ring rule checks, $$sequence in the DR-25 sequence"; \
	[ "$$sequence" -gt 0 ] || { echo "dr25-ring-fix: the DR-25 sequence passed on the 1.3 RTL"; exit 1; }; \
	[ "$$errors" -eq "$$rule" ] || { echo "dr25-ring-fix: other checks failed too"; grep "ERROR" $$log \
	    | grep -vE "ERROR (DR-25|R-1) ($(DR25_KINDS)): " | head -n 10; exit 1; }
	@echo "dr25-ring-fix: $(DR25_RING_RUN) of the 1.4 bench on the 1.4 RTL, which must pass"
	$(call dr25_ring_run,$(DR25_FIX)/on_1.4,$(DR25_RTL))
	@[ "$$(cat $(DR25_FIX)/on_1.4/status)" = 0 ] || { echo "dr25-ring-fix: the 1.4 bench failed on the 1.4 RTL"; exit 1; }
	$(call dr25_finished,$(DR25_FIX)/on_1.4/sim/run1.log,BENCH PASS)
	@grep -E "ring: DR-25: clk_la|DR-27: |DR-28: " $(DR25_FIX)/on_1.4/sim/run1.log | grep -v ERROR
	@grep -q "ring: DR-25: clk_la 10.000 ns: " $(DR25_FIX)/on_1.4/sim/run1.log \
	    && grep -q "ring: DR-25: clk_la 5.400 ns: 9 of 9 one-word reads on an idle node exact" $(DR25_FIX)/on_1.4/sim/run1.log \
	    || { echo "dr25-ring-fix: the run on the 1.4 RTL left out periods of the sweep"; exit 1; }
	@echo "dr25-ring-fix: writing the 1.4 RTL with five-bit packet numbers to $(DR25_PID5)"
	@rm -rf $(DR25_PID5)
	@mkdir -p $(DR25_PID5)
	@sed 's/^  localparam int PID_BITS = 6;$$/  localparam int PID_BITS = 5;/' $(DR25_SRC)/rtl/$(TOP).sv > $(DR25_PID5)/$(TOP).sv
	@[ "$$(diff $(DR25_SRC)/rtl/$(TOP).sv $(DR25_PID5)/$(TOP).sv | grep -c '^>')" -eq 1 ] \
	    || { echo "dr25-ring-fix: PID_BITS = 6 is not set once in $(DR25_SRC)/rtl/$(TOP).sv"; exit 1; }
	@echo "dr25-ring-fix: $(DR25_RING_RUN) of the 1.4 bench on five-bit packet numbers, which must fail R-1 alone"
	$(call dr25_ring_run,$(DR25_FIX)/on_pid5,$(DR25_PID5_RTL))
	@[ "$$(cat $(DR25_FIX)/on_pid5/status)" != 0 ] || { echo "dr25-ring-fix: five-bit packet numbers passed"; exit 1; }
	$(call dr25_finished,$(DR25_FIX)/on_pid5/sim/run1.log,BENCH FAIL)
	$(call dr25_tally,$(DR25_FIX)/on_pid5/sim/run1.log)
	@log=$(DR25_FIX)/on_pid5/sim/run1.log; \
	errors=$$(grep -c "ERROR" $$log); r1=$$(grep -c "ERROR R-1 read slot: " $$log); \
	echo "dr25-ring-fix: $$errors errors with five-bit packet numbers, $$r1 of them R-1 read slot checks"; \
	[ "$$r1" -gt 0 ] && [ "$$(grep -c "ERROR R-1 " $$log)" -eq "$$errors" ] \
	    || { echo "dr25-ring-fix: five-bit packet numbers failed other checks than R-1"; exit 1; }
	@echo "dr25-ring-fix: the 1.4 RTL passes the ring checks that the 1.3 RTL fails"

# Run every entry of the 1.4 bench with a log of ring_out: folder, RTL files, design file
define dr25_words_run
@rm -rf $(1)
@mkdir -p $(1)/words
@$(call DR25_READ,$(3),"\n".join(f"{a} +ring_words=$(1)/words/run{i + 1}.txt" for i, a in enumerate(bench["plusargs"]))) \
	    > $(1)/runs.txt
@period=$$($(call DR25_READ,$(3),design["clocks"][0]["period_ns"])); \
	echo "dr25-ring-words: ring_out of every entry at clk_la $$period ns in $(1)"; \
	$(MAKE) --no-print-directory bench BENCH_DIR=$(1) BENCH_FILES="$(DR25_BENCH) $(DR25_PROBES)" \
	    BENCH_INC="-I$(DR25_SRC)/tb" RTL_FILES="$(2)" BENCH_PERIOD=$$period > $(1)/bench.log 2>&1; cat $(1)/bench.log
endef

# Compare ring_out of the 1.3 and the 1.4 RTL word for word at both periods, in every entry, up to the point
# where the ring entry leaves the part's period. The verdicts of the runs do not count here.
dr25-ring-words: $(DR25_DIR)/design.json
	$(call dr25_words_run,$(DR25_WORDS)/1.3_grade,$(COMPARE_RTL),$(DR25_DIR)/design.json)
	$(call dr25_words_run,$(DR25_WORDS)/1.4_grade,$(DR25_RTL),$(DR25_DIR)/design.json)
	$(call dr25_words_run,$(DR25_WORDS)/1.3_base,$(COMPARE_RTL),$(DR25_DIR)/design_base.json)
	$(call dr25_words_run,$(DR25_WORDS)/1.4_base,$(DR25_RTL),$(DR25_DIR)/design_base.json)
	@failed=0; \
	for period in grade base; do \
	    runs=$$(grep -c . $(DR25_WORDS)/1.4_$$period/runs.txt); \
	    for number in $$(seq 1 $$runs); do \
	        old=$(DR25_WORDS)/1.3_$$period/words/run$$number.txt; new=$(DR25_WORDS)/1.4_$$period/words/run$$number.txt; \
	        args=$$(sed -n "$${number}p" $(DR25_WORDS)/1.4_$$period/runs.txt | sed 's/ +ring_words=.*//'); \
	        if [ ! -s $$old ] || [ ! -s $$new ]; then \
	            echo "dr25-ring-words: FAIL $$period $$args: no ring_out log"; failed=1; \
	        elif cmp -s $$old $$new; then \
	            echo "dr25-ring-words: same $$period $$args ($$(wc -l < $$new) words)"; \
	        else \
	            echo "dr25-ring-words: FAIL $$period $$args: ring_out differs (cycle, valid, word; 1.3 then 1.4)"; \
	            diff $$old $$new | head -n 6; failed=1; \
	        fi; \
	    done; \
	done; \
	exit $$failed
