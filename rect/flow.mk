# Layout steps of release 2.0

RECT_PNR := $(BUILD)/rect/pnr
RECT_NETLIST ?= $(BUILD)/rect/synth/$(TOP).v
RECT_PNR_SDC ?= $(BUILD)/rect/src/constraints/$(TOP).sdc
RECT_PNR_ENV = PNR_DIR=$(RECT_PNR) PNR_NETLIST=$(RECT_NETLIST) PNR_SDC=$(RECT_PNR_SDC) \
    PLATFORM_DIR=$(PLATFORM_DIR) MODE=func

RECT_STAGES := 1_floorplan 2_place 3_cts 4_groute 5_route 6_final 7_eco
RECT_COMMON := flow/common.tcl $(RECT_PNR)/padded_cells.txt
RECT_INPUTS_1_floorplan := $(RECT_NETLIST) $(RECT_PNR_SDC) rect/floorplan.tcl rect/floorplan.py rect/pins.tcl \
    rect/pins.py flow/floorplan.py flow/pins.py flow/reserved_tracks.tcl flow/check_taps.tcl flow/pdn.tcl flow/power_stacks.tcl \
    flow/scan_swap.tcl flow/scan_trace.tcl
RECT_INPUTS_2_place := $(RECT_PNR)/1_floorplan.sum rect/place.tcl flow/place.tcl $(PNR_REPORTS) flow/scan_stitch.tcl
RECT_INPUTS_3_cts := $(RECT_PNR)/2_place.sum flow/cts.tcl $(PNR_REPORTS)
RECT_INPUTS_4_groute := $(RECT_PNR)/3_cts.sum flow/groute.tcl $(PNR_REPORTS) $(PNR_HOOKS)
RECT_INPUTS_5_route := $(RECT_PNR)/4_groute.sum flow/route.tcl flow/clock_nets.tcl $(PNR_HOOKS)
RECT_INPUTS_6_final := $(RECT_PNR)/5_route.sum flow/final.tcl flow/final_checks.tcl $(PNR_REPORTS)
RECT_INPUTS_7_eco := $(RECT_PNR)/6_final.sum flow/eco.tcl flow/final_checks.tcl $(PNR_REPORTS) $(PNR_HOOKS)
RECT_SCRIPT_1_floorplan := rect/floorplan.tcl
RECT_SCRIPT_2_place := rect/place.tcl
RECT_SCRIPT_3_cts := flow/cts.tcl
RECT_SCRIPT_4_groute := flow/groute.tcl
RECT_SCRIPT_5_route := flow/route.tcl
RECT_SCRIPT_6_final := flow/final.tcl
RECT_SCRIPT_7_eco := flow/eco.tcl

.PHONY: rect rect-floorplan rect-place rect-cts rect-groute rect-route rect-final

rect: $(RECT_PNR)/7_eco.odb $(RECT_PNR)/final.gds
rect-floorplan: $(RECT_PNR)/1_floorplan.odb
rect-place: $(RECT_PNR)/2_place.odb
rect-cts: $(RECT_PNR)/3_cts.odb
rect-groute: $(RECT_PNR)/4_groute.odb
rect-route: $(RECT_PNR)/5_route.odb
rect-final: $(RECT_PNR)/7_eco.odb $(RECT_PNR)/final.gds

# Synthesize the 2.0 RTL ahead of the floorplan, which reads its netlist, outside the call of make that
# synthesizes it
ifneq ($(SYNTH_DIR),$(BUILD)/rect/synth)
$(RECT_NETLIST): rect-synth ;
endif

# The ECO step writes the hand-off database, DEF and netlist beside its own
$(RECT_PNR)/final.def $(RECT_PNR)/final.odb $(RECT_PNR)/final.v: $(RECT_PNR)/7_eco.odb ;

$(RECT_PNR)/final.gds: $(RECT_PNR)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(RECT_PNR)/final.def $@

# List the padded cells from the kit's Liberty
$(RECT_PNR)/padded_cells.txt: flow/padded_cells.py
	@mkdir -p $(@D)
	python3 flow/padded_cells.py 5 $@ $(PNR_LIBERTY)

# Hash each step's inputs, and touch its stamp only when the hash changes
$(RECT_PNR)/%.sum: FORCE
	@mkdir -p $(@D)/logs
	@{ echo '$(RECT_PNR_RUN) $(RECT_PNR_ENV)'; sha256sum $(RECT_COMMON) $(RECT_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "rect: inputs of $* changed"; fi

$(foreach stage,$(RECT_STAGES),$(eval $(RECT_PNR)/$(stage).sum: $(RECT_COMMON) $(RECT_INPUTS_$(stage))))

# Run a step from its own script, after the previous step's stamp
define rect_stage
$(RECT_PNR)/$(1).odb: $(RECT_PNR)/$(1).sum | $(2)
	@echo "rect: running $(1)"
	$$(RECT_PNR_ENV) $$(RECT_PNR_RUN) -log $$(RECT_PNR)/logs/$(1).log $$(RECT_SCRIPT_$(1))
endef
$(eval $(call rect_stage,1_floorplan,))
$(eval $(call rect_stage,2_place,$(RECT_PNR)/1_floorplan.odb))
$(eval $(call rect_stage,3_cts,$(RECT_PNR)/2_place.odb))
$(eval $(call rect_stage,4_groute,$(RECT_PNR)/3_cts.odb))
$(eval $(call rect_stage,5_route,$(RECT_PNR)/4_groute.odb))
$(eval $(call rect_stage,6_final,$(RECT_PNR)/5_route.odb))
$(eval $(call rect_stage,7_eco,$(RECT_PNR)/6_final.odb))
