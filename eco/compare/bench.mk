# Bench of release 1.3 and its DR-26 mutant

COMPARE_DIR := $(BUILD)/compare
COMPARE_SRC := $(COMPARE_DIR)/src
COMPARE_PATCHES := $(sort $(wildcard eco/compare/*.patch))
COMPARE_STAMP := $(COMPARE_SRC)/inputs.sha256
COMPARE_RTL = $(addprefix $(COMPARE_SRC)/,$(RTL_FILES))
COMPARE_READ = python3 -c 'import json; bench = json.load(open("$(COMPARE_DIR)/design.json"))["bench"]; print($(1))'

.PHONY: compare-source compare-bench compare-mutant

compare-source: $(COMPARE_DIR)/design.json

# Hash the patched sources of release 1.1 and the patches of 1.3, and copy and patch again only when the hash changes
$(COMPARE_STAMP): $(ECO_DIR)/design.json FORCE
	@mkdir -p $(@D)
	@{ sha256sum $$(find $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) -type f | sort) $(COMPARE_PATCHES) \
	    eco/eco_design.py eco/$(GRADE)/grade_design.py; echo "clk_la $(GRADE_PERIOD_NS)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "compare: sources or patches changed"; fi

# Copy the patched 1.1 sources and apply every patch of release 1.3. The design file at the release period
# of 1.1 is kept beside the grade's.
$(COMPARE_DIR)/design_base.json $(COMPARE_DIR)/design.json &: $(COMPARE_STAMP)
	@find $(COMPARE_SRC) -mindepth 1 -maxdepth 1 ! -name $(notdir $(COMPARE_STAMP)) -exec rm -rf {} +
	@cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(COMPARE_SRC)/
	@for patch in $(COMPARE_PATCHES); do \
	    echo "compare: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(COMPARE_SRC) < $$patch || exit 1; \
	done
	python3 eco/eco_design.py $(COMPARE_SRC)/design.json $(COMPARE_SRC) $(COMPARE_DIR)/design_base.json
	python3 eco/$(GRADE)/grade_design.py $(COMPARE_DIR)/design_base.json $(GRADE_PERIOD_NS) $(COMPARE_DIR)/design.json

# Run every bench entry on the patched copy at the grade's period
compare-bench: $(COMPARE_DIR)/design.json
	@mkdir -p $(COMPARE_DIR)/bench
	@$(call COMPARE_READ,"\n".join(bench["plusargs"])) > $(COMPARE_DIR)/bench/runs.txt
	$(MAKE) --no-print-directory bench RTL_FILES="$(COMPARE_RTL)" BENCH_DIR=$(COMPARE_DIR)/bench \
	    BENCH_FILES="$(addprefix $(COMPARE_SRC)/,$(BENCH_FILES))" BENCH_INC="-I$(COMPARE_SRC)/tb" \
	    BENCH_PERIOD=$(GRADE_PERIOD_NS)

# The DR-26 mutant inverts level_prev in the rising-edge term of comparator 6 on port 1 alone. A renamed
# copy of the comparator holds the change, and a copy of the port instantiates it in that one place.
COMPARE_MUTANT := $(COMPARE_DIR)/mutant
COMPARE_MUTANT_RTL = $(patsubst %/ela_port.sv,$(COMPARE_MUTANT)/rtl/ela_comparator_dr26.sv \
    $(COMPARE_MUTANT)/rtl/ela_port.sv,$(COMPARE_RTL))
COMPARE_RUN := +test=latency
COMPARE_MUTANT_LOG = $(COMPARE_MUTANT)/bench_1.3_on_mutant/sim/run1.log

# Run the chosen entry alone: folder, bench sources, RTL files
define compare_run
@rm -rf $(1)
@mkdir -p $(1)
@$(call COMPARE_READ,"\n".join(a for a in bench["plusargs"] if a.split()[0] == "$(COMPARE_RUN)")) > $(1)/runs.txt
@grep -q . $(1)/runs.txt || { echo "compare-mutant: no $(COMPARE_RUN) entry in $(COMPARE_DIR)/design.json"; exit 1; }
@$(MAKE) --no-print-directory bench BENCH_DIR=$(1) BENCH_FILES="$(addprefix $(2)/,$(BENCH_FILES))" \
	    BENCH_INC="-I$(2)/tb" RTL_FILES="$(3)" BENCH_PERIOD=$(GRADE_PERIOD_NS) > $(1)/bench.log 2>&1; \
	    echo $$? > $(1)/status; cat $(1)/bench.log
endef

.PHONY: compare-mutant-rtl

# Write the mutated comparator and the port that places it, and show both changes
compare-mutant-rtl: $(COMPARE_DIR)/design.json
	@echo "compare-mutant: planting the DR-26 mutant in comparator 6 of port 1, in $(COMPARE_MUTANT)/rtl"
	@rm -rf $(COMPARE_MUTANT)/rtl
	@mkdir -p $(COMPARE_MUTANT)/rtl
	@sed -e 's/^module ela_comparator (/module ela_comparator_dr26 (/' \
	    -e 's/~(rise & level_prev)/~(rise \& ~level_prev)/' \
	    $(COMPARE_SRC)/rtl/ela_comparator.sv > $(COMPARE_MUTANT)/rtl/ela_comparator_dr26.sv
	@awk '/ela_comparator u_comparator \(/ { inside = 1; block = "" } \
	    inside { block = block $$0 "\n"; \
	        if ($$0 ~ /^ *\);/) { \
	            inside = 0; found++; mutant = block; \
	            sub(/ela_comparator u_comparator/, "ela_comparator_dr26 u_comparator", mutant); \
	            printf "            if (PORT == 1 && c == 6) begin : g_dr26\n%s", mutant; \
	            printf "            end else begin : g_rtl\n%s            end\n", block; \
	        } \
	        next } \
	    { print } \
	    END { exit found != 1 }' \
	    $(COMPARE_SRC)/rtl/ela_port.sv > $(COMPARE_MUTANT)/rtl/ela_port.sv \
	    || { echo "compare-mutant: no single comparator instance in $(COMPARE_SRC)/rtl/ela_port.sv"; exit 1; }
	@diff $(COMPARE_SRC)/rtl/ela_comparator.sv $(COMPARE_MUTANT)/rtl/ela_comparator_dr26.sv || true
	@grep -n "g_dr26\|g_rtl\|ela_comparator" $(COMPARE_MUTANT)/rtl/ela_port.sv
# Require the module name and the rising-edge term to change once each, and nothing else
	@changed=$$(diff $(COMPARE_SRC)/rtl/ela_comparator.sv $(COMPARE_MUTANT)/rtl/ela_comparator_dr26.sv | grep -c "^>"); \
	    [ "$$changed" -eq 2 ] \
	    && grep -q "^module ela_comparator_dr26 (" $(COMPARE_MUTANT)/rtl/ela_comparator_dr26.sv \
	    && grep -q "hit <= enable & level & ~(rise & ~level_prev);" $(COMPARE_MUTANT)/rtl/ela_comparator_dr26.sv \
	    && [ "$$(grep -c "ela_comparator_dr26 u_comparator" $(COMPARE_MUTANT)/rtl/ela_port.sv)" -eq 1 ] \
	    || { echo "compare-mutant: the mutant was not planted as intended"; exit 1; }

# Show that the 1.1 bench misses the mutant and the 1.3 bench catches it on its DR-26 checks alone
compare-mutant: compare-mutant-rtl
	@echo "compare-mutant: $(COMPARE_RUN) of the 1.3 bench on the unmutated RTL, which must pass"
	$(call compare_run,$(COMPARE_MUTANT)/bench_1.3_on_rtl,$(COMPARE_SRC),$(COMPARE_RTL))
	@[ "$$(cat $(COMPARE_MUTANT)/bench_1.3_on_rtl/status)" = 0 ] \
	    || { echo "compare-mutant: the 1.3 bench failed on the unmutated RTL"; exit 1; }
	@grep "DR-26: .* comparators in rising-edge mode" $(COMPARE_MUTANT)/bench_1.3_on_rtl/sim/run1.log \
	    || { echo "compare-mutant: $(COMPARE_RUN) holds no DR-26 steps"; exit 1; }
	@echo "compare-mutant: $(COMPARE_RUN) of the 1.1 bench on the mutant, which must pass"
	$(call compare_run,$(COMPARE_MUTANT)/bench_1.1_on_mutant,$(ECO_SRC),$(COMPARE_MUTANT_RTL))
	@[ "$$(cat $(COMPARE_MUTANT)/bench_1.1_on_mutant/status)" = 0 ] \
	    || { echo "compare-mutant: the 1.1 bench caught the mutant, so it is not the DR-26 mutant"; exit 1; }
	@echo "compare-mutant: $(COMPARE_RUN) of the 1.3 bench on the mutant, which must fail on DR-26"
	$(call compare_run,$(COMPARE_MUTANT)/bench_1.3_on_mutant,$(COMPARE_SRC),$(COMPARE_MUTANT_RTL))
	@[ "$$(cat $(COMPARE_MUTANT)/bench_1.3_on_mutant/status)" != 0 ] \
	    || { echo "compare-mutant: the 1.3 bench passed on the mutant"; exit 1; }
	@test -s $(COMPARE_MUTANT_LOG) || { echo "compare-mutant: no log in $(COMPARE_MUTANT_LOG)"; exit 1; }
	@grep "ERROR" $(COMPARE_MUTANT_LOG) || true
	@tail -n 1 $(COMPARE_MUTANT_LOG)
# Require a finished run whose every error is a DR-26 check of comparator 6 on port 1
	@errors=$$(grep -c "ERROR" $(COMPARE_MUTANT_LOG)); \
	dr26=$$(grep -c "ERROR DR-26: port 1 comparator 6 " $(COMPARE_MUTANT_LOG)); \
	echo "compare-mutant: $$errors errors, $$dr26 of them DR-26 checks of comparator 6 on port 1"; \
	[ "$$(tail -n 1 $(COMPARE_MUTANT_LOG))" = "BENCH FAIL" ] || { echo "compare-mutant: the run did not finish"; exit 1; }; \
	[ "$$errors" -gt 0 ] && [ "$$errors" -eq "$$dr26" ] || { echo "compare-mutant: other checks failed too"; exit 1; }
	@echo "compare-mutant: the 1.3 bench catches the DR-26 mutant that the 1.1 bench misses"
