# Foraker-ELA build

.DEFAULT_GOAL := all

TOP := foraker_ela
BUILD := build
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FLAGS ?=

include $(sort $(wildcard tools/*.mk flow/*.mk model/*.mk formal/*.mk))

# The ECO fragments build on the release flow's variables, the grade's on those of release 1.1
include eco/bench.mk eco/eco.mk eco/g1500.mk eco/compare/bench.mk eco/compare.mk eco/compare/correlation.mk \
    eco/dr25/source.mk eco/dr25/bench.mk eco/dr25.mk eco/dr25/checks.mk eco/dr25/release.mk

# Release 1.5, a functional ECO of the read status on the routed release 1.4 block
include eco/dr29/source.mk $(filter-out eco/dr29/source.mk,$(sort $(wildcard eco/dr29/*.mk)))

# Release 2.0, a new layout of the 1.5 RTL on a rectangle
include $(sort $(wildcard rect/*.mk))

.PHONY: all ci ci-1x eco-ci grade-ci compare-ci compare-ci-function eco-ci-function dr25-ci dr25-ci-function dr29-ci \
    ci-function \
    ci-early flow-gate signoff signoff-1.0 own-checks

# Build the routed block of release 1.0, the ECOs of releases 1.1 to 1.5 with the hand-off views of each,
# and the layout of release 2.0
all: final views eco grade compare dr25 dr29 rect

# Check every landing: the chain of releases 1.0 to 1.5 and the chain of release 2.0, which rect/ci.mk defines
# The two chains write disjoint build folders, so CI runs them as two calls of make side by side.
ci: ci-1x ci-rect

# Check releases 1.0 to 1.5: the function checks of the delivered release, the flow through detailed routing,
# constraints, floorplan, equivalence, and the ECO chains
ci-1x: dr29-ci-function cases-check model-test final ci-early check-floorplan check-floorplan-bad equivalence \
    flow-gate flow-gate-bad eco-ci grade-ci compare-ci dr25-ci dr29-ci

# Check the ECO of release 1.1: its patched bench on the 1.0 RTL, its layout steps and its flow reports
# The 1.3 function checks run the 1.1 RTL with a bench that holds every check of the 1.1 bench, and the
# rebuilt 1.1 and 1.2 layouts must equal those that their release runs proved and signed off.
eco-ci: eco-bench-on-1.0 eco-final eco-flow-gate

# Check the timing ECO of release 1.2: its layout steps and its flow reports
grade-ci: grade-final grade-flow-gate

# Check the compare ECO of release 1.3: its layout steps, its flow reports, the loadless-driver check and the
# committed model's minimum period. Its function checks, mutant demonstration and equivalence check run in
# make release-1.3, and its layout must equal that of its release run, which dr25-start-hashes compares.
compare-ci: compare-final compare-flow-gate compare-loadless-drivers compare-model-period

# Check the ring ECO of release 1.4: the rebuilt 1.0 to 1.3 layouts against their release runs, the layout
# steps, the 1.4 layout against that of its release run, the chain tracer on the 1.3 netlist and on broken
# ones, the equivalence of the netlist, the flow reports, the loadless-driver check, the model's period and
# the ring checks on the 1.3 and 1.4 RTL. Its function checks and its bench runs with the DR-27 and DR-28
# assertions run in make release-1.4, and the 1.5 bench, which holds both, runs in dr29-ci.
dr25-ci: dr25-start-hashes dr25-final dr25-release-hash dr25-trace-chains-1.3 dr25-equivalence dr25-flow-gate \
    dr25-loadless-drivers dr25-model-period dr25-ring-fix

# Check the read-status ECO of release 1.5: its layout steps and timing, the layout against the one that
# sign-off passed, the equivalence of the netlist, the flow reports, the loadless-driver check, the model's
# period, the shift-link step on a planted miss, the map proof with its planted fault, every bench entry with
# the DR-27 and DR-28 assertions, and the read-status checks on the 1.4 and 1.5 RTL
dr29-ci: dr29-final dr29-release-hash dr29-equivalence dr29-flow-gate dr29-loadless-drivers dr29-model-period \
    dr29-shift-links-bad dr29-map-proof dr29-map-proof-bad dr29-bench dr29-read-fix

dr25-ci-function: dr25-source
	signoff run $(DR25_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/dr25_ci_function

compare-ci-function: compare-source
	signoff run $(COMPARE_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/compare_ci_function

eco-ci-function: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco_ci_function

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/2_place.def --out $(SIGNOFF_OUT)/early

# Fail on a flow result that signoff/pending does not list
flow-gate: final
	python3 scripts/flow_gate.py $(BUILD)/pnr signoff/pending

# Rebuild everything, run the project's own checks on the delivered layout, that of release 1.5, and sign it
# off at both grades. Both runs go ahead when the first fails, and the target fails if either does.
# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv
signoff: all dr29-own-checks
	@status=0; \
	signoff run $(DR29_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_1500_r15 || status=1; \
	signoff run $(BASE_DR29_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_r15 || status=1; \
	exit $$status

# Sign off the layout of release 1.0 alone
signoff-1.0: final views own-checks
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)

own-checks: xprop scan-sim rule-report rule-report-planted reserved-track-drc check-floorplan block-figures flow-gate

.PHONY: release release-1.0

# Release the delivered block, that of release 1.5, with the release bars
release: all release-1.5

# Release the layout of release 1.0 alone
release-1.0: all own-checks
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release
