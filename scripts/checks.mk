CHECKS_DIR := $(BUILD)/checks
FINAL_NETLIST := $(FLOW)/final/torun_pbe.v
FINAL_DEF := $(FLOW)/final/torun_pbe.def
FINAL_SPEF := $(FLOW)/final/torun_pbe.spef
FINAL_ODB := $(RESULTS)/6_final.odb
CHAIN_LIST := $(RESULTS)/scan_chains.txt
LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)

include tools/scan.mk

OWN_CHECKS := scan-shift scan-shift-fails scan-shift-gate-fails spare-list spare-list-fails spare-sites-fails check-size check-size-fails check-clocks check-clocks-fails \
    check-latency check-latency-fails

.PHONY: own-checks $(OWN_CHECKS)

# every check and its failing case, one after the other
own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$check || { echo "own-checks: $$check FAILED"; status=1; }; \
	    echo "own-checks: $$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# scan shift through the routed netlist
SCAN_PREPARE = python3 scripts/scan_shift.py prepare --netlist $(FINAL_NETLIST) --chains $(CHAIN_LIST) \
    --cells $(KIT_PLATFORM)/verilog/stdcell --models tests/scan/fakeram_256x64.v tests/scan/fakeram7_64x256.v \
    --bench tests/scan/torun_scan_tb.sv

scan-shift:
	$(SCAN_PREPARE) --out $(CHECKS_DIR)/scan
	$(call simulate_scan,$(CHECKS_DIR)/scan); \
	    python3 scripts/scan_shift.py judge $(CHECKS_DIR)/scan/sim.log --status $$?

# a copy with the inputs of the first and last registers of chain 5 swapped, which leaves it one register long
scan-shift-fails:
	$(SCAN_PREPARE) --out $(CHECKS_DIR)/scan-broken --swap-ends 5
	$(call simulate_scan,$(CHECKS_DIR)/scan-broken); \
	    python3 scripts/scan_shift.py judge $(CHECKS_DIR)/scan-broken/sim.log --status $$?; \
	    if [ $$? -eq 1 ]; then echo "scan-shift-fails: the broken chain failed, as it must"; \
	    else echo "scan-shift-fails: the broken chain was not caught"; exit 1; fi

# a copy with one memory clock gate's test enable on scan_en, whose memory then clocks in shift
scan-shift-gate-fails:
	$(SCAN_PREPARE) --out $(CHECKS_DIR)/scan-gate --open-memory-gate
	$(call simulate_scan,$(CHECKS_DIR)/scan-gate); \
	    python3 scripts/scan_shift.py judge $(CHECKS_DIR)/scan-gate/sim.log --status $$? | tail -3; \
	    if grep -q '^MEMORY CLOCK EDGE' $(CHECKS_DIR)/scan-gate/sim.log; then \
	        echo "scan-shift-gate-fails: the open memory gate failed, as it must"; \
	    else echo "scan-shift-gate-fails: the open memory gate was not caught"; exit 1; fi

# cells, utilization and SLVT share, placed and routed
check-size:
	python3 scripts/check_size.py placed=$(LAYOUTS)/3_place.def final=$(FINAL_DEF) --config flow/config.mk --lef $(LEFS)

check-size-fails:
	python3 scripts/check_size.py bad=tests/cases/bad_size.def --config flow/config.mk --lef $(LEFS); \
	    if [ $$? -eq 1 ]; then echo "check-size-fails: 40% SLVT failed, as it must"; \
	    else echo "check-size-fails: 40% SLVT was not caught"; exit 1; fi
	mkdir -p $(CHECKS_DIR)
	python3 tests/cases/over_size.py $(CHECKS_DIR)/over_size.def
	python3 scripts/check_size.py over=$(CHECKS_DIR)/over_size.def --config flow/config.mk --lef $(LEFS) \
	    > $(CHECKS_DIR)/over_size.txt; \
	    status=$$?; tail -2 $(CHECKS_DIR)/over_size.txt; \
	    if [ $$status -eq 1 ] && grep -q 'more placed cells than the planned' $(CHECKS_DIR)/over_size.txt; then \
	        echo "check-size-fails: one cell over the planned size failed, as it must"; \
	    else echo "check-size-fails: one cell over the planned size was not caught"; exit 1; fi

# clock trees of the routed database at both corners, on the final parasitics
CLOCK_REPORT = timeout 900 env LAYOUT_ODB=$(FINAL_ODB) LAYOUT_SPEF=$(FINAL_SPEF) LAYOUT_SDC=constraints/func.sdc

check-clocks:
	mkdir -p $(CHECKS_DIR)
	$(CLOCK_REPORT) $(call run_router,scripts/check_clocks.tcl,$(CHECKS_DIR)/clocks.log)
	python3 scripts/check_clocks.py $(CHECKS_DIR)/clocks.log

check-clocks-fails:
	mkdir -p $(CHECKS_DIR)
	$(CLOCK_REPORT) LATE_PORT=union_valid $(call run_router,scripts/check_clocks.tcl,$(CHECKS_DIR)/clocks-late.log)
	python3 scripts/check_clocks.py $(CHECKS_DIR)/clocks-late.log; \
	    if [ $$? -eq 1 ]; then echo "check-clocks-fails: the late port register failed, as it must"; \
	    else echo "check-clocks-fails: the late port register was not caught"; exit 1; fi

