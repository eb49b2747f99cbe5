POPPY ?= poppy

.PHONY: sim-bench

# every design.json run in poppy's four-state simulation; a run that starts Verilator from a random state
# starts the design from a random state here too
sim-bench: $(BENCH_DIR)/fakeram_256x64.v
	mkdir -p $(BENCH_DIR)/sim
	printf '%s\n' $(RTL_FILES) $(BENCH_MODELS) $(BENCH_DIR)/fakeram_256x64.v $(BENCH_FILES) > $(BENCH_DIR)/sim/files.f
	python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_JSON)"))["bench"]["plusargs"]))' \
		> $(BENCH_DIR)/sim/runs.txt
	status=0; \
	seed=0; \
	while read -r plusargs; do \
		seed=$$((seed + 1)); \
		name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
		start=""; \
		case "$$plusargs" in *rand+reset*) start="--two-state=random:$$seed --two-state-module torun_pbe";; esac; \
		$(POPPY) sim -f $(BENCH_DIR)/sim/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed $$seed $$start \
			$$plusargs +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/sim/$$name.log 2>&1 < /dev/null; \
		code=$$?; \
		last=$$(tail -n 1 $(BENCH_DIR)/sim/$$name.log); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
			echo "pass  $$name"; \
		else \
			echo "FAIL  $$name: $$(grep -m 1 -i -E 'BENCH FAIL|error' $(BENCH_DIR)/sim/$$name.log)"; \
			status=1; \
		fi; \
	done < $(BENCH_DIR)/sim/runs.txt; \
	exit $$status

.PHONY: sim-bench-lanes8

# the eight-lane build in poppy: every design.json run without the four-lane SWEEP_CYCLES, then the lane-rate tile
# held to the rate of eight lanes
sim-bench-lanes8: $(BENCH8_DIR)/torun_pbe.sv $(BENCH_DIR)/fakeram_256x64.v
	mkdir -p $(BENCH8_DIR)/sim
	printf '%s\n' $(BENCH8_RTL) $(BENCH_MODELS) $(BENCH_DIR)/fakeram_256x64.v $(BENCH_FILES) > $(BENCH8_DIR)/sim/files.f
	python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_JSON)"))["bench"]["plusargs"]))' \
		| sed 's/ *+sweep_cycles=[0-9]*//' > $(BENCH8_DIR)/sim/runs.txt
	echo "$(LANE_RATE_RUN)" >> $(BENCH8_DIR)/sim/runs.txt
	status=0; \
	seed=0; \
	while read -r plusargs; do \
		seed=$$((seed + 1)); \
		name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
		start=""; \
		case "$$plusargs" in *rand+reset*) start="--two-state=random:$$seed --two-state-module torun_pbe";; esac; \
		$(POPPY) sim -f $(BENCH8_DIR)/sim/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed $$seed $$start \
			$$plusargs +period_ns=$(PERIOD_NS) > $(BENCH8_DIR)/sim/$$name.log 2>&1 < /dev/null; \
		code=$$?; \
		last=$$(tail -n 1 $(BENCH8_DIR)/sim/$$name.log); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
			echo "pass  $$name"; \
		else \
			echo "FAIL  $$name: $$(grep -m 1 -i -E 'BENCH FAIL|error' $(BENCH8_DIR)/sim/$$name.log)"; \
			status=1; \
		fi; \
	done < $(BENCH8_DIR)/sim/runs.txt; \
	python3 scripts/check_lane_rate.py "$(BENCH8_DIR)/sim/$$(echo '$(LANE_RATE_RUN)' | sed 's/^+//; s/ +/,/g').log" \
		--lanes 8 --min $(LANE_RATE_MIN) || status=1; \
	exit $$status
