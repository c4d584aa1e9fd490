# Timing ECO of release 1.2, the 1.5 GHz grade, on the routed release 1.1 block

GRADE := g1500
GRADE_DIR := $(BUILD)/$(GRADE)
GRADE_SRC := $(GRADE_DIR)/src
GRADE_SDC := $(GRADE_SRC)/constraints/$(TOP).sdc
GRADE_PERIOD_NS := 0.6666
GRADE_STAMP := $(GRADE_SRC)/inputs.sha256

.PHONY: grade-source

grade-source: $(GRADE_DIR)/design.json

# Copy the release constraints and apply the grade's patch, again only when their content changes
$(GRADE_STAMP): FORCE
	@mkdir -p $(@D)
	@{ sha256sum constraints/$(TOP).sdc eco/$(GRADE)/sdc.patch eco/$(GRADE)/grade_design.py; \
	   echo "clk_la $(GRADE_PERIOD_NS)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "grade: constraints or patch changed"; fi

$(GRADE_SDC): $(GRADE_STAMP)
	@mkdir -p $(@D)
	cp constraints/$(TOP).sdc $@
	patch --no-backup-if-mismatch -s $@ < eco/$(GRADE)/sdc.patch

# The grade's design file is that of release 1.1 with clk_la at the grade's period
$(GRADE_DIR)/design.json: $(ECO_DIR)/design.json $(GRADE_SDC) eco/$(GRADE)/grade_design.py
	python3 eco/$(GRADE)/grade_design.py $< $(GRADE_PERIOD_NS) $@

# Timed start: the routed release 1.1 block with its extracted wires, under the grade's constraints
GRADE_PNR := $(GRADE_DIR)/pnr
GRADE_START := $(ECO_PNR)/final.odb
GRADE_START_SPEF = TIME_SPEF_slow=$(ECO_PNR)/5_extract_slow.spef TIME_SPEF_fast=$(ECO_PNR)/5_extract_fast.spef
GRADE_TIME_RUN = PNR_DIR=$(GRADE_PNR) PNR_SDC=$(GRADE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN)
GRADE_TIMING := eco/$(GRADE)/time_report.tcl eco/$(GRADE)/timing.tcl eco/$(GRADE)/synchronizers.tcl flow/common.tcl

.PHONY: grade-start
grade-start: $(GRADE_PNR)/reports/start_func_summary.txt $(GRADE_PNR)/reports/start_shift_summary.txt

$(GRADE_PNR)/reports/start_%_summary.txt: $(ECO_PNR)/6_repair.sum $(GRADE_SDC) $(GRADE_TIMING) | $(GRADE_START)
	@mkdir -p $(GRADE_PNR)/logs
	MODE=$* TIME_NAME=start TIME_DB=$(GRADE_START) $(GRADE_START_SPEF) $(GRADE_TIME_RUN) \
	    -log $(GRADE_PNR)/logs/start_$*.log $(firstword $(GRADE_TIMING))

# Plan the swaps, resizes and hold buffers from the timed start
# GRADE_ATTEMPT 1 swaps logic cells only, 2 registers too, 3 also upsizes, 4 also splits loads; each buffers
# the register inputs whose hold the swaps took under the margin. The release is 4.
GRADE_PLAN := $(GRADE_DIR)/plan.tcl
GRADE_ATTEMPT ?= 4
GRADE_PLAN_ENV = PNR_DIR=$(GRADE_PNR) PNR_SDC=$(GRADE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) MODE=func \
    ECO_START=$(GRADE_START) ECO_START_SPEF_slow=$(ECO_PNR)/5_extract_slow.spef \
    ECO_START_SPEF_fast=$(ECO_PNR)/5_extract_fast.spef ECO_PLAN=$(GRADE_PLAN) ECO_ATTEMPT=$(GRADE_ATTEMPT) \
    ECO_SETUP_MARGIN=6 ECO_HOLD_MARGIN=10 ECO_SLVT_BOUND=32

.PHONY: grade-plan
grade-plan: $(GRADE_PLAN)

$(GRADE_DIR)/plan.sum: FORCE
	@mkdir -p $(@D)
	@{ echo '$(GRADE_PLAN_ENV)'; sha256sum eco/$(GRADE)/plan.tcl eco/$(GRADE)/timing.tcl flow/common.tcl \
	   flow/clock_nets.tcl $(GRADE_SDC) $(ECO_PNR)/6_repair.sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "grade: inputs of the plan changed"; fi

$(GRADE_PLAN): $(GRADE_DIR)/plan.sum $(GRADE_PNR)/padded_cells.txt | $(GRADE_START)
	@mkdir -p $(GRADE_PNR)/logs
	$(GRADE_PLAN_ENV) $(PNR_RUN) -log $(GRADE_PNR)/logs/plan.log eco/$(GRADE)/plan.tcl

$(GRADE_PNR)/padded_cells.txt: $(PNR_DIR)/padded_cells.txt
	@mkdir -p $(@D)
	cp $< $@

# Layout steps on the routed release 1.1 database: the grade's netlist edit, the shared placement, routing,
# fill and extraction, then the grade's timing
GRADE_STAGES := 1_netlist 2_place 3_route 4_fill 5_extract 6_time
GRADE_SCRIPT_1_netlist := eco/$(GRADE)/1_netlist.tcl
GRADE_SCRIPT_2_place := eco/2_place.tcl
GRADE_SCRIPT_3_route := eco/3_route.tcl
GRADE_SCRIPT_4_fill := eco/4_fill.tcl
GRADE_SCRIPT_5_extract := eco/5_extract.tcl
GRADE_SCRIPT_6_time := eco/$(GRADE)/6_time.tcl
GRADE_ENV = PNR_DIR=$(GRADE_PNR) PNR_SDC=$(GRADE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) MODE=func \
    ECO_START=$(GRADE_START) ECO_PLAN=$(GRADE_PLAN) ECO_PREFIX=$(GRADE)_
GRADE_COMMON := eco/eco_common.tcl flow/common.tcl flow/clock_nets.tcl $(GRADE_PNR)/padded_cells.txt
GRADE_INPUTS_1_netlist := $(GRADE_PLAN) $(ECO_PNR)/6_repair.sum
GRADE_INPUTS_2_place := $(GRADE_PNR)/1_netlist.sum
GRADE_INPUTS_3_route := $(GRADE_PNR)/2_place.sum $(PNR_HOOKS)
GRADE_INPUTS_4_fill := $(GRADE_PNR)/3_route.sum
GRADE_INPUTS_5_extract := $(GRADE_PNR)/4_fill.sum
GRADE_INPUTS_6_time := $(GRADE_PNR)/5_extract.sum eco/$(GRADE)/timing.tcl flow/report_timing.tcl flow/final_checks.tcl

.PHONY: grade-layout
grade-layout: grade-plan $(GRADE_PNR)/6_time.odb

$(GRADE_PNR)/%.sum: FORCE
	@mkdir -p $(@D)/logs
	@{ echo '$(PNR_RUN) $(GRADE_ENV)'; sha256sum $(GRADE_COMMON) $(GRADE_SCRIPT_$*) $(GRADE_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "grade: inputs of $* changed"; fi

$(foreach stage,$(GRADE_STAGES),$(eval $(GRADE_PNR)/$(stage).sum: $(GRADE_COMMON) $(GRADE_SCRIPT_$(stage)) \
    $(GRADE_INPUTS_$(stage))))

define grade_stage
$(GRADE_PNR)/$(1).odb: $(GRADE_PNR)/$(1).sum | $(2)
	@echo "grade: running $(1)"
	$$(GRADE_ENV) $$(PNR_RUN) -log $$(GRADE_PNR)/logs/$(1).log $$(GRADE_SCRIPT_$(1))
endef
$(eval $(call grade_stage,1_netlist,$(GRADE_START)))
$(eval $(call grade_stage,2_place,$(GRADE_PNR)/1_netlist.odb))
$(eval $(call grade_stage,3_route,$(GRADE_PNR)/2_place.odb))
$(eval $(call grade_stage,4_fill,$(GRADE_PNR)/3_route.odb))
$(eval $(call grade_stage,5_extract,$(GRADE_PNR)/4_fill.odb))
$(eval $(call grade_stage,6_time,$(GRADE_PNR)/5_extract.odb))

# The timing step writes the grade's hand-off database, DEF and netlist beside its own
$(GRADE_PNR)/final.def $(GRADE_PNR)/final.odb $(GRADE_PNR)/final.v: $(GRADE_PNR)/6_time.odb ;

# Time the result in both modes, as the start was timed
.PHONY: grade-timing
grade-timing: $(GRADE_PNR)/reports/final_func_summary.txt $(GRADE_PNR)/reports/final_shift_summary.txt

$(GRADE_PNR)/reports/final_%_summary.txt: $(GRADE_PNR)/6_time.odb $(GRADE_TIMING)
	MODE=$* TIME_NAME=final TIME_DB=$(GRADE_PNR)/final.odb TIME_SPEF_slow=$(GRADE_PNR)/5_extract_slow.spef \
	    TIME_SPEF_fast=$(GRADE_PNR)/5_extract_fast.spef $(GRADE_TIME_RUN) \
	    -log $(GRADE_PNR)/logs/final_$*.log $(firstword $(GRADE_TIMING))

# Hold the grade's hand-off files as built in the calls of make below, and those of release 1.1
GRADE_HOLD := $(ECO_HOLD) $(foreach file,final.v final.def final.odb final.gds,-o $(GRADE_PNR)/$(file))

$(GRADE_PNR)/final.gds: $(GRADE_PNR)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $< $@

# Count what the grade's ECO changed against release 1.1
$(GRADE_DIR)/reports/changes.txt: $(GRADE_PNR)/final.def $(ECO_PNR)/final.def eco/compare_routes.py
	@mkdir -p $(@D)
	python3 eco/compare_routes.py --start $(ECO_PNR)/final.def --final $(GRADE_PNR)/final.def \
	    --prefix $(GRADE)_ --report $@

.PHONY: grade grade-final grade-views grade-handoff-views grade-equivalence

# Build the release 1.2 block and its hand-off views
grade: grade-final grade-views
grade-final: grade-source grade-start grade-layout grade-timing $(GRADE_PNR)/final.gds $(GRADE_DIR)/reports/changes.txt

# Write the release 1.2 views with the release flow's recipes, on the grade's layout and constraints
GRADE_VIEW_DIR := $(GRADE_DIR)/views
GRADE_HANDOFF_DIR := views/1.2
GRADE_VIEW_NOTE := Generated from the routed block of release 1.2 by make grade-handoff-views, do not edit
GRADE_VIEW_ARGS = VIEW_DIR=$(GRADE_VIEW_DIR) VIEW_DEF=$(GRADE_PNR)/final.def HANDOFF_DIR=$(GRADE_HANDOFF_DIR) \
    CHECK_DIR=$(GRADE_DIR)/checks VIEW_NOTE="$(GRADE_VIEW_NOTE)" VIEW_CONSTRAINTS=$(GRADE_SDC)

grade-views: grade-final
	$(MAKE) --no-print-directory lef liberty netlist spef sdc $(GRADE_VIEW_ARGS)

grade-handoff-views: grade-final
	$(MAKE) --no-print-directory handoff-views $(GRADE_VIEW_ARGS)

# Prove the grade's netlist equal to the patched RTL of release 1.1
grade-equivalence: grade-final
	$(MAKE) --no-print-directory $(GRADE_HOLD) equivalence EQ_DIR=$(GRADE_DIR)/equivalence \
	    EQ_NETLIST=$(GRADE_PNR)/final.v SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)"

# Run the project's own checks on the grade's layout
.PHONY: grade-own-checks grade-xprop grade-scan-sim grade-rule-report grade-reserved-track-drc \
    grade-check-floorplan grade-block-figures grade-flow-gate

grade-own-checks: grade-xprop grade-scan-sim grade-rule-report grade-reserved-track-drc grade-check-floorplan \
    grade-block-figures grade-flow-gate

grade-xprop: grade-final
	$(MAKE) --no-print-directory $(GRADE_HOLD) xprop XPROP_DIR=$(GRADE_DIR)/xprop RTL_FILES="$(ECO_RTL)" \
	    XPROP_NETLIST=$(GRADE_PNR)/final.v

grade-scan-sim: grade-final
	$(MAKE) --no-print-directory $(GRADE_HOLD) scan-sim SCAN_SIM_DIR=$(GRADE_DIR)/xprop/scan \
	    SCAN_NETLIST=$(GRADE_PNR)/final.v SCAN_CHAINS=$(PNR_DIR)/scan_chains.txt

grade-rule-report: grade-final
	$(MAKE) --no-print-directory $(GRADE_HOLD) rule-report rule-report-planted RULE_DEF=$(GRADE_PNR)/final.def \
	    CHECK_DIR=$(GRADE_DIR)/checks

grade-reserved-track-drc: grade-final
	$(MAKE) --no-print-directory $(GRADE_HOLD) reserved-track-drc VIEW_DEF=$(GRADE_PNR)/final.def \
	    CHECK_DIR=$(GRADE_DIR)/checks

grade-check-floorplan: grade-final
	$(MAKE) --no-print-directory $(GRADE_HOLD) check-floorplan FLOORPLAN_DEF=$(GRADE_PNR)/final.def

grade-block-figures: grade-final
	$(MAKE) --no-print-directory $(GRADE_HOLD) block-figures FIGURE_DEF=$(GRADE_PNR)/final.def \
	    FIGURE_DIR=$(GRADE_DIR)/figures FIGURE_SDC=$(GRADE_SDC) FIGURE_DESIGN=$(GRADE_DIR)/design.json

grade-flow-gate: grade-final
	python3 scripts/flow_gate.py $(GRADE_PNR) signoff/pending 3_route 6_time $(GRADE)

# Compare the rebuilt layouts of releases 1.0 and 1.1 with those that their release runs signed off
.PHONY: grade-start-hashes
grade-start-hashes: $(PNR_DIR)/final.def $(ECO_PNR)/final.def
	@status=0; while read -r hash path run; do \
	    case "$$hash" in "#"*|"") continue;; esac; \
	    built=$$(sha256sum $$path | cut -d' ' -f1); \
	    if [ "$$built" = "$$hash" ]; then echo "grade-start-hashes: $$path equals that of run $$run"; \
	    else echo "grade-start-hashes: FAIL $$path is $$built, not $$hash of run $$run, so its whole sign-off must run again"; \
	        status=1; fi; \
	done < eco/$(GRADE)/start_hashes.txt; exit $$status

# Sign off release 1.2 at the grade, and its layout at the 1.35 GHz limits
GRADE_SIGNOFF_CONFIG := signoff/$(TOP)_1500.toml
BASE_GRADE_SIGNOFF_CONFIG := signoff/$(TOP)_r12.toml

.PHONY: grade-signoff grade-signoff-base release-1.2 release-1.2-checkout

grade-signoff: grade grade-own-checks
	signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_1500

grade-signoff-base: grade
	signoff run $(BASE_GRADE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_r12

# Rebuild releases 1.0 and 1.1, apply the grade's ECO, run the project's checks on it, then sign off with the
# release bars
release-1.2: final eco grade-start-hashes grade grade-own-checks
	signoff run $(GRADE_SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release_1.2

# Run the 1.2 release in a clean checkout beside this one
release-1.2-checkout: checkout-release-1.2

# Draw the cells that the grade's ECO changed, for its run record
.PHONY: grade-picture
grade-picture: runs/g1_grade_eco.png
runs/g1_grade_eco.png: $(GRADE_PNR)/final.def $(GRADE_PLAN) eco/$(GRADE)/grade_picture.py scripts/picture_view.py
	$(PYTHON_EXE) eco/$(GRADE)/grade_picture.py --def $< --plan $(GRADE_PLAN) --prefix $(GRADE)_ --png $@
