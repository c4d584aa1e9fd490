# Reference model and directed cases

CASE_DIR := tests/cases
CASE_DESIGN := design.json

.PHONY: cases cases-check model-test

# Regenerate the directed cases
cases:
	python3 model/make_cases.py $(CASE_DIR)

# Compare the cases with the generator and with the bench's case runs
cases-check:
	python3 model/make_cases.py --check $(CASE_DIR) $(CASE_DESIGN)

# Run the model's self-test
model-test:
	python3 model/test_model.py