# The bench builds with eight jobs, so its builds here are held to four processors.
LATENCY_DIR := $(CHECKS_DIR)/latency

define latency_copy
	mkdir -p $(LATENCY_DIR)/bound-$(1)
	python3 scripts/check_latency.py copy --design $(BENCH_JSON) --bound $(1) --out $(LATENCY_DIR)/bound-$(1)/rtl > $(LATENCY_DIR)/bound-$(1)/files.txt
	taskset -c 0-3 $(MAKE) --no-print-directory bench-build BENCH_DIR=$(LATENCY_DIR)/bound-$(1) \
	    RTL_FILES="$$(cat $(LATENCY_DIR)/bound-$(1)/files.txt)" > $(LATENCY_DIR)/bound-$(1)/build.log 2>&1 \
	    || (tail -20 $(LATENCY_DIR)/bound-$(1)/build.log; false)
endef

# stream runs and workload as built for sign-off, then with the bound at 0 for the worst latency
check-latency:
	taskset -c 0-3 $(MAKE) --no-print-directory bench-build
	python3 scripts/check_latency.py run --design $(BENCH_JSON) --binary $(BENCH_BINARY) --logs $(LATENCY_DIR)/runs
	$(call latency_copy,0)
	python3 scripts/check_latency.py run --design $(BENCH_JSON) --binary $(LATENCY_DIR)/bound-0/obj/$(BENCH_TOP) --logs $(LATENCY_DIR)/bound-0/runs --measure

# the bound tightened from 8 to 6 cycles, which the assertion must report
check-latency-fails:
	$(call latency_copy,6)
	python3 scripts/check_latency.py run --design $(BENCH_JSON) --binary $(LATENCY_DIR)/bound-6/obj/$(BENCH_TOP) --logs $(LATENCY_DIR)/bound-6/runs; \
	    if [ $$? -eq 1 ] && grep -q 'segment reached union_data' $(LATENCY_DIR)/bound-6/runs/*.log; then \
	        echo "check-latency-fails: the assertion fired on the bound of 6, as it must"; \
	    else echo "check-latency-fails: the bound of 6 was not reported"; exit 1; fi

# clock-gating setup and hold of the memory gates on sign-off's parasitics, one corner a session; fails on a
# missing gate or a negative slack (the shift mode holds every gate closed, so its checks are unconstrained)
GATE_SIGNOFF ?= $(BUILD)/signoff/torun_pbe
GATE_MODES ?= func shift
GATE_SDC_DIR ?= constraints
GATE_OUT ?= $(CHECKS_DIR)/gates
.PHONY: gate-checks gate-checks-fails
gate-checks:
	mkdir -p $(GATE_OUT)
	status=0; for mode in $(GATE_MODES); do for corner in SS FF; do \
	    libs="$$( [ $$corner = SS ] && echo '$(KIT_SLOW_LIBS)' || echo '$(KIT_FAST_LIBS)' ) $(KIT_MACRO_LIBS)"; \
	    log=$(GATE_OUT)/$${mode}_$$corner.log; \
	    GATE_LIBS="$$libs" LAYOUT_ODB=$(FINAL_ODB) LAYOUT_SPEF=$(GATE_SIGNOFF)/parasitics/$$corner.spef \
	        LAYOUT_SDC=$(GATE_SDC_DIR)/$$mode.sdc $(ROUTER) -threads 4 -exit scripts/gate_checks.tcl > $$log 2>&1 || exit 1; \
	    grep -q '^gates: 20$$' $$log || { echo "gate-checks: not 20 gates in $$mode $$corner"; exit 1; }; \
	    sort -g -k4 $$log | awk -v m=$$mode -v c=$$corner '/^gate /{print m, c, "worst setup", $$4, "ps at", $$2; exit}'; \
	    sort -g -k6 $$log | awk -v m=$$mode -v c=$$corner '/^gate /{print m, c, "worst hold", $$6, "ps at", $$2; exit}'; \
	    if awk '/^gate /{ if ($$4 != "INF" && $$4 + 0 < 0) bad = 1; if ($$6 != "INF" && $$6 + 0 < 0) bad = 1 } END { exit !bad }' $$log; then \
	        echo "gate-checks: negative gating slack in $$mode $$corner"; status=1; fi; \
	done; done; exit $$status

# the same with 700 ps more setup uncertainty, which the gates' setup at SS cannot meet
gate-checks-fails:
	mkdir -p $(CHECKS_DIR)/gates-bad
	sed 's/^set_clock_uncertainty -setup 26 \[get_clocks clk\]/set_clock_uncertainty -setup 726 [get_clocks clk]/' constraints/func.sdc \
	    > $(CHECKS_DIR)/gates-bad/func.sdc
	! cmp -s constraints/func.sdc $(CHECKS_DIR)/gates-bad/func.sdc
	if $(MAKE) --no-print-directory gate-checks GATE_MODES=func GATE_SDC_DIR=$(CHECKS_DIR)/gates-bad GATE_OUT=$(CHECKS_DIR)/gates-bad; then \
	    echo "gate-checks-fails: 700 ps of uncertainty was not caught"; exit 1; \
	else echo "gate-checks-fails: 700 ps of uncertainty failed, as it must"; fi
