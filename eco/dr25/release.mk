# Sign-off and release of 1.4

DR25_SIGNOFF_CONFIG := signoff/$(TOP)_1500_r14.toml
BASE_DR25_SIGNOFF_CONFIG := signoff/$(TOP)_r14.toml

.PHONY: dr25-start-hashes dr25-release-hash dr25-signoff dr25-signoff-base release-1.4 release-1.4-checkout

# Compare the DEFs of a hash list with those of the runs that it names: target, list
define dr25_hashes
@status=0; while read -r hash path run; do \
    case "$$hash" in "#"*|"") continue;; esac; \
    built=$$(sha256sum $$path | cut -d' ' -f1); \
    if [ "$$built" = "$$hash" ]; then echo "$(1): $$path equals that of run $$run"; \
    else echo "$(1): FAIL $$path is $$built, not $$hash of run $$run, so its whole sign-off must run again"; \
        status=1; fi; \
done < $(2); exit $$status
endef

# Compare the rebuilt layouts of releases 1.0 to 1.3 with those that their release runs signed off
dr25-start-hashes: $(PNR_DIR)/final.def $(ECO_PNR)/final.def $(GRADE_PNR)/final.def $(COMPARE_PNR)/final.def
	$(call dr25_hashes,$@,eco/$(DR25)/start_hashes.txt)

# Compare the rebuilt 1.4 layout with the one that its release run signed off
dr25-release-hash: $(DR25_PNR)/final.def
	$(call dr25_hashes,$@,eco/$(DR25)/release_hash.txt)

# Sign off release 1.4 at the grade, and its layout at the 1.35 GHz limits
dr25-signoff: dr25 dr25-source dr25-views dr25-own-checks
	signoff run $(DR25_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_1500_r14

dr25-signoff-base: dr25 dr25-source
	signoff run $(BASE_DR25_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_r14

# Rebuild releases 1.0 to 1.3, apply the 1.4 ECO, run the project's checks on it, the function checks of its
# configuration, its bench runs with the DR-27 and DR-28 assertions and the ring checks on the 1.3 and 1.4
# RTL, then sign off with the release bars
release-1.4: final eco grade compare dr25-start-hashes dr25 dr25-source dr25-views dr25-own-checks \
    dr25-ci-function dr25-bench dr25-ring-fix
	signoff run $(DR25_SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release_1.4

# Run the 1.4 release in a clean checkout beside this one
release-1.4-checkout: checkout-release-1.4

# Draw the cells that the ECO added, removed and swapped, for its run record
.PHONY: dr25-picture
dr25-picture: runs/d1_dr25_eco.png
runs/d1_dr25_eco.png: $(DR25_PNR)/final.def $(COMPARE_PNR)/final.def eco/$(DR25)/picture.py scripts/picture_view.py
	$(PYTHON_EXE) eco/$(DR25)/picture.py --start $(COMPARE_PNR)/final.def --final $(DR25_PNR)/final.def \
	    --prefix $(DR25)_ --png $@
