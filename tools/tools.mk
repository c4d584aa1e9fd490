# Tool names

# Name each tool once so that the other fragments can follow a change of tool
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Share of the machine that one tool run may take
TOOL_THREADS ?= 4

.PHONY: tools-check

# Check that every tool starts and print its version
tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	    command -v $$tool >/dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@$(SYNTH_TOOL) --version | sed -n 1p
	@$(PNR_TOOL) -version 2>&1 | sed -n 1p
	@$(SIM_TOOL) --version | sed -n 1p
	@$(EQUIV_TOOL) --version | sed -n 1p
