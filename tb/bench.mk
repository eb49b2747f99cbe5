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
