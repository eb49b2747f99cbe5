PYTHON ?= python3
CASES_DIR := tests/cases
CASES_CHECK_DIR := build/cases-check

.PHONY: cases cases-check model-test

cases:
	$(PYTHON) model/make_cases.py $(CASES_DIR)

cases-check:
	rm -rf $(CASES_CHECK_DIR)
	$(PYTHON) model/make_cases.py $(CASES_CHECK_DIR)
	diff -r $(CASES_DIR) $(CASES_CHECK_DIR)

model-test:
	$(PYTHON) tests/test_model.py
