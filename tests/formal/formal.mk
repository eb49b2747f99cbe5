# Formal comparison of three surviving mutants with the unchanged RTL at their module's ports, from reset
# (tests/formal/mutants.py). Not in continuous integration: the three take about two minutes.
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

# wrap of the output stall counter at 2^32, which no bench run reaches, proved without bound
STALL_WRAP_DIR := $(BUILD)/formal/stall
.PHONY: stall-wrap-proof stall-wrap-proof-fails
stall-wrap-proof:
	rm -rf $(STALL_WRAP_DIR)/wrap
	mkdir -p $(STALL_WRAP_DIR)/wrap
	cp tests/formal/stall_wrap.sby tests/formal/stall_wrap.sv rtl/torun_stall_counter.sv $(STALL_WRAP_DIR)/wrap/
	(cd $(STALL_WRAP_DIR)/wrap && sby -f stall_wrap.sby > sby.log 2>&1); \
	    grep 'summary\|DONE' $(STALL_WRAP_DIR)/wrap/sby.log; \
	    grep -qx 'PASS.*' $(STALL_WRAP_DIR)/wrap/stall_wrap/status

# the same proof on a copy whose count saturates at 2^32-1: it must fail with a counterexample
stall-wrap-proof-fails:
	rm -rf $(STALL_WRAP_DIR)/saturating
	mkdir -p $(STALL_WRAP_DIR)/saturating
	cp tests/formal/stall_wrap.sby tests/formal/stall_wrap.sv $(STALL_WRAP_DIR)/saturating/
	sed "s/count_q <= count_q + 32'(stall_q);/count_q <= count_q == '1 ? count_q : count_q + 32'(stall_q);/" \
	    rtl/torun_stall_counter.sv > $(STALL_WRAP_DIR)/saturating/torun_stall_counter.sv
	grep -q "count_q == '1 ?" $(STALL_WRAP_DIR)/saturating/torun_stall_counter.sv
	(cd $(STALL_WRAP_DIR)/saturating && sby -f stall_wrap.sby > sby.log 2>&1); \
	    grep 'summary\|DONE' $(STALL_WRAP_DIR)/saturating/sby.log; \
	    if grep -qx 'FAIL.*' $(STALL_WRAP_DIR)/saturating/stall_wrap/status; then \
	        echo "stall-wrap-proof-fails: the saturating count failed the proof, as it must"; \
	    else echo "stall-wrap-proof-fails: the saturating count was not caught"; exit 1; fi
