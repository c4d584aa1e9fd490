# Logic-restructuring ECO of release 1.3 on the routed release 1.2 block

COMPARE := compare
COMPARE_DIR := $(BUILD)/$(COMPARE)
COMPARE_TREE := $(COMPARE_DIR)/tree
COMPARE_PNR := $(COMPARE_DIR)/pnr
COMPARE_START := $(GRADE_PNR)/final.odb
COMPARE_PLAN := $(COMPARE_DIR)/plan.tcl

.PHONY: compare-plan compare-tree compare-swap-plan compare-layout compare-timing compare-final

# Plan the trees from the 1.2 netlist, again only when the netlist or the planner changes
compare-plan: $(COMPARE_PLAN)

$(COMPARE_DIR)/plan.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum eco/compare/plan.py eco/compare_netlists.py $(GRADE_PNR)/final.v; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "compare: inputs of the plan changed"; fi

$(COMPARE_DIR)/plan.sum: $(GRADE_PNR)/final.v

$(COMPARE_PLAN): $(COMPARE_DIR)/plan.sum
	python3 eco/compare/plan.py --netlist $(GRADE_PNR)/final.v --liberty $(ECO_LIBERTY) --tcl $@.new \
	    --report $(COMPARE_DIR)/plan.txt
	mv $@.new $@

# Tree steps on the routed 1.2 database: the netlist edit, the shared placement, routing, fill and extraction,
# then timing
COMPARE_TREE_STAGES := 1_netlist 2_place 3_route 4_fill 5_extract 6_time
COMPARE_TREE_SCRIPT_1_netlist := eco/compare/1_netlist.tcl
COMPARE_TREE_SCRIPT_2_place := eco/2_place.tcl
COMPARE_TREE_SCRIPT_3_route := eco/3_route.tcl
COMPARE_TREE_SCRIPT_4_fill := eco/4_fill.tcl
COMPARE_TREE_SCRIPT_5_extract := eco/5_extract.tcl
COMPARE_TREE_SCRIPT_6_time := eco/compare/6_time.tcl
COMPARE_TREE_ENV = PNR_DIR=$(COMPARE_TREE) PNR_SDC=$(GRADE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) MODE=func \
    ECO_START=$(COMPARE_START) ECO_PLAN=$(COMPARE_PLAN) ECO_PREFIX=$(COMPARE)_
COMPARE_TREE_COMMON := eco/eco_common.tcl flow/common.tcl flow/clock_nets.tcl $(COMPARE_TREE)/padded_cells.txt
COMPARE_TREE_INPUTS_1_netlist := $(COMPARE_PLAN) $(COMPARE_DIR)/start.sum
COMPARE_TREE_INPUTS_2_place := $(COMPARE_TREE)/1_netlist.sum
COMPARE_TREE_INPUTS_3_route := $(COMPARE_TREE)/2_place.sum $(PNR_HOOKS)
COMPARE_TREE_INPUTS_4_fill := $(COMPARE_TREE)/3_route.sum
COMPARE_TREE_INPUTS_5_extract := $(COMPARE_TREE)/4_fill.sum
COMPARE_TREE_INPUTS_6_time := $(COMPARE_TREE)/5_extract.sum eco/g1500/timing.tcl flow/report_timing.tcl \
    flow/final_checks.tcl

compare-tree: compare-plan $(COMPARE_TREE)/6_time.odb

# Stamp the 1.2 database by its DEF's content, so that a rebuilt but equal layout starts nothing
$(COMPARE_DIR)/start.sum: $(GRADE_PNR)/final.def
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(COMPARE_TREE)/padded_cells.txt $(COMPARE_PNR)/padded_cells.txt: $(PNR_DIR)/padded_cells.txt
	@mkdir -p $(@D)
	cp $< $@

