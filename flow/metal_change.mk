# Metal-only change on the spare cells of the routed database that this checkout builds: the patched RTL and
# testbench as a copy under build/eco/src, its synthesis, the change, its checks and its hand-off. A change
# keeps its patches and connection table in eco/ and its sign-off in signoff/torun_pbe_eco.toml; release 1.4's
# are in its commit, 7d42071.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES ?= $(wildcard eco/*.patch)
ECO_JSON := $(ECO)/design.json

# Patched copy of the RTL, testbench, models and design description. Files are copied only where their
# content changed, and rtl.md5 is rewritten only when the RTL's content changes, so that a testbench patch
# leaves the synthesis alone. The copy runs again whenever a source is newer than rtl.md5.
.PHONY: eco-src
eco-src: $(ECO)/rtl.md5
$(ECO)/rtl.md5: $(ECO_PATCHES) design.json $(RTL_FILES) tb/torun_pbe_tb.sv $(wildcard tb/models/*)
	rm -rf $(ECO)/src.new
	mkdir -p $(ECO)/src.new $(ECO_SRC)
	cp -r rtl tb design.json $(ECO)/src.new/
	test -n "$(ECO_PATCHES)" || (echo "eco-src: no patch in ECO_PATCHES"; false)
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
# equivalence
ECO_SYNTH := $(ECO)/synth
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/torun_pbe.v
$(ECO_SYNTH)/torun_pbe.v: $(ECO)/rtl.md5 $(SYNTH)/torun_pbe.v tools/synth.tcl constraints/func.sdc flow/rc.tcl flow/config.mk
	mkdir -p $(ECO_SYNTH)
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYNTH)/files.f
	$(call run_synthesis,$@,$(ECO_SYNTH)/stages,constraints/func.sdc,$(ECO_SYNTH)/files.f,$(SYNTH)/floorplan.def,$(ECO_SYNTH)/synth.log)

# One unit alone, from the unpatched and the patched RTL, at the block's clock: the cells and cones that the
# change adds, from which the plan maps it onto spare cells
ECO_PATCH := $(ECO)/patch
ECO_PATCH_UNIT ?= torun_registers
ECO_PATCH_SOURCES ?= rtl/torun_sync.sv rtl/torun_stall_counter.sv
ECO_PATCH_PERIOD_PS = $(shell python3 -c "import json; print(1000 * json.load(open('design.json'))['clocks'][0]['period_ns'])")
.PHONY: eco-patch
eco-patch: $(ECO_PATCH)/patched.v $(ECO_PATCH)/released.v
$(ECO_PATCH)/patched.v: $(ECO)/rtl.md5 tools/synth_patch.tcl $(KIT)/kit.mk
	mkdir -p $(ECO_PATCH)
	$(call run_patch_synthesis,$@,$(ECO_PATCH_UNIT),$(ECO_PATCH_PERIOD_PS),26,$(ECO_PATCH_SOURCES) $(ECO_SRC)/rtl/$(ECO_PATCH_UNIT).sv,$(ECO_PATCH)/patched.log)
$(ECO_PATCH)/released.v: rtl/$(ECO_PATCH_UNIT).sv tools/synth_patch.tcl $(KIT)/kit.mk
	mkdir -p $(ECO_PATCH)
	$(call run_patch_synthesis,$@,$(ECO_PATCH_UNIT),$(ECO_PATCH_PERIOD_PS),26,$(ECO_PATCH_SOURCES) rtl/$(ECO_PATCH_UNIT).sv,$(ECO_PATCH)/released.log)

# The release's final DEF, which the change starts from, rebuilt by this checkout byte for byte
ECO_BASE_MD5 ?=
.PHONY: eco-base-check
eco-base-check: $(FINAL)/torun_pbe.gds
	test -n "$(ECO_BASE_MD5)" || (echo "eco-base-check: no MD5 of the released DEF in ECO_BASE_MD5"; false)
	echo "$(ECO_BASE_MD5)  $(FINAL)/torun_pbe.def" | md5sum -c

# The change on the routed database of the release, in a flow folder of its own. The connection table joins
# spare cells to the logic; the nets whose pins change lose their wires and are routed alone on the opened
# layers, with every other wire fixed; their wires are then put into the changed DEF, and the flow's last
# stage extracts it and writes its netlist and GDS.
ECO_FLOW := $(ECO)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/torun_pbe/base
ECO_WORK := $(ECO)/change
ORFS_ECO = $(call orfs_in,$(ECO_FLOW))
ECO_CONNECTIONS ?= $(firstword $(wildcard eco/*.tsv))
ECO_BOTTOM_LAYER ?= M2
ECO_TOP_LAYER ?= M4
ECO_OPEN_LAYERS ?= M1,M2,M3,M4,VIA12,VIA23,VIA34
ECO_MARGIN_UM ?= 20
ECO_SESSION = CHANGE_DEF=$(ECO_WORK)/connected.def CHANGE_NETS=$(ECO_WORK)/nets.txt

$(ECO_WORK)/connected.def: $(FINAL)/torun_pbe.gds $(ECO_CONNECTIONS) flow/metal_connect.tcl
	test -n "$(ECO_CONNECTIONS)" || (echo "eco: no connection table in ECO_CONNECTIONS"; false)
	mkdir -p $(ECO_WORK)
	$(ECO_SESSION) CHANGE_START=$(RESULTS)/6_final.odb CHANGE_CONNECTIONS=$(ECO_CONNECTIONS) \
	    $(call run_router,flow/metal_connect.tcl,$(ECO_WORK)/connect.log)
	grep '^metal change' $(ECO_WORK)/connect.log

$(ECO_WORK)/routed.def: $(ECO_WORK)/connected.def flow/metal_route.tcl
	$(ECO_SESSION) CHANGE_MARGIN_UM=$(ECO_MARGIN_UM) CHANGE_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) \
	    CHANGE_TOP_LAYER=$(ECO_TOP_LAYER) CHANGE_DRC=$(ECO_WORK)/route_drc.rpt CHANGE_ROUTED_DEF=$@.new \
	    $(call run_router,flow/metal_route.tcl,$(ECO_WORK)/route.log)
	$(call route_summary,$(ECO_WORK)/route.log,^metal route)
	@if [ -s $(ECO_WORK)/route_drc.rpt ]; then echo "eco: router violations, see $(ECO_WORK)/route_drc.rpt"; exit 1; fi
	mv $@.new $@

$(ECO_WORK)/spliced.def: $(ECO_WORK)/routed.def scripts/metal_splice.py
	python3 scripts/metal_splice.py --changed $(ECO_WORK)/connected.def --routed $(ECO_WORK)/routed.def \
	    --nets $(ECO_WORK)/nets.txt --layers $(ECO_OPEN_LAYERS) --out $@ | tee $(ECO_WORK)/splice.log

$(ECO_RESULTS)/5_route.odb: $(ECO_WORK)/spliced.def flow/metal_load.tcl
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	CHANGE_SPLICED_DEF=$(ECO_WORK)/spliced.def CHANGE_ODB=$@ $(call run_router,flow/metal_load.tcl,$(ECO_WORK)/load.log)

# extraction, DEF, netlist and GDS of the changed block
ECO_FINAL := $(ECO)/final
.PHONY: eco-change eco-final
eco-change: $(ECO_RESULTS)/5_route.odb
eco-final: $(ECO_FINAL)/torun_pbe.gds
$(ECO_FINAL)/torun_pbe.gds: $(ECO_RESULTS)/5_route.odb
	$(ORFS_ECO) do-finish
	$(ORFS_ECO) do-gds
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/torun_pbe.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/torun_pbe.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/torun_pbe.spef
	cp $(ECO_RESULTS)/6_final.gds $@
	LAYOUT_DEF=$(ECO_FINAL)/torun_pbe.def LAYOUT_PICTURE=$(ECO_FINAL)/torun_pbe.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(ECO_FINAL)/torun_pbe.png.log 2>&1 || tail -5 $(ECO_FINAL)/torun_pbe.png.log

# the changed block's netlist proved equal to the patched RTL, with each spare flop paired with the register
# that it takes over (tools/metal_equiv.mk)
ECO_EQUIV_ARGS = EQUIV_NETLIST=$(ECO_FINAL)/torun_pbe.v EQUIV_STAGES=$(ECO_SYNTH)/stages EQUIV_DIR=$(ECO)/equiv \
    RTL_FILES="$(ECO_RTL_FILES)"
.PHONY: eco-equiv eco-equiv-fails
eco-equiv: $(ECO_FINAL)/torun_pbe.gds $(ECO_SYNTH)/torun_pbe.v
	$(MAKE) --no-print-directory metal-equiv

eco-equiv-fails: $(ECO_FINAL)/torun_pbe.gds $(ECO_SYNTH)/torun_pbe.v
	$(MAKE) --no-print-directory metal-equiv-fails

# The project's own checks on the changed block, each with its failing case: scan shift through every chain
# of its netlist, cells and SLVT share, clocks at the ports, latency on the patched bench, the spare list with
# the used spares on the change's nets, the memory gates on its sign-off parasitics and the four-state reset
# on the patched RTL
ECO_SIGNOFF_RUN := $(BUILD)/signoff/torun_pbe_eco
ECO_CHECKS := $(ECO)/checks
ECO_CHECK_ARGS = FINAL_NETLIST=$(ECO_FINAL)/torun_pbe.v FINAL_DEF=$(ECO_FINAL)/torun_pbe.def \
    FINAL_SPEF=$(ECO_FINAL)/torun_pbe.spef FINAL_ODB=$(ECO_RESULTS)/6_final.odb \
    CHECKS_DIR=$(ECO_CHECKS) BENCH_DIR=$(ECO)/bench BENCH_JSON=$(ECO_JSON) BENCH_FILES=$(ECO_SRC)/tb/torun_pbe_tb.sv \
    BENCH_MODELS="$(wildcard $(ECO_SRC)/tb/models/*.sv)" RTL_FILES="$(ECO_RTL_FILES)" RESETX_DIR=$(ECO)/resetx \
    SPARE_DEF=$(ECO_FINAL)/torun_pbe.def SPARE_USED=$(ECO_CONNECTIONS) SPARES_DIR=$(ECO)/spares \
    GATE_SIGNOFF=$(ECO_SIGNOFF_RUN)
.PHONY: eco-own-checks eco-spare-list
eco-own-checks: $(ECO_FINAL)/torun_pbe.gds
	status=0; \
	$(MAKE) --no-print-directory own-checks reset-x reset-x-fails gate-checks gate-checks-fails $(ECO_CHECK_ARGS) || status=1; \
	exit $$status

# the spare list of the changed layout alone, with its failing case
eco-spare-list: $(ECO_FINAL)/torun_pbe.gds
	$(MAKE) --no-print-directory spare-list spare-list-fails $(ECO_CHECK_ARGS)

# the hand-off set of the changed block; the chains and the correlation are the release's
ECO_HANDOFF_ARGS = HANDOFF_FINAL=$(ECO_FINAL) HANDOFF_ODB=$(ECO_RESULTS)/6_final.odb HANDOFF_SIGNOFF=$(ECO_SIGNOFF_RUN) \
    HANDOFF_BLOCK="$(ECO_HANDOFF_BLOCK)"
ECO_HANDOFF_BLOCK ?= Torun-PBE with a metal-only change on its spare cells
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff handoff-check handoff-check-fails handoff-arcs-fails $(ECO_HANDOFF_ARGS)

# the picture of the change over the release's layout
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/torun_pbe.gds
	$(or $(PYTHON_EXE),python3) scripts/change_picture.py --before $(FINAL)/torun_pbe.def --after $(ECO_FINAL)/torun_pbe.def \
	    --used $(ECO_CONNECTIONS) --lef $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) --out doc/images/change.png --width 900
