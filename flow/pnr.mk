# Layout steps

PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/$(TOP).v
PNR_SDC ?= constraints/$(TOP).sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_RUN ?= openroad -threads 8 -no_splash -exit
PNR_ENV = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
    PLATFORM_DIR=$(PLATFORM_DIR) MODE=func

PNR_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_[AIOS]*_$(vt)_SS_nldm_2*.lib*))

PNR_STAGES := 1_floorplan 2_place 3_cts 4_groute 5_route 6_final 7_eco
PNR_COMMON := flow/common.tcl $(PNR_DIR)/padded_cells.txt
PNR_REPORTS := flow/report_timing.tcl flow/regions.tcl flow/clock_nets.tcl flow/layer_usage.py
PNR_INPUTS_1_floorplan := $(PNR_NETLIST) $(PNR_SDC) flow/floorplan.tcl flow/floorplan.py \
    flow/reserved_tracks.tcl flow/check_taps.tcl flow/pdn.tcl flow/power_stacks.tcl \
    flow/pins.tcl flow/pins.py $(wildcard flow/scan_swap.tcl flow/scan_trace.tcl)
PNR_INPUTS_2_place := $(PNR_DIR)/1_floorplan.sum flow/place.tcl $(PNR_REPORTS) \
    $(wildcard flow/scan_stitch.tcl)
PNR_INPUTS_3_cts := $(PNR_DIR)/2_place.sum flow/cts.tcl $(PNR_REPORTS)
PNR_INPUTS_4_groute := $(PNR_DIR)/3_cts.sum flow/groute.tcl $(PNR_REPORTS) $(PNR_HOOKS)
PNR_INPUTS_5_route := $(PNR_DIR)/4_groute.sum flow/route.tcl flow/clock_nets.tcl $(PNR_HOOKS)
PNR_INPUTS_6_final := $(PNR_DIR)/5_route.sum flow/final.tcl flow/final_checks.tcl $(PNR_REPORTS)
PNR_INPUTS_7_eco := $(PNR_DIR)/6_final.sum flow/eco.tcl flow/final_checks.tcl \
    $(PNR_REPORTS) $(PNR_HOOKS)

.PHONY: floorplan place cts groute route eco final pnr-pictures

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb
cts: $(PNR_DIR)/3_cts.odb
groute: $(PNR_DIR)/4_groute.odb
route: $(PNR_DIR)/5_route.odb
eco: $(PNR_DIR)/7_eco.odb
final: $(PNR_DIR)/7_eco.odb $(PNR_DIR)/final.gds

# The ECO step writes the hand-off database, DEF and netlist beside its own
$(PNR_DIR)/final.def $(PNR_DIR)/final.odb $(PNR_DIR)/final.v: $(PNR_DIR)/7_eco.odb ;

# List the cells that keep a free site on each side, from the kit's Liberty
$(PNR_DIR)/padded_cells.txt: flow/padded_cells.py
	@mkdir -p $(@D)
	python3 flow/padded_cells.py 5 $@ $(PNR_LIBERTY)

# Hash each step's inputs, and touch its stamp only when the hash changes
$(PNR_DIR)/%.sum: FORCE
	@mkdir -p $(@D)/logs
	@{ echo '$(PNR_RUN) $(PNR_ENV)'; sha256sum $(PNR_COMMON) $(PNR_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "pnr: inputs of $* changed"; fi

$(foreach stage,$(PNR_STAGES),$(eval $(PNR_DIR)/$(stage).sum: $(PNR_COMMON) $(PNR_INPUTS_$(stage))))

# Run a step from its own script; a step follows the previous one's stamp, not its date
define pnr_stage
$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sum | $(2)
	@echo "pnr: running $(1)"
	$$(PNR_ENV) $$(PNR_RUN) -log $$(PNR_DIR)/logs/$(1).log flow/$(3).tcl
endef
$(eval $(call pnr_stage,1_floorplan,,floorplan))
$(eval $(call pnr_stage,2_place,$(PNR_DIR)/1_floorplan.odb,place))
$(eval $(call pnr_stage,3_cts,$(PNR_DIR)/2_place.odb,cts))
$(eval $(call pnr_stage,4_groute,$(PNR_DIR)/3_cts.odb,groute))
$(eval $(call pnr_stage,5_route,$(PNR_DIR)/4_groute.odb,route))
$(eval $(call pnr_stage,6_final,$(PNR_DIR)/5_route.odb,final))
$(eval $(call pnr_stage,7_eco,$(PNR_DIR)/6_final.odb,eco))

FORCE:
