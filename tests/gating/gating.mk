GATING_DIR := build/gating
# release 1.4's RTL: release 1.3's with eco/rtl.patch folded in, as committed for the speed grade
GATING_RELEASE := f6ac66b
# release 1.2's RTL, whose memories are clocked in every cycle, shift included
GATING_UNGATED := 3276a48
GATING_JOBS ?= 4
# -O0, as for the testbench (tb/bench.mk)
GATING_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(GATING_JOBS) -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style
GATING_MODELS = $(BENCH_MODELS) $(BENCH_DIR)/fakeram_256x64.v
GATING_RUN := python3 tests/gating/run_gating.py
GATING_CHECKER := tests/gating/memory_clock_check.sv
GATING_SHIFT := tests/gating/shift_tb.sv tests/gating/memory_shift_watch.sv $(GATING_CHECKER)
GATING_LOCKSTEP_CYCLES ?= 250000
GATING_SEEDS ?= 1 2 3 4

# the workload, then every run of design.json
GATING_BENCH_RUNS := --run "+test=workload" --design design.json
GATING_SHIFT_RUNS := --run "+case=random2 +seed=1" --run "+case=random4 +seed=2" --run "+case=directed +seed=3"

.PHONY: gating-check gating-check-released gating-shift gating-lockstep gating-check-fails gating-reset-fails

# released RTL, as named in its own design.json, and a copy with every module renamed
$(GATING_DIR)/released/files.txt:
	mkdir -p $(GATING_DIR)/released/rtl
	git show $(GATING_RELEASE):design.json | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))' > $@.tmp
	for file in $$(cat $@.tmp); do git show $(GATING_RELEASE):$$file > $(GATING_DIR)/released/$$file || exit 1; done
	sed 's|^|$(GATING_DIR)/released/|' $@.tmp > $@
	rm $@.tmp

$(GATING_DIR)/ungated/files.txt:
	mkdir -p $(GATING_DIR)/ungated/rtl
	git show $(GATING_UNGATED):design.json | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))' > $@.tmp
	for file in $$(cat $@.tmp); do git show $(GATING_UNGATED):$$file > $(GATING_DIR)/ungated/$$file || exit 1; done
	sed 's|^|$(GATING_DIR)/ungated/|' $@.tmp > $@
	rm $@.tmp

# the new RTL with both memory wrappers' clock gates held open, and a copy of it with every module renamed
$(GATING_DIR)/open/files.txt: $(RTL_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(RTL_FILES) $(@D)/rtl/
	sed -i "s/\.enable *(gate_enable_q && !scan_en),/.enable      (1'b1),/" $(@D)/rtl/torun_sram_active.sv $(@D)/rtl/torun_sram_edge.sv
	test $$(grep -c "\.enable      (1'b1)," $(@D)/rtl/torun_sram_active.sv $(@D)/rtl/torun_sram_edge.sv | grep -c ':1$$') -eq 2
	for file in $(RTL_FILES); do echo $(@D)/rtl/$$(basename $$file); done > $@

$(GATING_DIR)/open/suffixed.txt: $(GATING_DIR)/open/files.txt
	mkdir -p $(GATING_DIR)/open/suffixed
	names=$$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $$(cat $<)); \
	rename=$$(for name in $$names; do printf -- "-e s/\\\\b%s\\\\b/%s_open/g " $$name $$name; done); \
	for file in $$(cat $<); do sed $$rename $$file > $(GATING_DIR)/open/suffixed/$$(basename $$file) || exit 1; done; \
	test $$(grep -h '^module ' $(GATING_DIR)/open/suffixed/*.sv | grep -c '_open') -eq $$(echo $$names | wc -w)
	ls $(GATING_DIR)/open/suffixed/*.sv > $@

# copies of the new RTL with one fault each
# access: the active-list gate closes at every write edge
# glitch: the active-list macro clock rises 50 ps after the edge of clk
# shift: the edge-table gate opens in shift
$(GATING_DIR)/bad/%/files.txt: $(RTL_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(RTL_FILES) $(@D)/rtl/
	case $* in \
		access) sed -i 's/\(\.enable *(\)\(.*\)),$$/\1(\2) \&\& !write_enable),/' $(@D)/rtl/torun_sram_active.sv;; \
		glitch) source=$$(sed -n '/fakeram7_64x256/,/);/ s/.*\.clk *(\([a-z_]*\)).*/\1/p' $(@D)/rtl/torun_sram_active.sv); \
			sed -i -e "s/^  fakeram7_64x256 /  logic late_clk;\n  assign #0.05 late_clk = $$source;\n\n&/" \
				-e '/fakeram7_64x256/,/);/ s/\.clk *([a-z_]*)/.clk     (late_clk)/' $(@D)/rtl/torun_sram_active.sv;; \
		shift) sed -i 's/\.test_enable *([^)]*)/.test_enable (scan_en)/' $(@D)/rtl/torun_sram_edge.sv;; \
		*) exit 1;; \
	esac
	! diff -q rtl/torun_sram_$(if $(filter shift,$*),edge,active).sv $(@D)/rtl/torun_sram_$(if $(filter shift,$*),edge,active).sv
	for file in $(RTL_FILES); do echo $(@D)/rtl/$$(basename $$file); done > $@

