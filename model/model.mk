PYTHON ?= python3
CASES_DIR := tests/cases
CASES_CHECK_DIR := build/cases-check

.PHONY: cases cases-check model-test

cases:
	$(PYTHON) model/make_cases.py $(CASES_DIR)

cases-check:
	rm -rf $(CASES_CHECK_DIR)
	$(PYTHON) model/make_cases.py $(CASES_CHECK_DIR)
	for file in $(CASES_CHECK_DIR)/*.hex; do cmp $$file $(CASES_DIR)/$$(basename $$file) || exit 1; done
	for file in $(CASES_DIR)/*.hex; do test -f $(CASES_CHECK_DIR)/$$(basename $$file) || { echo "$$file is not generated"; exit 1; }; done

model-test:
	$(PYTHON) tests/test_model.py
