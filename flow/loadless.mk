# Loadless driver check

PNR_DIR ?= $(BUILD)/pnr
CHECK_DIR ?= $(BUILD)/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LOADLESS_DEF ?= $(PNR_DIR)/final.def
LOADLESS_REPORT ?= $(CHECK_DIR)/loadless_drivers.txt

.PHONY: loadless-drivers

# Fail on a cell whose outputs drive no load
# The DEF is read as it stands and is no prerequisite, so that naming a layout never starts the layout steps.
# A missing DEF fails the check.
loadless-drivers:
	@mkdir -p $(dir $(LOADLESS_REPORT))
	python3 scripts/loadless_drivers.py --def $(LOADLESS_DEF) --platform $(PLATFORM_DIR) --out $(LOADLESS_REPORT)
