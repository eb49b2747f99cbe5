# Formal comparison of four surviving mutants with the unchanged RTL at their module's ports, from reset
# (tests/formal/mutants.py). Not in continuous integration: the four take about two minutes.
FORMAL_DIR := $(BUILD)/formal
.PHONY: mutant-proofs mutant-proofs-fails
mutant-proofs:
	mkdir -p $(BUILD)
	python3 tests/formal/mutants.py --out $(FORMAL_DIR) --timeout 1800 > $(FORMAL_DIR).txt; \
	    status=$$?; cat $(FORMAL_DIR).txt; exit $$status

# head_present_q stuck at 0, which the bench catches, claimed equal: the induction step must refuse it
mutant-proofs-fails:
	python3 tests/formal/mutants.py --out $(FORMAL_DIR)-fails --timeout 1800 head_absent; \
	    if [ $$? -eq 1 ]; then echo "mutant-proofs-fails: the false claim failed, as it must"; \
	    else echo "mutant-proofs-fails: the false claim was not caught"; exit 1; fi
