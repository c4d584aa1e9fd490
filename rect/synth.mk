# Synthesis of release 2.0

RECT_SYNTH_DIR = $(RECT_DIR)/synth

.PHONY: rect-synth

# Synthesize the 2.0 RTL with the release script under the 2.0 constraints
rect-synth: rect-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(RECT_SYNTH_DIR) RTL_FILES="$(RECT_RTL)" SYNTH_SDC=$(RECT_SDC)
