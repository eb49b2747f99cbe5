# Functional ECO of release 1.1: the patched RTL and testbench as a copy under build/eco/src, its synthesis,
# the change on the routed database of the release, and its sign-off

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_JSON := $(ECO)/design.json

# Patched copy of the RTL, testbench, models and design description. Files are copied only where their
# content changed, and rtl.md5 is rewritten only when the RTL's content changes, so that a testbench patch
# leaves the layout alone. The copy runs again whenever a source is newer than rtl.md5.
.PHONY: eco-src
eco-src: $(ECO)/rtl.md5
$(ECO)/rtl.md5: $(ECO_PATCHES) design.json $(RTL_FILES) tb/torun_pbe_tb.sv $(wildcard tb/models/*)
	rm -rf $(ECO)/src.new
	mkdir -p $(ECO)/src.new $(ECO_SRC)
	cp -r rtl tb design.json $(ECO)/src.new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO)/src.new < $$patch || exit 1; done
	cd $(ECO)/src.new && find . -type f | while read -r file; do \
	    cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")"; cp "$$file" "../src/$$file"; }; \
	done
	rm -rf $(ECO)/src.new
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [sys.argv[2] + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [sys.argv[2] + "/" + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_JSON).new
	cmp -s $(ECO_JSON).new $(ECO_JSON) && rm $(ECO_JSON).new || mv $(ECO_JSON).new $(ECO_JSON)
	cat $(ECO_SRC)/rtl/*.sv | md5sum > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(ECO_JSON): $(ECO)/rtl.md5 ;

ECO_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_JSON)'))['files']))" 2>/dev/null)

# every run of the patched design description on the patched RTL and testbench
.PHONY: eco-bench
eco-bench: $(ECO_JSON)
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO)/bench BENCH_JSON=$(ECO_JSON) \
	    BENCH_FILES=$(ECO_SRC)/tb/torun_pbe_tb.sv BENCH_MODELS="$(wildcard $(ECO_SRC)/tb/models/*.sv)" \
	    RTL_FILES="$(ECO_RTL_FILES)"

# the patched RTL synthesized as the release was, in the release's floorplan: the reference of the change's
# equivalence and the source of the patch's cells
ECO_SYNTH := $(ECO)/synth
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/torun_pbe.v
$(ECO_SYNTH)/torun_pbe.v: $(ECO)/rtl.md5 $(SYNTH)/torun_pbe.v tools/synth.tcl constraints/func.sdc flow/rc.tcl flow/config.mk
	mkdir -p $(ECO_SYNTH)
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYNTH)/files.f
	$(call run_synthesis,$@,$(ECO_SYNTH)/stages,constraints/func.sdc,$(ECO_SYNTH)/files.f,$(SYNTH)/floorplan.def,$(ECO_SYNTH)/synth.log)
	python3 scripts/unit_cells.py $@ > $(ECO_SYNTH)/unit_cells.txt

# The change's own logic, synthesized from the patched counter and its decode, inside the SDC's setup
# uncertainty (26 ps), the synthesis margin and ECO_PLACE_MARGIN more: its cells go into the free sites
# that the routed block has left, with longer wires than the block's own placement gives, and this
# synthesis sees neither the SDC's 5% derate nor a clock tree. At 100 ps the counter's carry missed by
# 2.5 ps after routing (810 ps of logic and wire against 710 ps synthesized).
ECO_PLACE_MARGIN := 200
ECO_PATCH := $(ECO)/patch
ECO_PATCH_TOP := torun_stall_patch
ECO_PATCH_SOURCES = $(ECO_SRC)/rtl/torun_stall_counter.sv eco/torun_stall_patch.sv
.PHONY: eco-patch
eco-patch: $(ECO_PATCH)/patch.v
$(ECO_PATCH)/patch.v: $(ECO)/rtl.md5 eco/torun_stall_patch.sv tools/synth_patch.tcl $(KIT)/kit.mk flow/config.mk
	mkdir -p $(ECO_PATCH)
	$(call run_patch_synthesis,$@,$(ECO_PATCH_TOP),869.5,$$((26 + $(shell sed -n 's/^export SYNTH_SETUP_MARGIN = //p' flow/config.mk) + $(ECO_PLACE_MARGIN))),$(ECO_PATCH_SOURCES),$(ECO_PATCH)/synth.log)

# the change on the routed database of the release, in a flow folder of its own
ECO_FLOW := $(ECO)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/torun_pbe/base
ECO_LOGS := $(ECO_FLOW)/logs/asap7/torun_pbe/base
ECO_REPORTS := $(ECO)/reports
ORFS_ECO = $(call orfs_in,$(ECO_FLOW))

$(ECO_PATCH)/patch.tcl: $(ECO_PATCH)/patch.v scripts/change_patch.py
	python3 scripts/change_patch.py $< --scope u_registers. --prefix eco_stall_ --out $@

$(ECO_RESULTS)/7_0_start.odb: $(FINAL)/torun_pbe.gds
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $@

# patch cells placed, scan and clock joined, changed nets routed again
.PHONY: eco-insert
eco-insert: $(ECO_RESULTS)/5_3_fillcell.odb
$(ECO_RESULTS)/5_3_fillcell.odb: $(ECO_RESULTS)/7_0_start.odb $(ECO_PATCH)/patch.tcl eco/stall_connections.tsv \
    flow/change_insert.tcl
	rm -f $@
	mkdir -p $(ECO_REPORTS)
	CHANGE_START=$(CURDIR)/$(ECO_RESULTS)/7_0_start.odb CHANGE_PATCH=$(CURDIR)/$(ECO_PATCH)/patch.tcl \
	CHANGE_CONNECTIONS=$(CURDIR)/eco/stall_connections.tsv CHANGE_CHAINS=$(CURDIR)/$(RESULTS)/scan_chains.txt \
	CHANGE_SPEF=$(CURDIR)/$(FINAL)/torun_pbe.spef \
	CHANGE_REPORT_DIR=$(CURDIR)/$(ECO_REPORTS) \
	    $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/change_insert.tcl RUN_LOG_NAME_STEM=7_1_change > /dev/null
	test -f $@ || (tail -30 $(ECO_LOGS)/7_1_change.log; false)

# setup, hold, slew, load and fanout repaired on the flow's extraction of the changed database
.PHONY: eco-repair
eco-repair: $(ECO_RESULTS)/5_route.odb
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_3_fillcell.odb flow/change_repair.tcl flow/limits.tcl
	rm -f $@
	CHANGE_REPORT_DIR=$(CURDIR)/$(ECO_REPORTS) \
	    $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/change_repair.tcl RUN_LOG_NAME_STEM=7_3_repair ECO_PARASITICS= > /dev/null
	test -f $@ || (tail -30 $(ECO_LOGS)/7_3_repair.log; false)

# extraction, DEF, netlist and GDS of the changed block
ECO_FINAL := $(ECO)/final
.PHONY: eco-final
eco-final: $(ECO_FINAL)/torun_pbe.gds
$(ECO_FINAL)/torun_pbe.gds: $(ECO_RESULTS)/5_route.odb
	$(ORFS_ECO) do-finish
	$(ORFS_ECO) do-gds
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/torun_pbe.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/torun_pbe.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/torun_pbe.spef
	cp $(ECO_RESULTS)/6_final.gds $@
	cp $(ECO_REPORTS)/scan_chains.txt $(ECO_REPORTS)/scan_order.txt $(ECO_FINAL)/
	LAYOUT_DEF=$(ECO_FINAL)/torun_pbe.def LAYOUT_PICTURE=$(ECO_FINAL)/torun_pbe.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(ECO_FINAL)/torun_pbe.png.log 2>&1 || tail -5 $(ECO_FINAL)/torun_pbe.png.log

# the changed block's netlist proved equal to the patched RTL
ECO_EQUIV_ARGS = EQUIV_NETLIST=$(ECO_FINAL)/torun_pbe.v EQUIV_STAGES=$(ECO_SYNTH)/stages EQUIV_DIR=$(ECO)/equiv \
    RTL_FILES="$(ECO_RTL_FILES)"
.PHONY: eco-equiv eco-equiv-fails
eco-equiv: $(ECO_FINAL)/torun_pbe.gds $(ECO_SYNTH)/torun_pbe.v
	$(MAKE) --no-print-directory equiv $(ECO_EQUIV_ARGS)

eco-equiv-fails: $(ECO_FINAL)/torun_pbe.gds $(ECO_SYNTH)/torun_pbe.v
	$(MAKE) --no-print-directory equiv-fails $(ECO_EQUIV_ARGS)

# the project's own checks on the changed block, each with its failing case: scan shift through every
# chain of its netlist, cells and SLVT share, clocks at the ports, latency on the patched bench, and the
# four-state reset on the patched RTL
ECO_CHECKS := $(ECO)/checks
ECO_CHECK_ARGS = FINAL_NETLIST=$(ECO_FINAL)/torun_pbe.v FINAL_DEF=$(ECO_FINAL)/torun_pbe.def \
    FINAL_SPEF=$(ECO_FINAL)/torun_pbe.spef FINAL_ODB=$(ECO_RESULTS)/6_final.odb CHAIN_LIST=$(ECO_FINAL)/scan_chains.txt \
    CHECKS_DIR=$(ECO_CHECKS) BENCH_DIR=$(ECO)/bench BENCH_JSON=$(ECO_JSON) BENCH_FILES=$(ECO_SRC)/tb/torun_pbe_tb.sv \
    BENCH_MODELS="$(wildcard $(ECO_SRC)/tb/models/*.sv)" RTL_FILES="$(ECO_RTL_FILES)" RESETX_DIR=$(ECO)/resetx
.PHONY: eco-own-checks eco-check-floorplan eco-check-group eco-check-group-fails
eco-own-checks: $(ECO_FINAL)/torun_pbe.gds
	status=0; \
	$(MAKE) --no-print-directory own-checks reset-x reset-x-fails $(ECO_CHECK_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan eco-check-group eco-check-group-fails || status=1; \
	exit $$status

# The floorplan and scan targets on the changed layout, from a DEF that the router writes of the routed
# database: the finish stage's DEF leaves out the keep-out's wire obstructions, which the database keeps.
eco-check-floorplan: $(ECO_FINAL)/torun_pbe.gds
	LAYOUT_ODB=$(ECO_RESULTS)/5_route.odb LAYOUT_DEF=$(ECO_REPORTS)/5_route.def \
	    $(call run_router,flow/write_def.tcl,$(ECO_REPORTS)/5_route.def.log)
	python3 scripts/check_floorplan.py --def $(ECO_REPORTS)/5_route.def --chains $(ECO_FINAL)/scan_chains.txt \
	    --config flow/config.mk $(FLOW)/outline.mk --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)

# The change's registers clocked within the arrival spread that the register file's registers have in the
# release, and a copy with one of them two delay cells late, which must fail.
ECO_CLOCK_GROUP := u_registers.u_stall_counter.* u_registers.*
ECO_CLOCK_REPORT = timeout 900 env LAYOUT_SDC=constraints/func.sdc CLOCK_GROUP="$(ECO_CLOCK_GROUP)"
ECO_CLOCK_BEFORE = $(ECO_CLOCK_REPORT) LAYOUT_ODB=$(RESULTS)/6_final.odb LAYOUT_SPEF=$(FINAL)/torun_pbe.spef
ECO_CLOCK_AFTER = $(ECO_CLOCK_REPORT) LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb LAYOUT_SPEF=$(ECO_FINAL)/torun_pbe.spef
$(ECO_CHECKS)/group-release.log: $(FINAL)/torun_pbe.gds scripts/check_clocks.tcl
	mkdir -p $(ECO_CHECKS)
	$(ECO_CLOCK_BEFORE) $(call run_router,scripts/check_clocks.tcl,$@)

eco-check-group: $(ECO_FINAL)/torun_pbe.gds $(ECO_CHECKS)/group-release.log
	$(ECO_CLOCK_AFTER) $(call run_router,scripts/check_clocks.tcl,$(ECO_CHECKS)/group.log)
	python3 scripts/check_clocks.py --group $(ECO_CHECKS)/group.log --reference $(ECO_CHECKS)/group-release.log

eco-check-group-fails: $(ECO_FINAL)/torun_pbe.gds $(ECO_CHECKS)/group-release.log
	$(ECO_CLOCK_AFTER) LATE_REGISTER='u_registers.u_stall_counter.count_q\[31\]$$_SDFF_PP0_' \
	    $(call run_router,scripts/check_clocks.tcl,$(ECO_CHECKS)/group-late.log)
	python3 scripts/check_clocks.py --group $(ECO_CHECKS)/group-late.log --reference $(ECO_CHECKS)/group-release.log; \
	    if [ $$? -eq 1 ]; then echo "eco-check-group-fails: the late register failed, as it must"; \
	    else echo "eco-check-group-fails: the late register was not caught"; exit 1; fi

# slack of the changed block on the flow's extraction and the router's violations, as CI judges them
ECO_ROUTE_DRC = $(wildcard $(ECO_FLOW)/reports/asap7/torun_pbe/base/7_*_drc.rpt)
.PHONY: eco-check-route
eco-check-route: $(ECO_FINAL)/torun_pbe.gds
	LAYOUT_ODB=$(ECO_RESULTS)/5_route.odb LAYOUT_SDC=constraints/func.sdc LAYOUT_TREE=1 LAYOUT_PARASITICS=extraction \
	    LAYOUT_RC_RULES=$(RC_RULES) LAYOUT_SPEF=$(ECO_REPORTS)/route.spef \
	    $(call run_router,flow/report_timing.tcl,$(ECO_REPORTS)/route.timing.rpt)
	python3 scripts/check_slack.py $(ECO_REPORTS)/route.timing.rpt --stage routed --hold
	@test -n "$(ECO_ROUTE_DRC)" || { echo "eco-check-route: no router report of the change"; exit 1; }
	@for report in $(ECO_ROUTE_DRC); do \
	    if [ -s $$report ]; then echo "eco-check-route: router violations left, see $$report"; exit 1; fi; \
	done; echo "eco-check-route: no router violation"

# the correlation of the stage estimates with the changed block's sign-off parasitics, on its own global route
ECO_SIGNOFF_RUN := $(BUILD)/signoff/torun_pbe_eco
.PHONY: eco-rc-correlation
eco-rc-correlation: $(ECO_FINAL)/torun_pbe.gds
	$(MAKE) --no-print-directory rc-correlation RC_SIGNOFF=$(ECO_SIGNOFF_RUN) RC_WORK=$(ECO)/rc \
	    RC_SESSION="LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb LAYOUT_RC=flow/rc.tcl LAYOUT_GUIDES=$(ECO_RESULTS)/route.guide"

# the hand-off set of release 1.2 is the changed block's
ECO_HANDOFF_ARGS = HANDOFF_FINAL=$(ECO_FINAL) HANDOFF_ODB=$(ECO_RESULTS)/6_final.odb HANDOFF_SIGNOFF=$(ECO_SIGNOFF_RUN) \
    HANDOFF_CORRELATION=$(ECO)/rc/correlation.txt \
    HANDOFF_CHAINS="$(ECO_FINAL)/scan_chains.txt $(ECO_FINAL)/scan_order.txt" \
    HANDOFF_BLOCK="Torun-PBE release 1.2: the layout of release 1.1 with the functional ECO that adds STALL_CYCLES at 0x028"

# the README's picture of the changed block, as make picture draws the release's
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/torun_pbe.gds
	$(or $(PYTHON_EXE),python3) scripts/unit_picture.py --def $(ECO_FINAL)/torun_pbe.def --lef $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) \
	    --out doc/images/layout.png --width 800

# the hand-off set of release 1.2 and its re-timing, from the changed block and its sign-off run
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff handoff-check handoff-check-fails handoff-arcs-fails $(ECO_HANDOFF_ARGS)
