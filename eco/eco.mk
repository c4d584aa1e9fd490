# Functional ECO of release 1.1 on the routed release 1.0 block

ECO_NAME := dr24
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_COPIED := design.json rtl tb tests sim model
ECO_STAMP := $(ECO_SRC)/inputs.sha256
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-source eco-synth

eco-source: $(ECO_DIR)/design.json

# Hash the frozen sources and the patches, and copy and patch again only when the hash changes
$(ECO_STAMP): FORCE
	@mkdir -p $(@D)
	@{ sha256sum $$(find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES) eco/eco_design.py; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco: sources or patches changed"; fi

# Copy the frozen sources and apply every patch of the ECO to the copy
$(ECO_DIR)/design.json: $(ECO_STAMP)
	@find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name $(notdir $(ECO_STAMP)) -exec rm -rf {} +
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/eco_design.py design.json $(ECO_SRC) $@

# Synthesize the patched RTL with the release script
eco-synth: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)"

.PHONY: eco-bench

# Run every bench entry on the patched RTL with the patched bench
eco-bench: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory bench RTL_FILES="$(ECO_RTL)" BENCH_DIR=$(ECO_DIR)/bench \
	    BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))" BENCH_INC="-I$(ECO_SRC)/tb"

# Compare the patched netlist with the release netlist and plan the cone to change
ECO_PLAN := $(ECO_DIR)/plan.tcl
ECO_UNIT := u_ring_node.
ECO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib* \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

.PHONY: eco-plan

eco-plan: eco-synth $(SYNTH_NETLIST)
	@mkdir -p $(ECO_DIR)
	python3 eco/compare_netlists.py --old $(SYNTH_NETLIST) --new $(ECO_DIR)/synth/$(TOP).v --unit $(ECO_UNIT) \
	    --liberty $(ECO_LIBERTY) --out $(ECO_DIR)/plan.json --tcl $(ECO_PLAN).new > $(ECO_DIR)/plan.log; \
	    status=$$?; cat $(ECO_DIR)/plan.log; [ $$status -eq 0 ] || exit 1
	@if cmp -s $(ECO_PLAN).new $(ECO_PLAN); then rm -f $(ECO_PLAN).new; \
	    else mv $(ECO_PLAN).new $(ECO_PLAN); echo "eco: the plan changed"; fi

# Layout steps on the routed release database, each saved as a database of its own
ECO_PNR := $(ECO_DIR)/pnr
ECO_START := $(PNR_DIR)/final.odb
ECO_STAGES := 1_netlist 2_place 3_route 4_fill 5_extract 6_repair
ECO_ENV = PNR_DIR=$(ECO_PNR) PNR_SDC=$(PNR_SDC) PLATFORM_DIR=$(PLATFORM_DIR) MODE=func \
    ECO_START=$(ECO_START) ECO_PLAN=$(ECO_PLAN) ECO_PREFIX=$(ECO_NAME)_
ECO_COMMON := eco/eco_common.tcl flow/common.tcl flow/clock_nets.tcl $(ECO_PNR)/padded_cells.txt
ECO_INPUTS_1_netlist := $(ECO_PLAN) $(PNR_DIR)/final.sum
ECO_INPUTS_2_place := $(ECO_PNR)/1_netlist.sum
ECO_INPUTS_3_route := $(ECO_PNR)/2_place.sum $(PNR_HOOKS)
ECO_INPUTS_4_fill := $(ECO_PNR)/3_route.sum
ECO_INPUTS_5_extract := $(ECO_PNR)/4_fill.sum
ECO_INPUTS_6_repair := $(ECO_PNR)/5_extract.sum flow/report_timing.tcl flow/final_checks.tcl

.PHONY: eco-layout

eco-layout: eco-plan $(ECO_PNR)/6_repair.odb

# Stamp the release database by its DEF's content, so that a rebuilt but equal layout starts nothing
$(PNR_DIR)/final.sum: $(PNR_DIR)/final.def
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_PNR)/padded_cells.txt: $(PNR_DIR)/padded_cells.txt
	@mkdir -p $(@D)
	cp $< $@

$(ECO_PNR)/%.sum: FORCE
	@mkdir -p $(@D)/logs
	@{ echo '$(PNR_RUN) $(ECO_ENV)'; sha256sum $(ECO_COMMON) eco/$*.tcl $(ECO_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco: inputs of $* changed"; fi

$(foreach stage,$(ECO_STAGES),$(eval $(ECO_PNR)/$(stage).sum: $(ECO_COMMON) eco/$(stage).tcl $(ECO_INPUTS_$(stage))))

define eco_stage
$(ECO_PNR)/$(1).odb: $(ECO_PNR)/$(1).sum | $(2)
	@echo "eco: running $(1)"
	$$(ECO_ENV) $$(PNR_RUN) -log $$(ECO_PNR)/logs/$(1).log eco/$(1).tcl
endef
$(eval $(call eco_stage,1_netlist,$(ECO_START)))
$(eval $(call eco_stage,2_place,$(ECO_PNR)/1_netlist.odb))
$(eval $(call eco_stage,3_route,$(ECO_PNR)/2_place.odb))
$(eval $(call eco_stage,4_fill,$(ECO_PNR)/3_route.odb))
$(eval $(call eco_stage,5_extract,$(ECO_PNR)/4_fill.odb))
$(eval $(call eco_stage,6_repair,$(ECO_PNR)/5_extract.odb))
