# shift through every chain in the simulator, four-state from an unknown start, without cell timing
define simulate_scan
	timeout 600 $(SIMULATOR) sim -f $(1)/files.f --top torun_scan_tb --timescale 1ns/1ps -nospecify --threads 4 \
	    --seed 1 $$(cat $(1)/plusargs) > $(1)/sim.log 2>&1 < /dev/null
endef
