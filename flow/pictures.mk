# Pictures of the routed block

PICTURE_PLAN ?= $(PNR_DIR)/floorplan.json
PICTURE_RUN ?= s3

.PHONY: floorplan-picture routed-picture

# Draw the floorplan that the README shows: the L, the SRAM pairs, the regions and the pin sides
floorplan-picture: doc/layout.png
doc/layout.png: $(VIEW_DEF) $(PICTURE_PLAN) scripts/floorplan_picture.py scripts/layout_reader.py \
    scripts/picture_view.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(VIEW_DEF) --plan $(PICTURE_PLAN) --png $@ --width 600

# Draw the routed block with every signal layer for the run record
routed-picture: runs/$(PICTURE_RUN)_routed.png
runs/$(PICTURE_RUN)_routed.png: $(VIEW_DEF) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(VIEW_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(VIEW_THREADS) -no_splash -exit flow/picture.tcl
