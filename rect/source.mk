# Sources of release 2.0: the 1.5 sources with the compare trees, and the 2.0 constraints

RECT := rect
RECT_DIR := $(BUILD)/$(RECT)
RECT_SRC := $(RECT_DIR)/src
RECT_BASE := $(RECT_DIR)/base
RECT_STAMP := $(RECT_SRC)/inputs.sha256
RECT_PERIOD_NS := 0.6666
RECT_DESIGN := $(RECT_DIR)/design.json
RECT_DESIGN_BASE := $(RECT_DIR)/design_base.json
RECT_SDC := $(RECT_SRC)/constraints/$(TOP).sdc
RECT_SDC_BASE := $(RECT_BASE)/constraints/$(TOP).sdc

# Patches of releases 1.1, 1.3, 1.4 and 1.5 in the order of their releases, then those of 2.0
RECT_PATCHES_15 := eco/dr24/rtl.patch eco/dr24/bench.patch eco/compare/bench.patch eco/dr25/rtl.patch \
    eco/dr25/bench.patch $(wildcard eco/dr29/rtl.patch eco/dr29/bench.patch)
RECT_PATCHES := $(RECT_PATCHES_15) rect/rtl.patch $(wildcard rect/bench.patch)
RECT_SDC_PATCH := $(wildcard eco/dr29/sdc.patch rect/sdc.patch)

# The 2.0 RTL puts the compare module ahead of the sequencer, as the design file of the copy lists it. The
# list is read from the committed design file, since calls of make below override RTL_FILES.
RECT_FILES := $(shell python3 -c 'import json; files = json.load(open("design.json"))["files"]; \
    print(" ".join(("rtl/ela_limit_compare.sv " if name == "rtl/ela_sequencer.sv" else "") + name for name in files))')
RECT_RTL := $(addprefix $(RECT_SRC)/,$(RECT_FILES))

export RECT_DIR RECT_SRC RECT_RTL RECT_SDC RECT_SDC_BASE RECT_DESIGN

.PHONY: rect-source

rect-source: $(RECT_DESIGN)

# Hash the committed sources, constraints and patches, and copy and patch again only when the hash changes
$(RECT_STAMP): FORCE
	@mkdir -p $(@D)
	@{ sha256sum $$(find $(ECO_COPIED) -type f | sort) $(RECT_PATCHES) constraints/$(TOP).sdc eco/$(GRADE)/sdc.patch \
	    $(RECT_SDC_PATCH) eco/eco_design.py eco/$(GRADE)/grade_design.py; echo "clk_la $(RECT_PERIOD_NS)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "rect: sources, constraints or patches changed"; fi

# Copy the committed sources and apply the patches of 1.1 to 1.5 and 2.0, then build both constraint copies:
# the grade's SDC with the 2.0 patch, and the 1.0 SDC with the same patch for the 1.35 GHz part
$(RECT_DESIGN) $(RECT_DESIGN_BASE) $(RECT_SDC) $(RECT_SDC_BASE) &: $(RECT_STAMP)
	@find $(RECT_SRC) -mindepth 1 -maxdepth 1 ! -name $(notdir $(RECT_STAMP)) -exec rm -rf {} +
	@rm -rf $(RECT_BASE)
	@cp -r $(ECO_COPIED) $(RECT_SRC)/
	@for patch in $(RECT_PATCHES); do \
	    echo "rect: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(RECT_SRC) < $$patch || exit 1; \
	done
	@mkdir -p $(RECT_SRC)/constraints $(RECT_BASE)/constraints
	@cp constraints/$(TOP).sdc $(RECT_SDC)
	@cp constraints/$(TOP).sdc $(RECT_SDC_BASE)
	@echo "rect: applying eco/$(GRADE)/sdc.patch to $(RECT_SDC)"
	@patch --no-backup-if-mismatch -s $(RECT_SDC) < eco/$(GRADE)/sdc.patch
	@for patch in $(RECT_SDC_PATCH); do \
	    for copy in $(RECT_SRC) $(RECT_BASE); do \
	        echo "rect: applying $$patch in $$copy"; \
	        patch -p1 --no-backup-if-mismatch -s -d $$copy < $$patch || exit 1; \
	    done; \
	done
	python3 eco/eco_design.py $(RECT_SRC)/design.json $(RECT_SRC) $(RECT_DESIGN_BASE)
	python3 eco/$(GRADE)/grade_design.py $(RECT_DESIGN_BASE) $(RECT_PERIOD_NS) $(RECT_DESIGN)
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["files"] != sys.argv[2:])' \
	    $(RECT_DESIGN) $(RECT_RTL) || { echo "rect: the files of $(RECT_DESIGN) are not those of RECT_RTL"; exit 1; }

# The 1.5 RTL alone, the reference of the 2.0 RTL in the equivalence proof
RECT_REF15 := $(RECT_DIR)/ref15
RECT_REF15_PATCHES := eco/dr24/rtl.patch eco/dr25/rtl.patch eco/dr29/rtl.patch
RECT_REF15_FILES := $(filter-out rtl/ela_limit_compare.sv,$(RECT_FILES))
RECT_REF15_RTL := $(addprefix $(RECT_REF15)/,$(RECT_REF15_FILES))
RECT_REF15_STAMP := $(RECT_REF15)/inputs.sha256

.PHONY: rect-ref15

rect-ref15: $(RECT_REF15)/rtl.done

$(RECT_REF15_STAMP): FORCE
	@mkdir -p $(@D)
	@{ sha256sum $$(find rtl -type f | sort) $(RECT_REF15_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "rect: 1.5 RTL or its patches changed"; fi

$(RECT_REF15)/rtl.done: $(RECT_REF15_STAMP)
	@rm -rf $(RECT_REF15)/rtl $@
	@cp -r rtl $(RECT_REF15)/
	@for patch in $(RECT_REF15_PATCHES); do \
	    echo "rect: applying $$patch to the 1.5 reference"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(RECT_REF15) < $$patch || exit 1; \
	done
	@touch $@
