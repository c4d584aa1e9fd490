# Function checks of release 2.0

RECT_SIGNOFF_CONFIG := signoff/$(TOP)_rect_1500.toml
BASE_RECT_SIGNOFF_CONFIG := signoff/$(TOP)_rect.toml
RECT_SIGNOFF_JOBS ?= $(TOOL_THREADS)

.PHONY: rect-ci-function

# Run the 1.5 bench on the 2.0 RTL under sign-off, with coverage and the mutants drawn over the 2.0 RTL
rect-ci-function: rect-source
	signoff run $(RECT_SIGNOFF_CONFIG) -j $(RECT_SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/rect_ci_function
