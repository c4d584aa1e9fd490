# Functional ECO of release 1.4 on the routed release 1.3 block

DR25_PNR := $(DR25_DIR)/pnr
DR25_EDIT := $(DR25_PNR)/edit
DR25_START := $(COMPARE_PNR)/final.odb
DR25_PLAN := $(DR25_DIR)/plan.tcl
DR25_SYNTH := $(DR25_DIR)/synth/$(TOP).v

.PHONY: dr25-plan

# Plan the edit from the 1.3 synthesis, the 1.4 synthesis and the 1.3 layout netlist
dr25-plan: $(DR25_PLAN)

$(DR25_DIR)/plan.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum eco/$(DR25)/plan.py eco/compare_netlists.py $(ECO_DIR)/synth/$(TOP).v $(DR25_SYNTH) \
	   $(COMPARE_PNR)/final.v; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "dr25: inputs of the plan changed"; fi

# The two syntheses stamp their inputs by content, and the plan's stamp hashes their netlists
$(DR25_DIR)/plan.sum: $(COMPARE_PNR)/final.v | eco-synth dr25-synth

$(DR25_PLAN): $(DR25_DIR)/plan.sum
	python3 eco/$(DR25)/plan.py --old $(ECO_DIR)/synth/$(TOP).v --new $(DR25_SYNTH) --layout $(COMPARE_PNR)/final.v \
	    --liberty $(ECO_LIBERTY) --json $(DR25_DIR)/plan.json --tcl $@.new --report $(DR25_DIR)/plan.txt
	mv $@.new $@

# Edit steps on the routed 1.3 database: the netlist edit, placement of the added cells, scan and clock
# hookup, then the shared routing, fill and extraction, and timing
# The clock hookup saves as 2_place, the database that the shared routing step opens.
DR25_EDIT_STAGES := 1_netlist 2_cells 2_scan 2_place 3_route 4_fill 5_extract 6_time
DR25_EDIT_SCRIPT_1_netlist := eco/$(DR25)/1_netlist.tcl
DR25_EDIT_SCRIPT_2_cells := eco/$(DR25)/2_cells.tcl
DR25_EDIT_SCRIPT_2_scan := eco/$(DR25)/2_scan.tcl
DR25_EDIT_SCRIPT_2_place := eco/$(DR25)/2_clock.tcl
DR25_EDIT_SCRIPT_3_route := eco/3_route.tcl
DR25_EDIT_SCRIPT_4_fill := eco/4_fill.tcl
DR25_EDIT_SCRIPT_5_extract := eco/5_extract.tcl
DR25_EDIT_SCRIPT_6_time := eco/$(DR25)/6_time.tcl
DR25_EDIT_ENV = PNR_DIR=$(DR25_EDIT) PNR_SDC=$(GRADE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) MODE=func \
    ECO_START=$(DR25_START) ECO_PLAN=$(DR25_PLAN) ECO_PREFIX=$(DR25)_
DR25_EDIT_COMMON := eco/eco_common.tcl eco/$(DR25)/common.tcl flow/common.tcl flow/clock_nets.tcl \
    $(DR25_EDIT)/padded_cells.txt
DR25_EDIT_INPUTS_1_netlist := $(DR25_PLAN) $(DR25_PNR)/start.sum
DR25_EDIT_INPUTS_2_cells := $(DR25_EDIT)/1_netlist.sum
DR25_EDIT_INPUTS_2_scan := $(DR25_EDIT)/2_cells.sum flow/scan_trace.tcl
DR25_EDIT_INPUTS_2_place := $(DR25_EDIT)/2_scan.sum flow/scan_trace.tcl
DR25_EDIT_INPUTS_3_route := $(DR25_EDIT)/2_place.sum $(PNR_HOOKS)
DR25_EDIT_INPUTS_4_fill := $(DR25_EDIT)/3_route.sum
DR25_EDIT_INPUTS_5_extract := $(DR25_EDIT)/4_fill.sum
DR25_EDIT_INPUTS_6_time := $(DR25_EDIT)/5_extract.sum eco/g1500/timing.tcl flow/report_timing.tcl \
    flow/final_checks.tcl