# reset: the edge builder writes the edge table while the core is held in reset
$(GATING_DIR)/bad/reset/files.txt: $(RTL_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(RTL_FILES) $(@D)/rtl/
	sed -i "s/rst_n ? {accept1, accept0} : 2'b00;/rst_n ? {accept1, accept0} : 2'b01;/" $(@D)/rtl/torun_edge_builder.sv
	! diff -q rtl/torun_edge_builder.sv $(@D)/rtl/torun_edge_builder.sv
	for file in $(RTL_FILES); do echo $(@D)/rtl/$$(basename $$file); done > $@

# binaries: locked testbench with the checker, shift bench, lockstep of gated and open
$(GATING_DIR)/check/obj/torun_pbe_tb: $(RTL_FILES) $(GATING_MODELS) $(BENCH_FILES) $(GATING_CHECKER)
	mkdir -p $(@D)
	$(GATING_VERILATOR) --top-module torun_pbe_tb -Mdir $(@D) -o torun_pbe_tb $^ > $(@D)/../build.log 2>&1 || (tail -n 20 $(@D)/../build.log; exit 1)

$(GATING_DIR)/shift/obj/shift_tb: $(RTL_FILES) $(GATING_MODELS) $(GATING_SHIFT)
	mkdir -p $(@D)
	$(GATING_VERILATOR) --top-module shift_tb -Mdir $(@D) -o shift_tb $^ > $(@D)/../build.log 2>&1 || (tail -n 20 $(@D)/../build.log; exit 1)

$(GATING_DIR)/lockstep/obj/lockstep_tb: $(RTL_FILES) $(GATING_MODELS) tests/gating/lockstep_tb.sv $(GATING_DIR)/open/suffixed.txt
	mkdir -p $(@D)
	$(GATING_VERILATOR) --top-module lockstep_tb -Mdir $(@D) -o lockstep_tb $(filter-out %.txt,$^) $$(cat $(GATING_DIR)/open/suffixed.txt) \
		> $(@D)/../build.log 2>&1 || (tail -n 20 $(@D)/../build.log; exit 1)

$(GATING_DIR)/%/check/obj/torun_pbe_tb: $(GATING_DIR)/%/files.txt $(GATING_MODELS) $(BENCH_FILES) $(GATING_CHECKER)
	mkdir -p $(@D)
	$(GATING_VERILATOR) --top-module torun_pbe_tb -Mdir $(@D) -o torun_pbe_tb $$(cat $<) $(filter-out %.txt,$^) \
		> $(@D)/../build.log 2>&1 || (tail -n 20 $(@D)/../build.log; exit 1)

$(GATING_DIR)/%/shift/obj/shift_tb: $(GATING_DIR)/%/files.txt $(GATING_MODELS) $(GATING_SHIFT)
	mkdir -p $(@D)
	$(GATING_VERILATOR) --top-module shift_tb -Mdir $(@D) -o shift_tb $$(cat $<) $(filter-out %.txt,$^) \
		> $(@D)/../build.log 2>&1 || (tail -n 20 $(@D)/../build.log; exit 1)

$(GATING_DIR)/%/lockstep/obj/lockstep_tb: $(GATING_DIR)/%/files.txt $(GATING_MODELS) tests/gating/lockstep_tb.sv $(GATING_DIR)/open/suffixed.txt
	mkdir -p $(@D)
	$(GATING_VERILATOR) --top-module lockstep_tb -Mdir $(@D) -o lockstep_tb $$(cat $<) $(filter-out %.txt,$^) \
		$$(cat $(GATING_DIR)/open/suffixed.txt) > $(@D)/../build.log 2>&1 || (tail -n 20 $(@D)/../build.log; exit 1)

.PRECIOUS: $(GATING_DIR)/%/files.txt $(GATING_DIR)/%/check/obj/torun_pbe_tb $(GATING_DIR)/%/shift/obj/shift_tb \
	$(GATING_DIR)/%/lockstep/obj/lockstep_tb

# checks
gating-check: $(GATING_DIR)/check/obj/torun_pbe_tb
	rm -f $(GATING_DIR)/activity.txt
	$(GATING_RUN) bench $< $(GATING_DIR)/check/runs $(GATING_BENCH_RUNS) --activity $(GATING_DIR)/activity.txt \
		--title "Memory clock activity on the workload run (rtl/ of commit $$(git log -1 --format=%h -- rtl design.json)$$(git diff --quiet HEAD -- rtl design.json || echo ' with uncommitted changes'))"

gating-check-released: $(GATING_DIR)/released/check/obj/torun_pbe_tb
	$(GATING_RUN) bench $< $(GATING_DIR)/released/check/runs $(GATING_BENCH_RUNS) \
		--activity $(GATING_DIR)/released/activity.txt --title "Memory clock activity on the workload run (RTL of $(GATING_RELEASE))"

gating-shift: $(GATING_DIR)/shift/obj/shift_tb
	$(GATING_RUN) shift $< $(GATING_DIR)/shift/runs $(GATING_SHIFT_RUNS)

gating-lockstep: $(GATING_DIR)/lockstep/obj/lockstep_tb
	$(GATING_RUN) lockstep $< $(GATING_DIR)/lockstep/runs --cycles $(GATING_LOCKSTEP_CYCLES) \
		$(foreach seed,$(GATING_SEEDS),--run "+seed=$(seed) +cycles=$(GATING_LOCKSTEP_CYCLES)")

# each check seen to fail: a gate that misses writes, a clock that rises off the edge, a gate open in shift,
# the ungated RTL of release 1.2 in shift, and the lockstep on the gate that misses writes
gating-check-fails: $(GATING_DIR)/bad/access/check/obj/torun_pbe_tb $(GATING_DIR)/bad/glitch/check/obj/torun_pbe_tb \
		$(GATING_DIR)/bad/shift/shift/obj/shift_tb \
		$(GATING_DIR)/ungated/shift/obj/shift_tb $(GATING_DIR)/bad/access/lockstep/obj/lockstep_tb
	$(GATING_RUN) bench $(GATING_DIR)/bad/access/check/obj/torun_pbe_tb $(GATING_DIR)/bad/access/check/runs \
		--run "+test=workload" --expect miss
	$(GATING_RUN) bench $(GATING_DIR)/bad/glitch/check/obj/torun_pbe_tb $(GATING_DIR)/bad/glitch/check/runs \
		--run "+test=workload" --expect stray
	$(GATING_RUN) shift $(GATING_DIR)/bad/shift/shift/obj/shift_tb $(GATING_DIR)/bad/shift/shift/runs \
		--run "+case=random2 +seed=1" --expect shift
	$(GATING_RUN) shift $(GATING_DIR)/bad/shift/shift/obj/shift_tb $(GATING_DIR)/bad/shift/shift/runs \
		--run "+case=random2 +seed=1" --expect content
	$(GATING_RUN) shift $(GATING_DIR)/ungated/shift/obj/shift_tb $(GATING_DIR)/ungated/shift/runs \
		--run "+case=random2 +seed=1" --expect shift
	$(GATING_RUN) lockstep $(GATING_DIR)/bad/access/lockstep/obj/lockstep_tb $(GATING_DIR)/bad/access/lockstep/runs \
		--run "+seed=1 +cycles=$(GATING_LOCKSTEP_CYCLES)" --expect mismatch

# no memory accessed or clocked while the core is held in reset, in every run of design.json
$(GATING_DIR)/reset/obj/torun_pbe_tb: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_DIR)/fakeram_256x64.v $(BENCH_FILES) \
		tests/gating/memory_reset_check.sv
	mkdir -p $(@D)
	$(GATING_VERILATOR) --top-module torun_pbe_tb -Mdir $(@D) -o torun_pbe_tb $^ > $(@D)/../build.log 2>&1 || (tail -n 20 $(@D)/../build.log; exit 1)

