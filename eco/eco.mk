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

# The repair step writes the ECO's hand-off database, DEF and netlist beside its own
$(ECO_PNR)/final.def $(ECO_PNR)/final.odb $(ECO_PNR)/final.v: $(ECO_PNR)/6_repair.odb ;

# Hold the ECO's hand-off files as built in the calls of make below that set RTL_FILES, which would else
# walk back to the release synthesis with the patched RTL and rebuild the release layout from it. The
# views are made without it, since make -o would keep them from following a changed layout.
ECO_HOLD := $(foreach file,final.v final.def final.odb final.gds,-o $(ECO_PNR)/$(file))

# Merge the ECO layout with the cell layouts
$(ECO_PNR)/final.gds: $(ECO_PNR)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $< $@

# Count what the ECO changed against the release layout
$(ECO_DIR)/reports/changes.txt: $(ECO_PNR)/final.def $(PNR_DIR)/final.def eco/compare_routes.py
	@mkdir -p $(@D)
	python3 eco/compare_routes.py --start $(PNR_DIR)/final.def --final $(ECO_PNR)/final.def \
	    --prefix $(ECO_NAME)_ --report $@

.PHONY: eco eco-final eco-views eco-handoff-views eco-equivalence

# Build the release 1.1 block and its hand-off views
eco: eco-final eco-views
eco-final: eco-layout $(ECO_PNR)/final.gds $(ECO_DIR)/reports/changes.txt

# Write the release 1.1 views with the release flow's recipes, on the ECO layout
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_HANDOFF_DIR := views/1.1
ECO_VIEW_NOTE := Generated from the routed block of release 1.1 by make eco-handoff-views, do not edit
ECO_VIEW_ARGS = VIEW_DIR=$(ECO_VIEW_DIR) VIEW_DEF=$(ECO_PNR)/final.def HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
    CHECK_DIR=$(ECO_DIR)/checks VIEW_NOTE="$(ECO_VIEW_NOTE)"

eco-views: eco-final
	$(MAKE) --no-print-directory lef liberty netlist spef sdc $(ECO_VIEW_ARGS)

eco-handoff-views: eco-final
	$(MAKE) --no-print-directory handoff-views $(ECO_VIEW_ARGS)

# Prove the ECO netlist equal to the patched RTL
eco-equivalence: eco-final
	$(MAKE) --no-print-directory $(ECO_HOLD) equivalence EQ_DIR=$(ECO_DIR)/equivalence EQ_NETLIST=$(ECO_PNR)/final.v \
	    SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)"

# Run the project's own checks on the ECO layout
.PHONY: eco-own-checks eco-xprop eco-scan-sim eco-rule-report eco-reserved-track-drc eco-check-floorplan \
    eco-block-figures eco-flow-gate

eco-own-checks: eco-xprop eco-scan-sim eco-rule-report eco-reserved-track-drc eco-check-floorplan \
    eco-block-figures eco-flow-gate

eco-xprop: eco-final
	$(MAKE) --no-print-directory $(ECO_HOLD) xprop XPROP_DIR=$(ECO_DIR)/xprop RTL_FILES="$(ECO_RTL)" \
	    XPROP_NETLIST=$(ECO_PNR)/final.v

# Run the patched RTL alone, which needs no layout
.PHONY: eco-xprop-rtl
eco-xprop-rtl: eco-source
	$(MAKE) --no-print-directory xprop-rtl XPROP_DIR=$(ECO_DIR)/xprop RTL_FILES="$(ECO_RTL)"

eco-scan-sim: eco-final
	$(MAKE) --no-print-directory $(ECO_HOLD) scan-sim SCAN_SIM_DIR=$(ECO_DIR)/xprop/scan \
	    SCAN_NETLIST=$(ECO_PNR)/final.v SCAN_CHAINS=$(PNR_DIR)/scan_chains.txt

eco-rule-report: eco-final
	$(MAKE) --no-print-directory $(ECO_HOLD) rule-report rule-report-planted RULE_DEF=$(ECO_PNR)/final.def \
	    CHECK_DIR=$(ECO_DIR)/checks

eco-reserved-track-drc: eco-final
	$(MAKE) --no-print-directory $(ECO_HOLD) reserved-track-drc VIEW_DEF=$(ECO_PNR)/final.def CHECK_DIR=$(ECO_DIR)/checks

eco-check-floorplan: eco-final
	$(MAKE) --no-print-directory $(ECO_HOLD) check-floorplan FLOORPLAN_DEF=$(ECO_PNR)/final.def

eco-block-figures: eco-final
	$(MAKE) --no-print-directory $(ECO_HOLD) block-figures FIGURE_DEF=$(ECO_PNR)/final.def FIGURE_DIR=$(ECO_DIR)/figures

eco-flow-gate: eco-final
	python3 scripts/flow_gate.py $(ECO_PNR) signoff/pending 3_route 6_repair

# Sign off release 1.1 with the ECO's own configuration
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_$(ECO_NAME).toml

.PHONY: eco-signoff release-1.1 release-1.1-checkout

eco-signoff: eco eco-own-checks
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_$(ECO_NAME)

# Rebuild release 1.0, apply the ECO, run the project's checks on it, then sign off with the release bars
release-1.1: final eco eco-own-checks
	signoff run $(ECO_SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release_1.1

# Run a target in a clean checkout beside this one, where the sign-off's lock check finds its files
# (make checkout-signoff runs make signoff there, for example)
CHECKOUT_DIR = ../$(notdir $(CURDIR))-$*
checkout-%:
	@test -z "$$(git status --porcelain)" || { echo "checkout-$*: commit your changes first"; exit 1; }
	rm -rf $(CHECKOUT_DIR)
	git clone -q . $(CHECKOUT_DIR)
	@echo "checkout-$*: commit $$(git rev-parse --short HEAD) in $(CHECKOUT_DIR)"
	$(MAKE) -C $(CHECKOUT_DIR) $*

# Run the 1.1 release in a clean checkout beside this one
release-1.1-checkout: checkout-release-1.1

# Draw the added cells, the registers that they feed and the changed wires, for the ECO's run record
ECO_ENDPOINTS = $(shell python3 -c 'import json; print(" ".join("\x27" + p.split("/")[0] + "\x27" for p in json.load(open("$(ECO_DIR)/plan.json"))["changed_endpoints"]))')
.PHONY: eco-picture
eco-picture: runs/e1_eco.png
runs/e1_eco.png: $(ECO_PNR)/final.def $(ECO_DIR)/reports/changes.txt eco/eco_picture.py scripts/picture_view.py
	$(PYTHON_EXE) eco/eco_picture.py --def $< --changes $(ECO_DIR)/reports/changes.txt --prefix $(ECO_NAME)_ \
	    --endpoints $(ECO_ENDPOINTS) --png $@
