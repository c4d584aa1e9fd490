# Functional ECO of release 1.5 on the routed release 1.4 block

DR29_PNR := $(DR29_DIR)/pnr
DR29_EDIT := $(DR29_PNR)/edit
DR29_START := $(DR25_PNR)/final.odb
DR29_PLAN := $(DR29_DIR)/plan.tcl
DR29_SYNTH := $(DR29_DIR)/synth/$(TOP).v
DR29_HOLD_MARGIN := 10

.PHONY: dr29-plan

# Plan the edit from the 1.4 synthesis, the 1.5 synthesis and the 1.4 layout netlist
dr29-plan: $(DR29_PLAN)

$(DR29_DIR)/plan.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum eco/$(DR29)/plan.py eco/$(DR25)/plan.py eco/compare_netlists.py $(DR25_SYNTH) $(DR29_SYNTH) \
	   $(DR25_PNR)/final.v; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "dr29: inputs of the plan changed"; fi

# The two syntheses stamp their inputs by content, and the plan's stamp hashes their netlists
$(DR29_DIR)/plan.sum: $(DR25_PNR)/final.v | dr25-synth dr29-synth

$(DR29_PLAN): $(DR29_DIR)/plan.sum
	python3 eco/$(DR29)/plan.py --old $(DR25_SYNTH) --new $(DR29_SYNTH) --layout $(DR25_PNR)/final.v \
	    --liberty $(ECO_LIBERTY) --json $(DR29_DIR)/plan.json --tcl $@.new --report $(DR29_DIR)/plan.txt
	mv $@.new $@

# Edit steps on the routed 1.4 database, with the steps of release 1.4, after a step that clears the marks of
# the 1.4 cells, and with a netlist edit that runs that of 1.4 and checks its nets again
# The plan adds no register, so the scan and clock hookup steps join and clock nothing. They still run, since
# they trace the chains and leaves of the edited block and save 2_place, which the shared routing opens.
DR29_EDIT_STAGES := 0_start 1_netlist 2_cells 2_scan 2_place 3_route 4_fill 5_extract 6_time
DR29_EDIT_SCRIPT_0_start := eco/$(DR29)/0_start.tcl
DR29_EDIT_SCRIPT_1_netlist := eco/$(DR29)/1_netlist.tcl
DR29_EDIT_SCRIPT_2_cells := eco/$(DR25)/2_cells.tcl
DR29_EDIT_SCRIPT_2_scan := eco/$(DR25)/2_scan.tcl
DR29_EDIT_SCRIPT_2_place := eco/$(DR25)/2_clock.tcl
DR29_EDIT_SCRIPT_3_route := eco/3_route.tcl
DR29_EDIT_SCRIPT_4_fill := eco/4_fill.tcl
DR29_EDIT_SCRIPT_5_extract := eco/5_extract.tcl
DR29_EDIT_SCRIPT_6_time := eco/$(DR25)/6_time.tcl
DR29_EDIT_ENV = PNR_DIR=$(DR29_EDIT) PNR_SDC=$(DR29_SDC) PLATFORM_DIR=$(PLATFORM_DIR) MODE=func \
    ECO_PLAN=$(DR29_PLAN) ECO_PREFIX=$(DR29)_
DR29_EDIT_START = $(if $(filter 0_start,$(1)),$(DR29_START),$(DR29_EDIT)/0_start.odb)
DR29_EDIT_COMMON := eco/eco_common.tcl eco/$(DR25)/common.tcl flow/common.tcl flow/clock_nets.tcl \
    $(DR29_EDIT)/padded_cells.txt