.PHONY: dr25-edit

dr25-edit: dr25-plan $(DR25_EDIT)/6_time.odb

# Stamp the 1.3 database by its DEF's content, so that a rebuilt but equal layout starts nothing
$(DR25_PNR)/start.sum: $(COMPARE_PNR)/final.def
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(DR25_EDIT)/padded_cells.txt $(DR25_PNR)/padded_cells.txt: $(PNR_DIR)/padded_cells.txt
	@mkdir -p $(@D)
	cp $< $@

$(DR25_EDIT)/%.sum: FORCE
	@mkdir -p $(@D)/logs
	@{ echo '$(PNR_RUN) $(DR25_EDIT_ENV)'; sha256sum $(DR25_EDIT_COMMON) $(DR25_EDIT_SCRIPT_$*) \
	   $(DR25_EDIT_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "dr25: inputs of edit step $* changed"; fi

$(foreach stage,$(DR25_EDIT_STAGES),$(eval $(DR25_EDIT)/$(stage).sum: $(DR25_EDIT_COMMON) \
    $(DR25_EDIT_SCRIPT_$(stage)) $(DR25_EDIT_INPUTS_$(stage))))

# A step run again starts from the record as the step before it left it, so that no line is written twice
define dr25_record
	@mkdir -p $(1)/reports/records
	$(if $(2),@cp $(1)/reports/records/$(2).txt $(1)/reports/eco_record.txt)
endef

define dr25_edit_stage
$(DR25_EDIT)/$(1).odb: $(DR25_EDIT)/$(1).sum | $(2)
	@echo "dr25: running edit step $(1)"
	$(call dr25_record,$(DR25_EDIT),$(3))
	$$(DR25_EDIT_ENV) $$(PNR_RUN) -log $$(DR25_EDIT)/logs/$(1).log $$(DR25_EDIT_SCRIPT_$(1))
	@cp $(DR25_EDIT)/reports/eco_record.txt $(DR25_EDIT)/reports/records/$(1).txt
endef
$(eval $(call dr25_edit_stage,1_netlist,$(DR25_START),))
$(eval $(call dr25_edit_stage,2_cells,$(DR25_EDIT)/1_netlist.odb,1_netlist))
$(eval $(call dr25_edit_stage,2_scan,$(DR25_EDIT)/2_cells.odb,2_cells))
$(eval $(call dr25_edit_stage,2_place,$(DR25_EDIT)/2_scan.odb,2_scan))
$(eval $(call dr25_edit_stage,3_route,$(DR25_EDIT)/2_place.odb,2_place))
$(eval $(call dr25_edit_stage,4_fill,$(DR25_EDIT)/3_route.odb,3_route))
$(eval $(call dr25_edit_stage,5_extract,$(DR25_EDIT)/4_fill.odb,4_fill))
$(eval $(call dr25_edit_stage,6_time,$(DR25_EDIT)/5_extract.odb,5_extract))

# Repair plan on the edited block: the grade's planner swaps and resizes toward the setup margin, then the
# rerouted scan links that the edit left under the hold margin get a buffer each
# The margin covers the largest gap by which the flow read faster than sign-off on these families.
# DR25_ATTEMPT takes the grade's levels: 1 swaps logic cells, 2 registers too, 3 also upsizes, 4 also splits.
DR25_REPAIR_PLAN := $(DR25_DIR)/plan_repair.tcl
DR25_ATTEMPT ?= 3
DR25_MARGIN ?= 10
DR25_REPAIR_ENV = PNR_DIR=$(DR25_PNR) PNR_SDC=$(GRADE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) MODE=func \
    ECO_START=$(DR25_EDIT)/final.odb ECO_START_SPEF_slow=$(DR25_EDIT)/5_extract_slow.spef \
    ECO_START_SPEF_fast=$(DR25_EDIT)/5_extract_fast.spef ECO_PLAN=$(DR25_REPAIR_PLAN) \
    ECO_ATTEMPT=$(DR25_ATTEMPT) ECO_SETUP_MARGIN=$(DR25_MARGIN) ECO_HOLD_MARGIN=10 ECO_SLVT_BOUND=32

.PHONY: dr25-repair-plan
dr25-repair-plan: $(DR25_REPAIR_PLAN)

$(DR25_DIR)/plan_repair.sum: FORCE
	@mkdir -p $(@D)
	@{ echo '$(DR25_REPAIR_ENV)'; sha256sum eco/g1500/plan.tcl eco/g1500/timing.tcl flow/common.tcl \
	   flow/clock_nets.tcl $(GRADE_SDC) eco/compare/hold_links.py $(DR25_EDIT)/6_time.sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "dr25: inputs of the repair plan changed"; fi

$(DR25_DIR)/plan_repair.sum: $(DR25_EDIT)/6_time.sum

$(DR25_REPAIR_PLAN): $(DR25_DIR)/plan_repair.sum $(DR25_PNR)/padded_cells.txt | $(DR25_EDIT)/6_time.odb
	@mkdir -p $(DR25_PNR)/logs
	$(DR25_REPAIR_ENV) $(PNR_RUN) -log $(DR25_PNR)/logs/plan.log eco/g1500/plan.tcl
	python3 eco/compare/hold_links.py $@ $(DR25_EDIT)/reports/6_time_hold_links.txt || { rm -f $@; exit 1; }

# Repair steps on the edited block, with the grade's netlist edit and timing and the shared steps between
DR25_STAGES := 1_netlist 2_place 3_route 4_fill 5_extract 6_time
DR25_SCRIPT_1_netlist := eco/g1500/1_netlist.tcl
DR25_SCRIPT_2_place := eco/2_place.tcl
DR25_SCRIPT_3_route := eco/3_route.tcl
DR25_SCRIPT_4_fill := eco/4_fill.tcl
DR25_SCRIPT_5_extract := eco/5_extract.tcl
DR25_SCRIPT_6_time := eco/g1500/6_time.tcl
DR25_ENV = PNR_DIR=$(DR25_PNR) PNR_SDC=$(GRADE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) MODE=func \
    ECO_START=$(DR25_EDIT)/final.odb ECO_PLAN=$(DR25_REPAIR_PLAN) ECO_PREFIX=$(DR25)_
DR25_COMMON := eco/eco_common.tcl flow/common.tcl flow/clock_nets.tcl $(DR25_PNR)/padded_cells.txt
DR25_INPUTS_1_netlist := $(DR25_REPAIR_PLAN) $(DR25_EDIT)/6_time.sum
DR25_INPUTS_2_place := $(DR25_PNR)/1_netlist.sum
DR25_INPUTS_3_route := $(DR25_PNR)/2_place.sum $(PNR_HOOKS)
DR25_INPUTS_4_fill := $(DR25_PNR)/3_route.sum
DR25_INPUTS_5_extract := $(DR25_PNR)/4_fill.sum
DR25_INPUTS_6_time := $(DR25_PNR)/5_extract.sum eco/g1500/timing.tcl flow/report_timing.tcl flow/final_checks.tcl

.PHONY: dr25-layout

dr25-layout: dr25-edit dr25-repair-plan $(DR25_PNR)/6_time.odb

$(DR25_PNR)/%.sum: FORCE
	@mkdir -p $(@D)/logs
	@{ echo '$(PNR_RUN) $(DR25_ENV)'; sha256sum $(DR25_COMMON) $(DR25_SCRIPT_$*) $(DR25_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "dr25: inputs of repair step $* changed"; fi

$(foreach stage,$(DR25_STAGES),$(eval $(DR25_PNR)/$(stage).sum: $(DR25_COMMON) $(DR25_SCRIPT_$(stage)) \
    $(DR25_INPUTS_$(stage))))

define dr25_stage
$(DR25_PNR)/$(1).odb: $(DR25_PNR)/$(1).sum | $(2)
	@echo "dr25: running repair step $(1)"
	$(call dr25_record,$(DR25_PNR),$(3))
	$$(DR25_ENV) $$(PNR_RUN) -log $$(DR25_PNR)/logs/$(1).log $$(DR25_SCRIPT_$(1))
	@cp $(DR25_PNR)/reports/eco_record.txt $(DR25_PNR)/reports/records/$(1).txt
endef
$(eval $(call dr25_stage,1_netlist,$(DR25_EDIT)/final.odb,))
$(eval $(call dr25_stage,2_place,$(DR25_PNR)/1_netlist.odb,1_netlist))
$(eval $(call dr25_stage,3_route,$(DR25_PNR)/2_place.odb,2_place))
$(eval $(call dr25_stage,4_fill,$(DR25_PNR)/3_route.odb,3_route))
$(eval $(call dr25_stage,5_extract,$(DR25_PNR)/4_fill.odb,4_fill))
$(eval $(call dr25_stage,6_time,$(DR25_PNR)/5_extract.odb,5_extract))

$(DR25_EDIT)/final.odb $(DR25_EDIT)/final.def $(DR25_EDIT)/final.v: $(DR25_EDIT)/6_time.odb ;
$(DR25_PNR)/final.odb $(DR25_PNR)/final.def $(DR25_PNR)/final.v: $(DR25_PNR)/6_time.odb ;

# Time the result in both modes at each corner, under the grade's constraints and under those of the release
# period, each run in a session of its own
DR25_TIME_RUN = TIME_DB=$(DR25_PNR)/final.odb TIME_SPEF_slow=$(DR25_PNR)/5_extract_slow.spef \
    TIME_SPEF_fast=$(DR25_PNR)/5_extract_fast.spef PNR_DIR=$(DR25_PNR) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN)
DR25_TIMING_REPORTS := $(foreach name,final base,$(foreach mode,func shift,\
    $(DR25_PNR)/reports/$(name)_$(mode)_summary.txt))

.PHONY: dr25-timing
dr25-timing: $(DR25_TIMING_REPORTS)

$(DR25_PNR)/reports/final_%_summary.txt: $(DR25_PNR)/6_time.odb $(GRADE_TIMING) $(GRADE_SDC)
	MODE=$* TIME_NAME=final PNR_SDC=$(GRADE_SDC) $(DR25_TIME_RUN) -log $(DR25_PNR)/logs/final_$*.log \
	    $(firstword $(GRADE_TIMING))

$(DR25_PNR)/reports/base_%_summary.txt: $(DR25_PNR)/6_time.odb $(GRADE_TIMING) $(PNR_SDC)
	MODE=$* TIME_NAME=base PNR_SDC=$(PNR_SDC) $(DR25_TIME_RUN) -log $(DR25_PNR)/logs/base_$*.log \
	    $(firstword $(GRADE_TIMING))

# Trace the chains of the hand-off netlist into the chain list
$(DR25_PNR)/scan_chains.txt: $(DR25_PNR)/final.v scripts/trace_chains.py
	python3 scripts/trace_chains.py --netlist $< --out $@

$(DR25_PNR)/final.gds: $(DR25_PNR)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $< $@

# Count what the ECO changed against release 1.3
$(DR25_PNR)/reports/changes.txt: $(DR25_PNR)/final.def $(COMPARE_PNR)/final.def eco/compare_routes.py
	@mkdir -p $(@D)
	python3 eco/compare_routes.py --start $(COMPARE_PNR)/final.def --final $(DR25_PNR)/final.def \
	    --prefix $(DR25)_ --report $@

# Hold the 1.4 hand-off files as built in the calls of make below, and those of releases 1.1 to 1.3
DR25_HOLD := $(COMPARE_HOLD) $(foreach file,final.v final.def final.odb final.gds,-o $(DR25_PNR)/$(file))

.PHONY: dr25 dr25-final dr25-views dr25-handoff-views dr25-equivalence dr25-flow-gate

# Build the release 1.4 block and its hand-off views
dr25: dr25-final dr25-views

dr25-final: dr25-plan dr25-layout dr25-timing $(DR25_PNR)/final.gds $(DR25_PNR)/scan_chains.txt \
    $(DR25_PNR)/reports/changes.txt $(DR25_DIR)/plan_bounds.txt

# Derive the frozen bounds from the plan and the steps' records, beside what the layouts measure, and add the
# attempts to the ECO record
$(DR25_DIR)/plan_bounds.txt: $(DR25_PNR)/reports/changes.txt $(DR25_TIMING_REPORTS) eco/$(DR25)/record.py
	python3 eco/$(DR25)/record.py --plan $(DR25_DIR)/plan.json --edit $(DR25_EDIT) --repair $(DR25_PNR) \
	    --repair-plan $(DR25_REPAIR_PLAN) --changes $(DR25_PNR)/reports/changes.txt --out $@

# Write the release 1.4 views with the release flow's recipes, on the 1.4 layout and the grade's constraints
DR25_VIEW_DIR := $(DR25_DIR)/views
DR25_HANDOFF_DIR := views/1.4
DR25_VIEW_NOTE := Generated from the routed block of release 1.4 by make dr25-handoff-views, do not edit
DR25_VIEW_ARGS = VIEW_DIR=$(DR25_VIEW_DIR) VIEW_DEF=$(DR25_PNR)/final.def HANDOFF_DIR=$(DR25_HANDOFF_DIR) \
    CHECK_DIR=$(DR25_PNR)/checks VIEW_NOTE="$(DR25_VIEW_NOTE)" VIEW_CONSTRAINTS=$(GRADE_SDC)

dr25-views: dr25-final
	$(MAKE) --no-print-directory lef liberty netlist spef sdc $(DR25_VIEW_ARGS)

dr25-handoff-views: dr25-final
	$(MAKE) --no-print-directory handoff-views $(DR25_VIEW_ARGS)

# Prove the 1.4 netlist equal to the patched RTL of release 1.4
dr25-equivalence: dr25-final
	$(MAKE) --no-print-directory $(DR25_HOLD) equivalence EQ_DIR=$(DR25_PNR)/equivalence \
	    EQ_NETLIST=$(DR25_PNR)/final.v SYNTH_DIR=$(DR25_DIR)/synth RTL_FILES="$(DR25_RTL)"

# Gate the repair pass's routing and final steps with the flow's pending rows, and hold the edit pass's
# routing to the router markers of release 1.3
dr25-flow-gate: dr25-final
	python3 scripts/flow_gate.py $(DR25_PNR) signoff/pending 3_route 6_time $(DR25)
	python3 eco/$(DR25)/route_markers.py --start $(COMPARE_PNR)/reports/3_route_drc.rpt \
	    $(DR25_EDIT)/reports/3_route_drc.rpt $(DR25_PNR)/reports/3_route_drc.rpt

# Show that the marker check fails a route with one marker more than the start's
.PHONY: dr25-route-markers-bad
dr25-route-markers-bad: dr25-final
	@mkdir -p $(DR25_PNR)/checks
	@cp $(DR25_EDIT)/reports/3_route_drc.rpt $(DR25_PNR)/checks/planted_drc.rpt
	@printf 'violation type: Short\n\tsrcs: net:planted_a net:planted_b\n\tbbox = %s on Layer M2\n' \
	    '(1.0000, 1.0000) - (1.1000, 1.1000)' >> $(DR25_PNR)/checks/planted_drc.rpt
	@if python3 eco/$(DR25)/route_markers.py --start $(COMPARE_PNR)/reports/3_route_drc.rpt \
	    $(DR25_PNR)/checks/planted_drc.rpt > $(DR25_PNR)/checks/planted_drc.log; then \
	    cat $(DR25_PNR)/checks/planted_drc.log; \
	    echo "dr25-route-markers-bad: the check passed a planted marker"; exit 1; fi
	@grep -q "1 added" $(DR25_PNR)/checks/planted_drc.log || \
	    { echo "dr25-route-markers-bad: the planted marker went unreported"; exit 1; }
	@echo "dr25-route-markers-bad: the planted marker was reported"
