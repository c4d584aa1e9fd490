# Reference model and directed cases

CASE_DIR := tests/cases

.PHONY: cases cases-check model-test

# Regenerate the directed cases
cases:
	python3 model/make_cases.py $(CASE_DIR)

# Regenerate into a scratch folder and compare with the committed cases
cases-check:
	@scratch=$$(mktemp -d) || exit 1; \
	python3 model/make_cases.py $$scratch > /dev/null || { rm -rf $$scratch; exit 1; }; \
	names=$$( { ls $$scratch; ls $(CASE_DIR); } | grep '\.case$$' | sort -u ); \
	status=0; \
	if [ -z "$$names" ]; then echo "cases-check: no cases generated"; status=1; fi; \
	for name in $$names; do \
		if ! cmp -s $$scratch/$$name $(CASE_DIR)/$$name; then \
			echo "cases-check: $$name differs from the generator"; \
			status=1; \
		fi; \
	done; \
	rm -rf $$scratch; \
	if [ $$status -eq 0 ]; then echo "cases-check: $(CASE_DIR) matches the generator"; fi; \
	exit $$status

# Run the model's self-test
model-test:
	python3 model/test_model.py