.PHONY: gating-reset
gating-reset: $(GATING_DIR)/reset/obj/torun_pbe_tb
	mkdir -p $(GATING_DIR)/reset/runs
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(GATING_DIR)/reset/runs.txt
	status=0; while read -r args; do \
	    log=$(GATING_DIR)/reset/runs/$$(echo $$args | tr -d '+' | tr ' ' ','); \
	    $< $$args +period_ns=$(PERIOD_NS) > $$log.log 2>&1; \
	    if grep -q '^BENCH PASS' $$log.log && ! grep -q 'BENCH FAIL\|held in reset\|%Error' $$log.log; then echo "pass  $$args"; \
	    else echo "FAIL  $$args"; grep -m2 'held in reset\|BENCH FAIL' $$log.log; status=1; fi; \
	done < $(GATING_DIR)/reset/runs.txt; exit $$status

# the reset check seen to fail, on the copy that writes the edge table in reset, bound alone into the bench
$(GATING_DIR)/bad/reset/bench/obj/torun_pbe_tb: $(GATING_DIR)/bad/reset/files.txt $(BENCH_MODELS) $(BENCH_DIR)/fakeram_256x64.v $(BENCH_FILES) \
		tests/gating/memory_reset_check.sv
	mkdir -p $(@D)
	$(GATING_VERILATOR) --top-module torun_pbe_tb -Mdir $(@D) -o torun_pbe_tb $$(cat $<) $(filter-out %.txt,$^) \
		> $(@D)/../build.log 2>&1 || (tail -n 20 $(@D)/../build.log; exit 1)

gating-reset-fails: $(GATING_DIR)/bad/reset/bench/obj/torun_pbe_tb
	mkdir -p $(GATING_DIR)/bad/reset/check/runs
	$< +test=resets +case=random1 +seed=9 > $(GATING_DIR)/bad/reset/check/runs/resets.log 2>&1; \
	    status=$$?; grep -m2 'held in reset' $(GATING_DIR)/bad/reset/check/runs/resets.log; \
	    if [ $$status -ne 0 ] && grep -q 'while the core is held in reset' $(GATING_DIR)/bad/reset/check/runs/resets.log; then \
	        echo "gating-reset-fails: the write in reset failed the bench, as it must"; \
	    else echo "gating-reset-fails: the write in reset was not caught (exit $$status)"; exit 1; fi
