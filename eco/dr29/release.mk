# Sign-off and release of 1.5

DR29_SIGNOFF_CONFIG := signoff/$(TOP)_1500_r15.toml
BASE_DR29_SIGNOFF_CONFIG := signoff/$(TOP)_r15.toml

.PHONY: dr29-start-hashes dr29-release-hash dr29-signoff dr29-signoff-base release-1.5 release-1.5-checkout

# Compare the rebuilt layouts of releases 1.0 to 1.4 with those that their release runs signed off
dr29-start-hashes: dr25-start-hashes dr25-release-hash

# Compare the rebuilt 1.5 layout with the one that its release run signed off
dr29-release-hash: $(DR29_PNR)/final.def
	$(call dr25_hashes,$@,eco/$(DR29)/release_hash.txt)

# Sign off release 1.5 at the grade, and its layout at the 1.35 GHz limits
dr29-signoff: dr29 dr29-source dr29-own-checks
	signoff run $(DR29_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_1500_r15

dr29-signoff-base: dr29 dr29-source
	signoff run $(BASE_DR29_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_r15

# Rebuild releases 1.0 to 1.4, apply the 1.5 ECO, run the project's checks on it, the function checks of its
# configuration, its bench runs and the read-status checks on the 1.4 and 1.5 RTL, then sign off the grade with
# the release bars and the 1.35 GHz part against its limits
release-1.5: final eco grade compare dr25 dr29-start-hashes dr29 dr29-source dr29-own-checks dr29-ci-function \
    dr29-bench dr29-read-fix dr29-map-proof dr29-map-proof-bad
	signoff run $(DR29_SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release_1.5
	signoff run $(BASE_DR29_SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/release_1.5_base

# Run the 1.5 release in a clean checkout beside this one
release-1.5-checkout: checkout-release-1.5

.PHONY: dr29-ci-function
dr29-ci-function: dr29-source
	signoff run $(DR29_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/dr29_ci_function
