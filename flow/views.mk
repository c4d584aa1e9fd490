# Hand-off views

PNR_DIR ?= $(BUILD)/pnr
VIEW_DIR ?= $(BUILD)/views
CHECK_DIR ?= $(BUILD)/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
VIEW_DEF ?= $(PNR_DIR)/final.def
VIEW_CONSTRAINTS ?= constraints/$(TOP).sdc
VIEW_THREADS ?= 3
VIEW_RUN = $(PNR_TOOL) -threads $(VIEW_THREADS) -no_splash -exit
VIEW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_DEF=$(VIEW_DEF)
VIEW_NOTE := Generated from the routed block by make handoff-views, do not edit
HANDOFF_DIR ?= views
HANDOFF_VIEWS := $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib

.PHONY: views gds lef liberty netlist spef sdc handoff-views reserved-track-drc reserved-track-drc-planted \
    pictures

views: gds lef liberty netlist spef sdc

gds: $(PNR_DIR)/final.gds
lef: $(VIEW_DIR)/$(TOP).lef
liberty: $(VIEW_DIR)/$(TOP)_slow.lib $(VIEW_DIR)/$(TOP)_fast.lib
spef: $(VIEW_DIR)/$(TOP)_slow.spef $(VIEW_DIR)/$(TOP)_fast.spef
netlist: $(VIEW_DIR)/$(TOP).v
sdc: $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/$(TOP)_shift.sdc

# Merge the routed DEF with the cell layouts
$(PNR_DIR)/final.gds: $(VIEW_DEF) flow/merge_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/merge_gds.py $(VIEW_DEF) $@

# Write the abstract with the notch and the reserved tracks free
$(VIEW_DIR)/$(TOP).lef: $(VIEW_DEF) flow/write_abstract.py scripts/layout_reader.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/write_abstract.py --note "$(VIEW_NOTE)" $(VIEW_DEF) $@

# Leave out the port drivers, which the timing model would count into every arc
$(VIEW_DIR)/$(TOP)_views.sdc: $(VIEW_CONSTRAINTS)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# Extract and model each corner in a session of its own
# The model's first line becomes the hand-off note, so that a fresh model compares equal to the committed copy.
$(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP)_%.spef: $(VIEW_DEF) $(VIEW_DIR)/$(TOP)_views.sdc flow/views.tcl
	$(VIEW_ENV) VIEW_SDC=$(VIEW_DIR)/$(TOP)_views.sdc VIEW_CORNER=$* VIEW_STEP=timing MODE=func \
	    $(VIEW_RUN) -log $(VIEW_DIR)/views_$*.log flow/views.tcl
	sed -i -e '1i /* $(VIEW_NOTE) */' -e '1{/^\/\* generated-by:/d}' $(VIEW_DIR)/$(TOP)_$*.lib

# Write the netlist and each mode's constraints on the slow corner's parasitics
$(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_func.sdc &: $(VIEW_DIR)/$(TOP)_slow.spef $(VIEW_CONSTRAINTS) flow/views.tcl
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW_SDC=$(VIEW_CONSTRAINTS) VIEW_CORNER=slow VIEW_STEP=constraints MODE=func \
	    $(VIEW_RUN) -log $(VIEW_DIR)/views_func.log flow/views.tcl
$(VIEW_DIR)/$(TOP)_shift.sdc: $(VIEW_DIR)/$(TOP)_slow.spef $(VIEW_CONSTRAINTS) flow/views.tcl
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW_SDC=$(VIEW_CONSTRAINTS) VIEW_CORNER=slow VIEW_STEP=constraints MODE=shift \
	    $(VIEW_RUN) -log $(VIEW_DIR)/views_shift.log flow/views.tcl

# Copy the abstract and both timing models into the checkout, where sign-off compares them with fresh ones
handoff-views: $(addprefix $(VIEW_DIR)/,$(HANDOFF_VIEWS))
	@mkdir -p $(HANDOFF_DIR)
	@for view in $(HANDOFF_VIEWS); do \
	    head -n 1 $(VIEW_DIR)/$$view | grep -qxF -e "# $(VIEW_NOTE)" -e "/* $(VIEW_NOTE) */" || \
	    { echo "handoff-views: $(VIEW_DIR)/$$view lacks the note on its first line"; exit 1; }; \
	    cp $(VIEW_DIR)/$$view $(HANDOFF_DIR)/$$view; \
	    echo "handoff-views: $(VIEW_DIR)/$$view to $(HANDOFF_DIR)/$$view"; \
	done

# Check that wires on the reserved tracks add no violation
reserved-track-drc: $(VIEW_DEF) flow/reserved_track_drc.tcl
	@mkdir -p $(CHECK_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DIR=$(CHECK_DIR) DRC_DEF=$(VIEW_DEF) \
	    $(VIEW_RUN) -log $(CHECK_DIR)/reserved_track_drc.log flow/reserved_track_drc.tcl

# Show that the same wires one track over, where the block routes, do break the rules
reserved-track-drc-planted: $(VIEW_DEF) flow/reserved_track_drc.tcl
	@mkdir -p $(CHECK_DIR)/planted
	@if PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DIR=$(CHECK_DIR)/planted DRC_DEF=$(VIEW_DEF) RESERVED_PHASE=1 \
	    $(VIEW_RUN) -log $(CHECK_DIR)/planted/reserved_track_drc.log flow/reserved_track_drc.tcl; then \
	    echo "reserved-track-drc-planted: wires on used tracks added no violation"; exit 1; fi
	@grep -q "add [1-9][0-9]* violations" $(CHECK_DIR)/planted/reserved_track_drc.log || \
	    { echo "reserved-track-drc-planted: the check did not run to its end"; exit 1; }
	@echo "reserved-track-drc-planted: the check found the violations of wires on used tracks"

# Draw the routed block and the congestion after global route
pictures: $(VIEW_DIR)/$(TOP).png $(VIEW_DIR)/$(TOP)_congestion.png
$(VIEW_DIR)/$(TOP).png: $(VIEW_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(VIEW_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(VIEW_THREADS) -no_splash -exit flow/picture.tcl
$(VIEW_DIR)/$(TOP)_congestion.png: $(PNR_DIR)/4_groute.def flow/congestion_map.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(VIEW_THREADS) -no_splash -exit flow/congestion_map.tcl
