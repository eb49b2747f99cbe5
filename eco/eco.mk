# Functional ECO of release 1.1: the patched RTL and testbench as a copy under build/eco/src, its synthesis,
# the change on the routed database of the release, and its sign-off

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_JSON := $(ECO)/design.json

# patched copy of the RTL, testbench, models and design description
.PHONY: eco-src
eco-src: $(ECO_JSON)
$(ECO_JSON): $(ECO_PATCHES) design.json $(RTL_FILES) tb/torun_pbe_tb.sv $(wildcard tb/models/*) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [sys.argv[2] + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [sys.argv[2] + "/" + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $@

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
$(ECO_SYNTH)/torun_pbe.v: $(ECO_JSON) $(SYNTH)/torun_pbe.v tools/synth.tcl constraints/func.sdc flow/rc.tcl flow/config.mk
	mkdir -p $(ECO_SYNTH)
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYNTH)/files.f
	$(call run_synthesis,$@,$(ECO_SYNTH)/stages,constraints/func.sdc,$(ECO_SYNTH)/files.f,$(SYNTH)/floorplan.def,$(ECO_SYNTH)/synth.log)
	python3 scripts/unit_cells.py $@ > $(ECO_SYNTH)/unit_cells.txt

# The change's own logic, synthesized from the patched counter and its decode, inside the SDC's setup
# uncertainty (26 ps), the synthesis margin and ECO_PLACE_MARGIN more, because its cells go into the free
# sites that the routed block has left, with longer wires than the block's own placement gives.
ECO_PLACE_MARGIN := 100
ECO_PATCH := $(ECO)/patch
ECO_PATCH_TOP := torun_stall_patch
ECO_PATCH_SOURCES = $(ECO_SRC)/rtl/torun_stall_counter.sv eco/torun_stall_patch.sv
.PHONY: eco-patch
eco-patch: $(ECO_PATCH)/patch.v
$(ECO_PATCH)/patch.v: $(ECO_JSON) eco/torun_stall_patch.sv tools/synth_patch.tcl $(KIT)/kit.mk flow/config.mk eco/eco.mk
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
