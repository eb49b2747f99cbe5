RESETX_DIR := $(BUILD)/resetx
RESETX_TOP := torun_resetx_tb
RESETX_BENCH := tests/resetx/torun_resetx_tb.sv
RESETX_MODELS := $(wildcard tb/models/*.sv)

# four-state from an unknown start; the run ends at the first unknown output, so a bad run stays short
RESETX_RUN = timeout 600 $(SIMULATOR) sim -f $(RESETX_DIR)/files.f --top $(RESETX_TOP) --timescale 1ns/1ps \
    --seed 1 --stop-after-errors 50

.PHONY: reset-x reset-x-fails

# the kit's model ORs each write into the old word, which would keep an unknown word unknown
$(RESETX_DIR)/fakeram_256x64.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(RESETX_DIR)/files.f: $(RTL_FILES) $(RESETX_MODELS) $(RESETX_BENCH) $(RESETX_DIR)/fakeram_256x64.v
	printf '%s\n' $(RTL_FILES) $(RESETX_MODELS) $(RESETX_DIR)/fakeram_256x64.v $(RESETX_BENCH) > $@

reset-x: $(RESETX_DIR)/files.f
	$(RESETX_RUN) > $(RESETX_DIR)/reset.log 2>&1 < /dev/null; \
	    code=$$?; \
	    grep -E '^(core reset|ID reads|end-of-tile|[0-9]+ cycles checked)' $(RESETX_DIR)/reset.log; \
	    if [ $$code -eq 0 ] && [ "$$(tail -n 1 $(RESETX_DIR)/reset.log)" = "RESETX PASS" ]; then \
	        echo "reset-x: pass"; \
	    else \
	        grep -m 10 -E 'ERROR|rror' $(RESETX_DIR)/reset.log; \
	        echo "reset-x: FAIL (exit $$code)"; \
	        exit 1; \
	    fi

# the core reset left unasserted, so the core's outputs must stay unknown and the run must fail
reset-x-fails: $(RESETX_DIR)/files.f
	$(RESETX_RUN) +skip_core_reset > $(RESETX_DIR)/reset_fails.log 2>&1 < /dev/null; \
	    code=$$?; \
	    grep -m 10 -E 'is [0-9a-fxzXZ]+ at' $(RESETX_DIR)/reset_fails.log; \
	    if [ $$code -ne 0 ] && grep -q '^RESETX FAIL' $(RESETX_DIR)/reset_fails.log; then \
	        echo "reset-x-fails: the run without a core reset failed, as it must"; \
	    else \
	        echo "reset-x-fails: the run without a core reset did not fail (exit $$code)"; \
	        exit 1; \
	    fi
