# Block figures

PNR_DIR ?= $(BUILD)/pnr
CHECK_DIR ?= $(BUILD)/checks
FIGURE_DIR ?= $(BUILD)/figures
FIGURE_DEF ?= $(PNR_DIR)/final.def
FIGURE_THREADS ?= 3

.PHONY: block-figures

# Measure utilization, SLVT share, the clk_la tree and the port registers on the routed block
block-figures:
	python3 scripts/block_figures.py --def $(FIGURE_DEF) --sdc constraints/$(TOP).sdc \
	    --out $(FIGURE_DIR) --threads $(FIGURE_THREADS)