DR29_EDIT_INPUTS_0_start := $(DR29_PNR)/start.sum
DR29_EDIT_INPUTS_1_netlist := $(DR29_PLAN) $(DR29_EDIT)/0_start.sum eco/$(DR25)/1_netlist.tcl
DR29_EDIT_INPUTS_2_cells := $(DR29_EDIT)/1_netlist.sum
DR29_EDIT_INPUTS_2_scan := $(DR29_EDIT)/2_cells.sum flow/scan_trace.tcl
DR29_EDIT_INPUTS_2_place := $(DR29_EDIT)/2_scan.sum flow/scan_trace.tcl
DR29_EDIT_INPUTS_3_route := $(DR29_EDIT)/2_place.sum $(PNR_HOOKS)
DR29_EDIT_INPUTS_4_fill := $(DR29_EDIT)/3_route.sum
DR29_EDIT_INPUTS_5_extract := $(DR29_EDIT)/4_fill.sum
DR29_EDIT_INPUTS_6_time := $(DR29_EDIT)/5_extract.sum eco/g1500/timing.tcl flow/report_timing.tcl \
    flow/final_checks.tcl $(DR29_SDC)

.PHONY: dr29-edit

dr29-edit: dr29-plan $(DR29_EDIT)/6_time.odb

# Stamp the 1.4 database by its DEF's content, so that a rebuilt but equal layout starts nothing
$(DR29_PNR)/start.sum: $(DR25_PNR)/final.def
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(DR29_EDIT)/padded_cells.txt $(DR29_PNR)/padded_cells.txt: $(PNR_DIR)/padded_cells.txt
	@mkdir -p $(@D)
	cp $< $@

