# Sources of release 1.4: the 1.3 copy with the ring fix and its bench checks

DR25 := dr25
DR25_DIR := $(BUILD)/$(DR25)
DR25_SRC := $(DR25_DIR)/src
DR25_PATCHES := $(wildcard eco/$(DR25)/rtl.patch eco/$(DR25)/bench.patch)
DR25_STAMP := $(DR25_SRC)/inputs.sha256
DR25_RTL = $(addprefix $(DR25_SRC)/,$(RTL_FILES))
DR25_BENCH = $(addprefix $(DR25_SRC)/,$(BENCH_FILES))

.PHONY: dr25-source dr25-synth

dr25-source: $(DR25_DIR)/design.json

# Hash the 1.3 sources and the 1.4 patches, and copy and patch again only when the hash changes
$(DR25_STAMP): $(COMPARE_DIR)/design.json FORCE
	@mkdir -p $(@D)
	@{ sha256sum $$(find $(addprefix $(COMPARE_SRC)/,$(ECO_COPIED)) -type f | sort) $(DR25_PATCHES) \
	    eco/eco_design.py eco/$(GRADE)/grade_design.py; echo "clk_la $(GRADE_PERIOD_NS)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "dr25: sources or patches changed"; fi

# Copy the 1.3 sources and apply the RTL patch, then the bench patch. The design file at the release period
# of 1.1 is kept beside the grade's.
$(DR25_DIR)/design_base.json $(DR25_DIR)/design.json &: $(DR25_STAMP)
	@find $(DR25_SRC) -mindepth 1 -maxdepth 1 ! -name $(notdir $(DR25_STAMP)) -exec rm -rf {} +
	@cp -r $(addprefix $(COMPARE_SRC)/,$(ECO_COPIED)) $(DR25_SRC)/
	@for patch in $(DR25_PATCHES); do \
	    echo "dr25: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(DR25_SRC) < $$patch || exit 1; \
	done
	python3 eco/eco_design.py $(DR25_SRC)/design.json $(DR25_SRC) $(DR25_DIR)/design_base.json
	python3 eco/$(GRADE)/grade_design.py $(DR25_DIR)/design_base.json $(GRADE_PERIOD_NS) $(DR25_DIR)/design.json

# Synthesize the patched RTL alone with the release script, as the reference of the ECO
dr25-synth: $(DR25_DIR)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(DR25_DIR)/synth RTL_FILES="$(DR25_RTL)"
