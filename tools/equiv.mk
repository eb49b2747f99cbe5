EQUIV_NETLIST ?= $(SYNTH)/torun_pbe.v
EQUIV_STAGES ?= $(SYNTH)/stages
EQUIV_DIR := $(BUILD)/equiv
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 1800

# every Vt that repair may add, and the macros
comma := ,
EQUIV_LIBRARIES = $(KIT_SLOW_LIBS) $(KIT_MACRO_LIBS)
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(patsubst %,'%',$(EQUIV_LIBRARIES)))

# scan_out is tied off in the RTL and driven by the chains after stitching, so it is compared in neither
EQUIV_REMOVED_PORTS := scan_out

.PHONY: equiv equiv-fails

# reference from the RTL, a copy of the netlist without the scan outputs, and the job
# eqcheck refuses a path through a symbolic link (build/ is one) and inputs in its own folder, so it runs in
# the resolved folder with every input copied one level below it.
define prepare_equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTHESIS) ref --top torun_pbe $(foreach lib,$(EQUIV_LIBRARIES),--lib $(lib)) \
	    $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) --threads $(EQUIV_THREADS) \
	    --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; false)
	python3 scripts/remove_ports.py $(1) --top torun_pbe $(foreach port,$(EQUIV_REMOVED_PORTS),--port $(port)) \
	    -o $(2)/in/net.v
	cp -r $(EQUIV_STAGES) $(2)/in/stages
	sed -e "s|@TOP@|torun_pbe|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	    tools/equiv_job.yaml > $(2)/job.yaml
endef

# exit 0 proves the netlist; 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input
equiv: $(EQUIV_NETLIST) $(KIT)/kit.mk
	$(call prepare_equivalence,$<,$(EQUIV_DIR)/netlist)
	cd "$$(realpath $(EQUIV_DIR)/netlist)" && \
	    { $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; code=$$?; }; \
	    grep -h 'Verdict' eqcheck.out; \
	    test $$code -eq 0 || { tail -20 eqcheck.out; echo "equiv: $(EQUIV_NETLIST) is not proved (exit $$code)"; exit 1; }

# one gate of a copy inverted, which the check must find
equiv-fails: $(EQUIV_NETLIST) $(KIT)/kit.mk
	mkdir -p $(EQUIV_DIR)
	python3 scripts/break_netlist.py $< -o $(EQUIV_DIR)/broken.v
	$(call prepare_equivalence,$(EQUIV_DIR)/broken.v,$(EQUIV_DIR)/broken)
	cd "$$(realpath $(EQUIV_DIR)/broken)" && \
	    { $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; code=$$?; }; \
	    grep -h 'Verdict' eqcheck.out; \
	    test $$code -eq 1 || { echo "equiv-fails: expected exit 1 on the broken netlist, got $$code"; exit 1; }; \
	    echo "equiv-fails: the broken netlist failed, as it must"
