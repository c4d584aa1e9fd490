# Sources of release 1.5: the 1.4 copy with the read-status fix and its bench check

DR29 := dr29
DR29_DIR := $(BUILD)/$(DR29)
DR29_SRC := $(DR29_DIR)/src
DR29_PATCHES := $(wildcard eco/$(DR29)/rtl.patch eco/$(DR29)/bench.patch)
DR29_STAMP := $(DR29_SRC)/inputs.sha256
DR29_RTL = $(addprefix $(DR29_SRC)/,$(RTL_FILES))
DR29_BENCH = $(addprefix $(DR29_SRC)/,$(BENCH_FILES))
DR29_SDC_PATCH := $(wildcard eco/$(DR29)/sdc.patch)
DR29_SDC := $(DR29_SRC)/constraints/$(TOP).sdc
DR29_SDC_BASE := $(DR29_DIR)/base/constraints/$(TOP).sdc

.PHONY: dr29-source dr29-synth

dr29-source: $(DR29_DIR)/design.json

# Hash the 1.4 sources and the 1.5 patches, and copy and patch again only when the hash changes
$(DR29_STAMP): $(DR25_DIR)/design.json FORCE
	@mkdir -p $(@D)
	@{ sha256sum $$(find $(addprefix $(DR25_SRC)/,$(ECO_COPIED)) -type f | sort) $(DR29_PATCHES) \
	    constraints/$(TOP).sdc eco/$(GRADE)/sdc.patch $(DR29_SDC_PATCH) eco/eco_design.py \
	    eco/$(GRADE)/grade_design.py; echo "clk_la $(GRADE_PERIOD_NS)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "dr29: sources or patches changed"; fi

# Copy the 1.4 sources and apply the RTL patch, then the bench patch. The design file at the release period
# of 1.1 is kept beside the grade's. The constraint patch goes on the grade's SDC and on the 1.0 SDC alike,
# for the two parts.
$(DR29_DIR)/design_base.json $(DR29_DIR)/design.json $(DR29_SDC) $(DR29_SDC_BASE) &: $(DR29_STAMP)
	@find $(DR29_SRC) -mindepth 1 -maxdepth 1 ! -name $(notdir $(DR29_STAMP)) -exec rm -rf {} +
	@rm -rf $(DR29_DIR)/base
	@cp -r $(addprefix $(DR25_SRC)/,$(ECO_COPIED)) $(DR29_SRC)/
	@for patch in $(DR29_PATCHES); do \
	    echo "dr29: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(DR29_SRC) < $$patch || exit 1; \
	done
	@mkdir -p $(dir $(DR29_SDC)) $(dir $(DR29_SDC_BASE))
	@cp constraints/$(TOP).sdc $(DR29_SDC)
	@patch --no-backup-if-mismatch -s $(DR29_SDC) < eco/$(GRADE)/sdc.patch
	@cp constraints/$(TOP).sdc $(DR29_SDC_BASE)
	@for copy in $(DR29_SDC) $(DR29_SDC_BASE); do \
	    for patch in $(DR29_SDC_PATCH); do \
	        echo "dr29: applying $$patch to $$copy"; \
	        patch --no-backup-if-mismatch -s $$copy < $$patch || exit 1; \
	    done; \
	done
	python3 eco/eco_design.py $(DR29_SRC)/design.json $(DR29_SRC) $(DR29_DIR)/design_base.json
	python3 eco/$(GRADE)/grade_design.py $(DR29_DIR)/design_base.json $(GRADE_PERIOD_NS) $(DR29_DIR)/design.json

# Synthesize the patched RTL alone with the release script, as the reference of the ECO
dr29-synth: $(DR29_DIR)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(DR29_DIR)/synth RTL_FILES="$(DR29_RTL)"