$(DR29_EDIT)/%.sum: FORCE
	@mkdir -p $(@D)/logs
	@{ echo '$(PNR_RUN) $(DR29_EDIT_ENV) ECO_START=$(call DR29_EDIT_START,$*)'; \
	   sha256sum $(DR29_EDIT_COMMON) $(DR29_EDIT_SCRIPT_$*) \
	   $(DR29_EDIT_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "dr29: inputs of edit step $* changed"; fi

$(foreach stage,$(DR29_EDIT_STAGES),$(eval $(DR29_EDIT)/$(stage).sum: $(DR29_EDIT_COMMON) \
    $(DR29_EDIT_SCRIPT_$(stage)) $(DR29_EDIT_INPUTS_$(stage))))

define dr29_edit_stage
$(DR29_EDIT)/$(1).odb: $(DR29_EDIT)/$(1).sum | $(2)
	@echo "dr29: running edit step $(1)"
	$(call dr25_record,$(DR29_EDIT),$(3))
	$$(DR29_EDIT_ENV) ECO_START=$$(call DR29_EDIT_START,$(1)) $$(PNR_RUN) -log $$(DR29_EDIT)/logs/$(1).log \
	    $$(DR29_EDIT_SCRIPT_$(1))
	@cp $(DR29_EDIT)/reports/eco_record.txt $(DR29_EDIT)/reports/records/$(1).txt
endef
$(eval $(call dr29_edit_stage,0_start,$(DR29_START) $(DR29_PLAN),))
$(eval $(call dr29_edit_stage,1_netlist,$(DR29_EDIT)/0_start.odb,0_start))
$(eval $(call dr29_edit_stage,2_cells,$(DR29_EDIT)/1_netlist.odb,1_netlist))
$(eval $(call dr29_edit_stage,2_scan,$(DR29_EDIT)/2_cells.odb,2_cells))
$(eval $(call dr29_edit_stage,2_place,$(DR29_EDIT)/2_scan.odb,2_scan))
$(eval $(call dr29_edit_stage,3_route,$(DR29_EDIT)/2_place.odb,2_place))
$(eval $(call dr29_edit_stage,4_fill,$(DR29_EDIT)/3_route.odb,3_route))
$(eval $(call dr29_edit_stage,5_extract,$(DR29_EDIT)/4_fill.odb,4_fill))
$(eval $(call dr29_edit_stage,6_time,$(DR29_EDIT)/5_extract.odb,5_extract))

# Shift-mode hold of the edited block
# The repair plan times functional mode only, and the constraints of release 1.5 time every scan link in
# shift, those behind the clock gates too. So the edited block is timed in shift at both corners, and every
# scan input under the hold margin there gets a hold buffer in the repair plan.
DR29_SHIFT_ENV = MODE=shift TIME_NAME=edit TIME_DB=$(DR29_EDIT)/final.odb \
    TIME_SPEF_slow=$(DR29_EDIT)/5_extract_slow.spef TIME_SPEF_fast=$(DR29_EDIT)/5_extract_fast.spef \
    PNR_DIR=$(DR29_EDIT) PNR_SDC=$(DR29_SDC) PLATFORM_DIR=$(PLATFORM_DIR)
DR29_SHIFT_LINKS := $(DR29_EDIT)/reports/shift_hold_links.txt

$(DR29_EDIT)/shift_hold.sum: FORCE
	@mkdir -p $(@D)/logs
	@{ echo '$(PNR_RUN) $(DR29_SHIFT_ENV) $(DR29_HOLD_MARGIN)'; sha256sum $(GRADE_TIMING) eco/$(DR29)/shift_links.py \
	   $(DR29_SDC) $(DR29_EDIT)/6_time.sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "dr29: inputs of the shift hold step changed"; fi

$(DR29_EDIT)/shift_hold.sum: $(GRADE_TIMING) eco/$(DR29)/shift_links.py $(DR29_SDC) $(DR29_EDIT)/6_time.sum

$(DR29_SHIFT_LINKS): $(DR29_EDIT)/shift_hold.sum | $(DR29_EDIT)/6_time.odb
	@echo "dr29: timing the edited block in shift mode"
	$(DR29_SHIFT_ENV) $(PNR_RUN) -log $(DR29_EDIT)/logs/edit_shift.log $(firstword $(GRADE_TIMING))
	python3 eco/$(DR29)/shift_links.py --endpoints $(DR29_EDIT)/reports/edit_shift_endpoints.txt \
	    --margin $(DR29_HOLD_MARGIN) --out $@

# Repair plan on the edited block: the grade's planner swaps and resizes toward the setup margin, then the
# rerouted scan links that the edit left under the hold margin in functional mode, and the scan links under
# it in shift mode, get a buffer each
# DR29_ATTEMPT takes the grade's levels: 1 swaps logic cells, 2 registers too, 3 also upsizes, 4 also splits.
DR29_REPAIR_PLAN := $(DR29_DIR)/plan_repair.tcl
DR29_ATTEMPT ?= 3
DR29_MARGIN ?= 10
DR29_REPAIR_ENV = PNR_DIR=$(DR29_PNR) PNR_SDC=$(DR29_SDC) PLATFORM_DIR=$(PLATFORM_DIR) MODE=func \
    ECO_START=$(DR29_EDIT)/final.odb ECO_START_SPEF_slow=$(DR29_EDIT)/5_extract_slow.spef \
    ECO_START_SPEF_fast=$(DR29_EDIT)/5_extract_fast.spef ECO_PLAN=$(DR29_REPAIR_PLAN) \
    ECO_ATTEMPT=$(DR29_ATTEMPT) ECO_SETUP_MARGIN=$(DR29_MARGIN) ECO_HOLD_MARGIN=$(DR29_HOLD_MARGIN) ECO_SLVT_BOUND=32

.PHONY: dr29-repair-plan
dr29-repair-plan: $(DR29_REPAIR_PLAN)

$(DR29_DIR)/plan_repair.sum: FORCE
	@mkdir -p $(@D)
	@{ echo '$(DR29_REPAIR_ENV)'; sha256sum eco/g1500/plan.tcl eco/g1500/timing.tcl flow/common.tcl \
	   flow/clock_nets.tcl $(DR29_SDC) eco/compare/hold_links.py $(DR29_EDIT)/6_time.sum $(DR29_SHIFT_LINKS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "dr29: inputs of the repair plan changed"; fi

$(DR29_DIR)/plan_repair.sum: $(DR29_EDIT)/6_time.sum $(DR29_SDC) $(DR29_SHIFT_LINKS)

# Join the two lists of links, the functional ones first, so that the hold buffers are numbered in one run
$(DR29_REPAIR_PLAN): $(DR29_DIR)/plan_repair.sum $(DR29_PNR)/padded_cells.txt | $(DR29_EDIT)/6_time.odb
	@mkdir -p $(DR29_PNR)/logs
	$(DR29_REPAIR_ENV) $(PNR_RUN) -log $(DR29_PNR)/logs/plan.log eco/g1500/plan.tcl
	awk '!seen[$$0]++' $(DR29_EDIT)/reports/6_time_hold_links.txt $(DR29_SHIFT_LINKS) > $(DR29_DIR)/hold_links.txt
	python3 eco/compare/hold_links.py $@ $(DR29_DIR)/hold_links.txt || { rm -f $@; exit 1; }

# Repair steps on the edited block, with the grade's netlist edit and timing and the shared steps between, and
# a routing step that also takes a plan which changes no net
DR29_STAGES := 1_netlist 2_place 3_route 4_fill 5_extract 6_time
DR29_SCRIPT_1_netlist := eco/g1500/1_netlist.tcl
DR29_SCRIPT_2_place := eco/2_place.tcl
DR29_SCRIPT_3_route := eco/$(DR29)/3_route.tcl
DR29_SCRIPT_4_fill := eco/4_fill.tcl
DR29_SCRIPT_5_extract := eco/5_extract.tcl
DR29_SCRIPT_6_time := eco/g1500/6_time.tcl
DR29_ENV = PNR_DIR=$(DR29_PNR) PNR_SDC=$(DR29_SDC) PLATFORM_DIR=$(PLATFORM_DIR) MODE=func \
    ECO_START=$(DR29_EDIT)/final.odb ECO_PLAN=$(DR29_REPAIR_PLAN) ECO_PREFIX=$(DR29)_
DR29_COMMON := eco/eco_common.tcl flow/common.tcl flow/clock_nets.tcl $(DR29_PNR)/padded_cells.txt
DR29_INPUTS_1_netlist := $(DR29_REPAIR_PLAN) $(DR29_EDIT)/6_time.sum
DR29_INPUTS_2_place := $(DR29_PNR)/1_netlist.sum
DR29_INPUTS_3_route := $(DR29_PNR)/2_place.sum $(PNR_HOOKS) eco/3_route.tcl
DR29_INPUTS_4_fill := $(DR29_PNR)/3_route.sum
DR29_INPUTS_5_extract := $(DR29_PNR)/4_fill.sum
DR29_INPUTS_6_time := $(DR29_PNR)/5_extract.sum eco/g1500/timing.tcl flow/report_timing.tcl flow/final_checks.tcl \
    $(DR29_SDC)

.PHONY: dr29-layout

dr29-layout: dr29-edit dr29-repair-plan $(DR29_PNR)/6_time.odb

$(DR29_PNR)/%.sum: FORCE
	@mkdir -p $(@D)/logs
	@{ echo '$(PNR_RUN) $(DR29_ENV)'; sha256sum $(DR29_COMMON) $(DR29_SCRIPT_$*) $(DR29_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "dr29: inputs of repair step $* changed"; fi

$(foreach stage,$(DR29_STAGES),$(eval $(DR29_PNR)/$(stage).sum: $(DR29_COMMON) $(DR29_SCRIPT_$(stage)) \
    $(DR29_INPUTS_$(stage))))

define dr29_stage
$(DR29_PNR)/$(1).odb: $(DR29_PNR)/$(1).sum | $(2)
	@echo "dr29: running repair step $(1)"
	$(call dr25_record,$(DR29_PNR),$(3))
	$$(DR29_ENV) $$(PNR_RUN) -log $$(DR29_PNR)/logs/$(1).log $$(DR29_SCRIPT_$(1))
	@cp $(DR29_PNR)/reports/eco_record.txt $(DR29_PNR)/reports/records/$(1).txt
endef
$(eval $(call dr29_stage,1_netlist,$(DR29_EDIT)/final.odb,))
$(eval $(call dr29_stage,2_place,$(DR29_PNR)/1_netlist.odb,1_netlist))
$(eval $(call dr29_stage,3_route,$(DR29_PNR)/2_place.odb,2_place))
$(eval $(call dr29_stage,4_fill,$(DR29_PNR)/3_route.odb,3_route))
$(eval $(call dr29_stage,5_extract,$(DR29_PNR)/4_fill.odb,4_fill))
$(eval $(call dr29_stage,6_time,$(DR29_PNR)/5_extract.odb,5_extract))

$(DR29_EDIT)/final.odb $(DR29_EDIT)/final.def $(DR29_EDIT)/final.v: $(DR29_EDIT)/6_time.odb ;
$(DR29_PNR)/final.odb $(DR29_PNR)/final.def $(DR29_PNR)/final.v: $(DR29_PNR)/6_time.odb ;

# Time the result in both modes at each corner, under the grade's constraints and under those of the release
# period, each run in a session of its own
DR29_TIME_RUN = TIME_DB=$(DR29_PNR)/final.odb TIME_SPEF_slow=$(DR29_PNR)/5_extract_slow.spef \
    TIME_SPEF_fast=$(DR29_PNR)/5_extract_fast.spef PNR_DIR=$(DR29_PNR) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN)
DR29_TIMING_REPORTS := $(foreach name,final base,$(foreach mode,func shift,\
    $(DR29_PNR)/reports/$(name)_$(mode)_summary.txt))

.PHONY: dr29-timing
dr29-timing: $(DR29_TIMING_REPORTS)

$(DR29_PNR)/reports/final_%_summary.txt: $(DR29_PNR)/6_time.odb $(GRADE_TIMING) $(DR29_SDC)
	MODE=$* TIME_NAME=final PNR_SDC=$(DR29_SDC) $(DR29_TIME_RUN) -log $(DR29_PNR)/logs/final_$*.log \
	    $(firstword $(GRADE_TIMING))

$(DR29_PNR)/reports/base_%_summary.txt: $(DR29_PNR)/6_time.odb $(GRADE_TIMING) $(DR29_SDC_BASE)
	MODE=$* TIME_NAME=base PNR_SDC=$(DR29_SDC_BASE) $(DR29_TIME_RUN) -log $(DR29_PNR)/logs/base_$*.log \
	    $(firstword $(GRADE_TIMING))

# Trace the chains of the hand-off netlist into the chain list
$(DR29_PNR)/scan_chains.txt: $(DR29_PNR)/final.v scripts/trace_chains.py
	python3 scripts/trace_chains.py --netlist $< --out $@

$(DR29_PNR)/final.gds: $(DR29_PNR)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $< $@

# Count what the ECO changed against release 1.4
$(DR29_PNR)/reports/changes.txt: $(DR29_PNR)/final.def $(DR25_PNR)/final.def eco/compare_routes.py
	@mkdir -p $(@D)
	python3 eco/compare_routes.py --start $(DR25_PNR)/final.def --final $(DR29_PNR)/final.def \
	    --prefix $(DR29)_ --report $@

# Hold the 1.5 hand-off files as built in the calls of make below, and those of releases 1.1 to 1.4
DR29_HOLD := $(DR25_HOLD) $(foreach file,final.v final.def final.odb final.gds,-o $(DR29_PNR)/$(file))

.PHONY: dr29 dr29-final dr29-views dr29-handoff-views dr29-equivalence dr29-flow-gate dr29-shift-links-bad

# Build the release 1.5 block and its hand-off views
dr29: dr29-final dr29-views

dr29-final: dr29-plan dr29-layout dr29-timing $(DR29_PNR)/final.gds $(DR29_PNR)/scan_chains.txt \
    $(DR29_PNR)/reports/changes.txt $(DR29_DIR)/plan_bounds.txt

# Derive the frozen bounds from the plan and the steps' records, beside what the layouts measure, and add the
# attempts to the ECO record
$(DR29_DIR)/plan_bounds.txt: $(DR29_PNR)/reports/changes.txt $(DR29_TIMING_REPORTS) eco/$(DR25)/record.py \
    eco/$(DR29)/record.py
	python3 eco/$(DR29)/record.py --plan $(DR29_DIR)/plan.json --edit $(DR29_EDIT) --repair $(DR29_PNR) \
	    --repair-plan $(DR29_REPAIR_PLAN) --changes $(DR29_PNR)/reports/changes.txt --out $@

# Write the release 1.5 views with the release flow's recipes, on the 1.5 layout and the grade's constraints
DR29_VIEW_DIR := $(DR29_DIR)/views
DR29_HANDOFF_DIR := views/1.5
DR29_VIEW_NOTE := Generated from the routed block of release 1.5 by make dr29-handoff-views, do not edit
DR29_VIEW_ARGS = VIEW_DIR=$(DR29_VIEW_DIR) VIEW_DEF=$(DR29_PNR)/final.def HANDOFF_DIR=$(DR29_HANDOFF_DIR) \
    CHECK_DIR=$(DR29_PNR)/checks VIEW_NOTE="$(DR29_VIEW_NOTE)" VIEW_CONSTRAINTS=$(DR29_SDC)

dr29-views: dr29-final
	$(MAKE) --no-print-directory lef liberty netlist spef sdc $(DR29_VIEW_ARGS)

dr29-handoff-views: dr29-final
	$(MAKE) --no-print-directory handoff-views $(DR29_VIEW_ARGS)

# Prove the 1.5 netlist equal to the patched RTL of release 1.5
dr29-equivalence: dr29-final
	$(MAKE) --no-print-directory $(DR29_HOLD) equivalence EQ_DIR=$(DR29_PNR)/equivalence \
	    EQ_NETLIST=$(DR29_PNR)/final.v SYNTH_DIR=$(DR29_DIR)/synth RTL_FILES="$(DR29_RTL)"

# Gate the repair pass's routing and final steps with the flow's pending rows, and hold both passes' routing
# to the router markers of release 1.4
dr29-flow-gate: dr29-final
	python3 scripts/flow_gate.py $(DR29_PNR) signoff/pending 3_route 6_time $(DR29)
	python3 eco/$(DR25)/route_markers.py --start $(DR25_PNR)/reports/3_route_drc.rpt \
	    $(DR29_EDIT)/reports/3_route_drc.rpt $(DR29_PNR)/reports/3_route_drc.rpt

# Show that the shift hold step fails a register input that no hold buffer ahead of a scan input can mend
dr29-shift-links-bad:
	@mkdir -p $(DR29_DIR)/checks
	@printf '%s\n' '# mode corner check slack_ps family endpoint startpoint' \
	    'shift fast hold 4.0 ring u_ring_node.stage_data[1]$$_DFF_P_/SI u_ring_node.stage_data[0]$$_DFF_P_/QN' \
	    'shift fast hold -2.0 ring u_ring_node.stage_data[2]$$_DFF_P_/D u_ring_node.stage_data[1]$$_DFF_P_/QN' \
	    > $(DR29_DIR)/checks/planted_shift_endpoints.txt
	@if python3 eco/$(DR29)/shift_links.py --endpoints $(DR29_DIR)/checks/planted_shift_endpoints.txt \
	    --margin $(DR29_HOLD_MARGIN) --out $(DR29_DIR)/checks/planted_shift_links.txt; then \
	    echo "dr29-shift-links-bad: the step passed a hold miss on a functional input"; exit 1; fi
	@echo "dr29-shift-links-bad: the step failed the hold miss on a functional input"

# Draw the cells that the ECO added, removed and swapped, for its run record
.PHONY: dr29-picture
dr29-picture: runs/d2_dr29_eco.png
runs/d2_dr29_eco.png: $(DR29_PNR)/final.def $(DR25_PNR)/final.def eco/$(DR29)/picture.py scripts/picture_view.py
	$(PYTHON_EXE) eco/$(DR29)/picture.py --start $(DR25_PNR)/final.def --final $(DR29_PNR)/final.def \
	    --prefix $(DR29)_ --png $@