$(COMPARE_TREE)/%.sum: FORCE
	@mkdir -p $(@D)/logs
	@{ echo '$(PNR_RUN) $(COMPARE_TREE_ENV)'; sha256sum $(COMPARE_TREE_COMMON) $(COMPARE_TREE_SCRIPT_$*) \
	   $(COMPARE_TREE_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "compare: inputs of tree step $* changed"; fi

$(foreach stage,$(COMPARE_TREE_STAGES),$(eval $(COMPARE_TREE)/$(stage).sum: $(COMPARE_TREE_COMMON) \
    $(COMPARE_TREE_SCRIPT_$(stage)) $(COMPARE_TREE_INPUTS_$(stage))))

define compare_tree_stage
$(COMPARE_TREE)/$(1).odb: $(COMPARE_TREE)/$(1).sum | $(2)
	@echo "compare: running tree step $(1)"
	$$(COMPARE_TREE_ENV) $$(PNR_RUN) -log $$(COMPARE_TREE)/logs/$(1).log $$(COMPARE_TREE_SCRIPT_$(1))
endef
$(eval $(call compare_tree_stage,1_netlist,$(COMPARE_START)))
$(eval $(call compare_tree_stage,2_place,$(COMPARE_TREE)/1_netlist.odb))
$(eval $(call compare_tree_stage,3_route,$(COMPARE_TREE)/2_place.odb))
$(eval $(call compare_tree_stage,4_fill,$(COMPARE_TREE)/3_route.odb))
$(eval $(call compare_tree_stage,5_extract,$(COMPARE_TREE)/4_fill.odb))
$(eval $(call compare_tree_stage,6_time,$(COMPARE_TREE)/5_extract.odb))

$(COMPARE_TREE)/final.odb $(COMPARE_TREE)/final.def $(COMPARE_TREE)/final.v: $(COMPARE_TREE)/6_time.odb ;

# Plan the swaps on the block with the trees, with the grade's planner, and buffer the rerouted scan links
# that the tree step left under the hold margin
# The setup margin covers the largest gap by which the flow read faster than sign-off on these families.
COMPARE_SWAP_PLAN := $(COMPARE_DIR)/swap_plan.tcl
COMPARE_ATTEMPT ?= 2
COMPARE_MARGIN ?= 10
COMPARE_SWAP_ENV = PNR_DIR=$(COMPARE_PNR) PNR_SDC=$(GRADE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) MODE=func \
    ECO_START=$(COMPARE_TREE)/final.odb ECO_START_SPEF_slow=$(COMPARE_TREE)/5_extract_slow.spef \
    ECO_START_SPEF_fast=$(COMPARE_TREE)/5_extract_fast.spef ECO_PLAN=$(COMPARE_SWAP_PLAN) \
    ECO_ATTEMPT=$(COMPARE_ATTEMPT) ECO_SETUP_MARGIN=$(COMPARE_MARGIN) ECO_HOLD_MARGIN=10 ECO_SLVT_BOUND=32

compare-swap-plan: $(COMPARE_SWAP_PLAN)

$(COMPARE_DIR)/swap_plan.sum: FORCE
	@mkdir -p $(@D)
	@{ echo '$(COMPARE_SWAP_ENV)'; sha256sum eco/g1500/plan.tcl eco/g1500/timing.tcl flow/common.tcl \
	   flow/clock_nets.tcl $(GRADE_SDC) eco/compare/hold_links.py $(COMPARE_TREE)/6_time.sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "compare: inputs of the swap plan changed"; fi

$(COMPARE_DIR)/swap_plan.sum: $(COMPARE_TREE)/6_time.sum

$(COMPARE_SWAP_PLAN): $(COMPARE_DIR)/swap_plan.sum $(COMPARE_PNR)/padded_cells.txt | $(COMPARE_TREE)/6_time.odb
	@mkdir -p $(COMPARE_PNR)/logs
	$(COMPARE_SWAP_ENV) $(PNR_RUN) -log $(COMPARE_PNR)/logs/plan.log eco/g1500/plan.tcl
	python3 eco/compare/hold_links.py $@ $(COMPARE_TREE)/reports/6_time_hold_links.txt || { rm -f $@; exit 1; }

# Swap steps on the block with the trees, with the grade's netlist edit and timing
COMPARE_STAGES := 1_netlist 2_place 3_route 4_fill 5_extract 6_time
COMPARE_SCRIPT_1_netlist := eco/g1500/1_netlist.tcl
COMPARE_SCRIPT_2_place := eco/2_place.tcl
COMPARE_SCRIPT_3_route := eco/3_route.tcl
COMPARE_SCRIPT_4_fill := eco/4_fill.tcl
COMPARE_SCRIPT_5_extract := eco/5_extract.tcl
COMPARE_SCRIPT_6_time := eco/g1500/6_time.tcl
COMPARE_ENV = PNR_DIR=$(COMPARE_PNR) PNR_SDC=$(GRADE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) MODE=func \
    ECO_START=$(COMPARE_TREE)/final.odb ECO_PLAN=$(COMPARE_SWAP_PLAN) ECO_PREFIX=$(COMPARE)_
COMPARE_COMMON := eco/eco_common.tcl flow/common.tcl flow/clock_nets.tcl $(COMPARE_PNR)/padded_cells.txt
COMPARE_INPUTS_1_netlist := $(COMPARE_SWAP_PLAN) $(COMPARE_TREE)/6_time.sum
COMPARE_INPUTS_2_place := $(COMPARE_PNR)/1_netlist.sum
COMPARE_INPUTS_3_route := $(COMPARE_PNR)/2_place.sum $(PNR_HOOKS)
COMPARE_INPUTS_4_fill := $(COMPARE_PNR)/3_route.sum
COMPARE_INPUTS_5_extract := $(COMPARE_PNR)/4_fill.sum
COMPARE_INPUTS_6_time := $(COMPARE_PNR)/5_extract.sum eco/g1500/timing.tcl flow/report_timing.tcl \
    flow/final_checks.tcl

compare-layout: compare-tree compare-swap-plan $(COMPARE_PNR)/6_time.odb

$(COMPARE_PNR)/%.sum: FORCE
	@mkdir -p $(@D)/logs
	@{ echo '$(PNR_RUN) $(COMPARE_ENV)'; sha256sum $(COMPARE_COMMON) $(COMPARE_SCRIPT_$*) $(COMPARE_INPUTS_$*); } \
	    > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "compare: inputs of swap step $* changed"; fi

$(foreach stage,$(COMPARE_STAGES),$(eval $(COMPARE_PNR)/$(stage).sum: $(COMPARE_COMMON) $(COMPARE_SCRIPT_$(stage)) \
    $(COMPARE_INPUTS_$(stage))))

define compare_stage
$(COMPARE_PNR)/$(1).odb: $(COMPARE_PNR)/$(1).sum | $(2)
	@echo "compare: running swap step $(1)"
	$$(COMPARE_ENV) $$(PNR_RUN) -log $$(COMPARE_PNR)/logs/$(1).log $$(COMPARE_SCRIPT_$(1))
endef
$(eval $(call compare_stage,1_netlist,$(COMPARE_TREE)/final.odb))
$(eval $(call compare_stage,2_place,$(COMPARE_PNR)/1_netlist.odb))
$(eval $(call compare_stage,3_route,$(COMPARE_PNR)/2_place.odb))
$(eval $(call compare_stage,4_fill,$(COMPARE_PNR)/3_route.odb))
$(eval $(call compare_stage,5_extract,$(COMPARE_PNR)/4_fill.odb))
$(eval $(call compare_stage,6_time,$(COMPARE_PNR)/5_extract.odb))

$(COMPARE_PNR)/final.def $(COMPARE_PNR)/final.odb $(COMPARE_PNR)/final.v: $(COMPARE_PNR)/6_time.odb ;

# Time the result in both modes, as the 1.2 layout was timed
compare-timing: $(COMPARE_PNR)/reports/final_func_summary.txt $(COMPARE_PNR)/reports/final_shift_summary.txt

$(COMPARE_PNR)/reports/final_%_summary.txt: $(COMPARE_PNR)/6_time.odb $(GRADE_TIMING)
	MODE=$* TIME_NAME=final TIME_DB=$(COMPARE_PNR)/final.odb TIME_SPEF_slow=$(COMPARE_PNR)/5_extract_slow.spef \
	    TIME_SPEF_fast=$(COMPARE_PNR)/5_extract_fast.spef PNR_DIR=$(COMPARE_PNR) PNR_SDC=$(GRADE_SDC) \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) -log $(COMPARE_PNR)/logs/final_$*.log $(firstword $(GRADE_TIMING))

$(COMPARE_PNR)/final.gds: $(COMPARE_PNR)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $< $@

# Count what the ECO changed against release 1.2
$(COMPARE_DIR)/reports/changes.txt: $(COMPARE_PNR)/final.def $(GRADE_PNR)/final.def eco/compare_routes.py
	@mkdir -p $(@D)
	python3 eco/compare_routes.py --start $(GRADE_PNR)/final.def --final $(COMPARE_PNR)/final.def \
	    --prefix $(COMPARE)_ --report $@

compare-final: compare-plan compare-layout compare-timing $(COMPARE_PNR)/final.gds $(COMPARE_DIR)/reports/changes.txt

# Hold the 1.3 hand-off files as built in the calls of make below, and those of releases 1.1 and 1.2
COMPARE_HOLD := $(GRADE_HOLD) $(foreach file,final.v final.def final.odb final.gds,-o $(COMPARE_PNR)/$(file))

.PHONY: compare compare-views compare-handoff-views compare-equivalence

# Build the release 1.3 block and its hand-off views
compare: compare-final compare-views

# Write the release 1.3 views with the release flow's recipes, on the 1.3 layout and the grade's constraints
COMPARE_VIEW_DIR := $(COMPARE_DIR)/views
COMPARE_HANDOFF_DIR := views/1.3
COMPARE_VIEW_NOTE := Generated from the routed block of release 1.3 by make compare-handoff-views, do not edit
COMPARE_VIEW_ARGS = VIEW_DIR=$(COMPARE_VIEW_DIR) VIEW_DEF=$(COMPARE_PNR)/final.def HANDOFF_DIR=$(COMPARE_HANDOFF_DIR) \
    CHECK_DIR=$(COMPARE_DIR)/checks VIEW_NOTE="$(COMPARE_VIEW_NOTE)" VIEW_CONSTRAINTS=$(GRADE_SDC)

compare-views: compare-final
	$(MAKE) --no-print-directory lef liberty netlist spef sdc $(COMPARE_VIEW_ARGS)

compare-handoff-views: compare-final
	$(MAKE) --no-print-directory handoff-views $(COMPARE_VIEW_ARGS)

# Prove the 1.3 netlist equal to the patched RTL of release 1.1
compare-equivalence: compare-final
	$(MAKE) --no-print-directory $(COMPARE_HOLD) equivalence EQ_DIR=$(COMPARE_DIR)/equivalence \
	    EQ_NETLIST=$(COMPARE_PNR)/final.v SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)"

# Run the project's own checks on the 1.3 layout
.PHONY: compare-own-checks compare-xprop compare-scan-sim compare-rule-report compare-reserved-track-drc \
    compare-check-floorplan compare-block-figures compare-loadless-drivers compare-flow-gate compare-model-period

compare-own-checks: compare-xprop compare-scan-sim compare-rule-report compare-reserved-track-drc \
    compare-check-floorplan compare-block-figures compare-loadless-drivers compare-flow-gate compare-model-period

compare-xprop: compare-final
	$(MAKE) --no-print-directory $(COMPARE_HOLD) xprop XPROP_DIR=$(COMPARE_DIR)/xprop RTL_FILES="$(ECO_RTL)" \
	    XPROP_NETLIST=$(COMPARE_PNR)/final.v

compare-scan-sim: compare-final
	$(MAKE) --no-print-directory $(COMPARE_HOLD) scan-sim SCAN_SIM_DIR=$(COMPARE_DIR)/xprop/scan \
	    SCAN_NETLIST=$(COMPARE_PNR)/final.v SCAN_CHAINS=$(PNR_DIR)/scan_chains.txt

compare-rule-report: compare-final
	$(MAKE) --no-print-directory $(COMPARE_HOLD) rule-report rule-report-planted RULE_DEF=$(COMPARE_PNR)/final.def \
	    CHECK_DIR=$(COMPARE_DIR)/checks

compare-reserved-track-drc: compare-final
	$(MAKE) --no-print-directory $(COMPARE_HOLD) reserved-track-drc VIEW_DEF=$(COMPARE_PNR)/final.def \
	    CHECK_DIR=$(COMPARE_DIR)/checks

compare-check-floorplan: compare-final
	$(MAKE) --no-print-directory $(COMPARE_HOLD) check-floorplan FLOORPLAN_DEF=$(COMPARE_PNR)/final.def

compare-block-figures: compare-final compare-source
	$(MAKE) --no-print-directory $(COMPARE_HOLD) block-figures FIGURE_DEF=$(COMPARE_PNR)/final.def \
	    FIGURE_DIR=$(COMPARE_DIR)/figures FIGURE_SDC=$(GRADE_SDC) FIGURE_DESIGN=$(COMPARE_DIR)/design.json

compare-loadless-drivers: compare-final
	$(MAKE) --no-print-directory loadless-drivers LOADLESS_DEF=$(COMPARE_PNR)/final.def CHECK_DIR=$(COMPARE_DIR)/checks

# Read the minimum clk_la period from the committed slow model, which must meet the grade
compare-model-period:
	python3 scripts/liberty_min_period.py --lib $(COMPARE_HANDOFF_DIR)/$(TOP)_slow.lib --clock clk_la \
	    --max-ps $(shell python3 -c 'print(round($(GRADE_PERIOD_NS) * 1000, 1))')

# Gate the tree step's routing and the final steps, with the 1.3 flow's own pending rows
compare-flow-gate: compare-final
	python3 scripts/flow_gate.py $(COMPARE_TREE) signoff/pending 3_route 6_time $(COMPARE)
	python3 scripts/flow_gate.py $(COMPARE_PNR) signoff/pending 3_route 6_time $(COMPARE)

# Compare the rebuilt layouts of releases 1.0, 1.1 and 1.2 with those that their release runs signed off
.PHONY: compare-start-hashes
compare-start-hashes: $(PNR_DIR)/final.def $(ECO_PNR)/final.def $(GRADE_PNR)/final.def
	@status=0; while read -r hash path run; do \
	    case "$$hash" in "#"*|"") continue;; esac; \
	    built=$$(sha256sum $$path | cut -d' ' -f1); \
	    if [ "$$built" = "$$hash" ]; then echo "compare-start-hashes: $$path equals that of run $$run"; \
	    else echo "compare-start-hashes: FAIL $$path is $$built, not $$hash of run $$run, so its whole sign-off must run again"; \
	        status=1; fi; \
	done < eco/$(COMPARE)/start_hashes.txt; exit $$status

