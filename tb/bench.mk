FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PERIOD_NS ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

BENCH_DIR := build/bench
BENCH_JSON ?= design.json
BENCH_TOP := torun_pbe_tb
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_MODELS := $(wildcard tb/models/*.v tb/models/*.sv)
BENCH_BINARY := $(BENCH_DIR)/obj/$(BENCH_TOP)

.PHONY: bench bench-build bench-list

bench-build: $(BENCH_BINARY)

# rebuilt whenever the file list changes, not only when a file does
$(BENCH_DIR)/files.txt: bench-list
	@mkdir -p $(@D)
	@echo $(RTL_FILES) $(BENCH_MODELS) | cmp -s - $@ || echo $(RTL_FILES) $(BENCH_MODELS) > $@

# the kit's model ORs each write into the old word, so the bench builds a copy that stores it
$(BENCH_DIR)/fakeram_256x64.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# The testbench's largest function took about ten minutes to compile at the default -Os and takes under one at
# -O0, for runs that are up to ten times slower and still far inside their limits.
$(BENCH_BINARY): $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS) $(BENCH_DIR)/fakeram_256x64.v $(BENCH_DIR)/files.txt
	verilator --binary --timing --timescale 1ns/1ps -j 8 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
		-Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) $(filter-out $(BENCH_DIR)/files.txt,$^)

# every run of design.json, as sign-off runs them, from the project's root
bench: $(BENCH_BINARY)
	mkdir -p $(BENCH_DIR)/runs
	python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_JSON)"))["bench"]["plusargs"]))' \
		> $(BENCH_DIR)/runs.txt
	status=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
		start=$$(date +%s.%N); \
		$(BENCH_BINARY) $$plusargs +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/runs/$$name.log 2>&1 < /dev/null; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $(BENCH_DIR)/runs/$$name.log | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/runs/$$name.log; then \
			printf 'pass  %6.2f s  %s\n' $$seconds "$$name"; \
		else \
			printf 'FAIL  %6.2f s  %s: %s\n' $$seconds "$$name" "$$(grep -m 1 -E 'BENCH FAIL|%Error' $(BENCH_DIR)/runs/$$name.log)"; \
			status=1; \
		fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$status

# The eight-lane build, which is not laid out: the RTL with the top's LANES at 8, the same testbench, every run of
# design.json without the four-lane build's frozen SWEEP_CYCLES, and the lane-rate tile held to a rate that only
# eight lanes reach.
BENCH8_DIR := build/bench8
BENCH8_BINARY := $(BENCH8_DIR)/obj/$(BENCH_TOP)
BENCH8_RTL := $(patsubst rtl/torun_pbe.sv,$(BENCH8_DIR)/torun_pbe.sv,$(RTL_FILES))
LANE_RATE_RUN := +test=workload +case=lane_rate
LANE_RATE_MIN := 6.5

.PHONY: bench-lanes8 check-lane-rate check-lane-rate-fails

$(BENCH8_DIR)/torun_pbe.sv: rtl/torun_pbe.sv
	mkdir -p $(@D)
	sed 's/^  parameter int LANES = 4$$/  parameter int LANES = 8/' $< > $@
	grep -q '^  parameter int LANES = 8$$' $@

$(BENCH8_BINARY): $(BENCH8_RTL) $(BENCH_FILES) $(BENCH_MODELS) $(BENCH_DIR)/fakeram_256x64.v
	mkdir -p $(BENCH8_DIR)/obj
	verilator --binary --timing --timescale 1ns/1ps -j 8 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
		-Mdir $(BENCH8_DIR)/obj -o $(BENCH_TOP) $^

# runs each plusargs line of the file $(3) on the binary $(1), with logs in $(2)
define bench_runs
	status=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
		$(1) $$plusargs +period_ns=$(PERIOD_NS) > $(2)/$$name.log 2>&1 < /dev/null; \
		code=$$?; \
		last=$$(grep -v '^- ' $(2)/$$name.log | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)/$$name.log; then \
			printf 'pass  %s  %s\n' "$$name" "$$(grep -m 1 '^workload:' $(2)/$$name.log)"; \
		else \
			printf 'FAIL  %s: %s\n' "$$name" "$$(grep -m 1 -E 'BENCH FAIL|%Error' $(2)/$$name.log)"; \
			status=1; \
		fi; \
	done < $(3); \
	exit $$status
endef

bench-lanes8: $(BENCH8_BINARY)
	mkdir -p $(BENCH8_DIR)/runs
	python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_JSON)"))["bench"]["plusargs"]))' \
		| sed 's/ *+sweep_cycles=[0-9]*//' > $(BENCH8_DIR)/runs.txt
	$(call bench_runs,$(BENCH8_BINARY),$(BENCH8_DIR)/runs,$(BENCH8_DIR)/runs.txt)
	$(MAKE) --no-print-directory check-lane-rate

check-lane-rate: $(BENCH8_BINARY)
	mkdir -p $(BENCH8_DIR)/lane-rate
	$(BENCH8_BINARY) $(LANE_RATE_RUN) +period_ns=$(PERIOD_NS) > $(BENCH8_DIR)/lane-rate/run.log 2>&1 < /dev/null; \
	    python3 scripts/check_lane_rate.py $(BENCH8_DIR)/lane-rate/run.log --lanes 8 --min $(LANE_RATE_MIN)

# the four-lane build on the same tile, which cannot reach the eight-lane rate
check-lane-rate-fails: $(BENCH_BINARY)
	mkdir -p $(BENCH_DIR)/lane-rate
	$(BENCH_BINARY) $(LANE_RATE_RUN) +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/lane-rate/run.log 2>&1 < /dev/null; \
	    python3 scripts/check_lane_rate.py $(BENCH_DIR)/lane-rate/run.log --lanes 4 --min $(LANE_RATE_MIN); \
	    if [ $$? -eq 1 ]; then echo "check-lane-rate-fails: the four-lane build failed the eight-lane rate, as it must"; \
	    else echo "check-lane-rate-fails: the four-lane build was not caught"; exit 1; fi