# Sign off release 1.3 at the grade, and its layout at the 1.35 GHz limits
COMPARE_SIGNOFF_CONFIG := signoff/$(TOP)_1500_r13.toml
BASE_COMPARE_SIGNOFF_CONFIG := signoff/$(TOP)_r13.toml

.PHONY: compare-signoff compare-signoff-base release-1.3 release-1.3-checkout

compare-signoff: compare compare-own-checks
	signoff run $(COMPARE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_1500_r13

compare-signoff-base: compare compare-source
	signoff run $(BASE_COMPARE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_r13

# Rebuild releases 1.0, 1.1 and 1.2, apply the 1.3 ECO, run the project's checks on it, the function checks of
# its configuration, the DR-26 mutant demonstration and the equivalence check, then sign off with the release
# bars
release-1.3: final eco grade compare-start-hashes compare compare-source compare-own-checks compare-ci-function \
    compare-mutant compare-equivalence
	signoff run $(COMPARE_SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release_1.3

# Run the 1.3 release in a clean checkout beside this one
release-1.3-checkout: checkout-release-1.3

# Draw the cells that the ECO removed and added, for its run record
.PHONY: compare-picture
compare-picture: runs/c1_compare_eco.png
runs/c1_compare_eco.png: $(COMPARE_PNR)/final.def $(GRADE_PNR)/final.def eco/compare/picture.py \
    scripts/picture_view.py
	$(PYTHON_EXE) eco/compare/picture.py --start $(GRADE_PNR)/final.def --final $(COMPARE_PNR)/final.def \
	    --prefix $(COMPARE)_ --png $@
