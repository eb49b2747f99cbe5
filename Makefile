FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build
KIT := $(BUILD)/kit
SYNTH := $(BUILD)/synth
FLOW := $(BUILD)/flow
RESULTS := $(FLOW)/results/asap7/torun_pbe/base
LAYOUTS := $(FLOW)/layouts
NUM_CORES := 8

include tools/flow.mk

.PHONY: all kit synth floorplan place cts route eco final check-floorplan check-floorplan-fails clean
all: place check-floorplan

# kit restrictions
kit: $(KIT)/kit.mk
$(KIT)/kit.mk: scripts/kit_setup.py
	python3 scripts/kit_setup.py --out $(KIT)
-include $(KIT)/kit.mk
export KIT_SYNTH_LIBS KIT_SLOW_LIBS KIT_TYPICAL_LIBS KIT_FAST_LIBS KIT_MACRO_LIBS KIT_TECH_LEF KIT_CELL_LEFS KIT_MACRO_LEFS KIT_DONT_USE KIT_TIE_HIGH KIT_TIE_LOW

# synthesis, twice: the first netlist gives the names that the layout's floorplan places, and the second is
# built in that floorplan
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_PLAN := $(SYNTH)/plan
SYNTH_PLAN_RESULTS := $(SYNTH_PLAN)/results/asap7/torun_pbe/base
FLOORPLAN_INPUTS := flow/config.mk flow/geometry.tcl flow/pins.tcl flow/pin_places.tsv flow/macros.tcl flow/dont_use.tcl flow/limits.tcl \
    flow/rc.tcl \
    scripts/outline.py
synth: $(SYNTH)/torun_pbe.v
$(SYNTH)/torun_pbe.v: $(KIT)/kit.mk tools/synth.tcl constraints/func.sdc $(RTL_FILES) scripts/unit_cells.py \
    $(FLOORPLAN_INPUTS)
	mkdir -p $(SYNTH)/first $(SYNTH_PLAN_RESULTS)
	printf '%s\n' $(RTL_FILES) > $(SYNTH)/files.f
	$(call run_synthesis,$(SYNTH)/first/torun_pbe.v,$(SYNTH)/first/stages,constraints/func.sdc,$(SYNTH)/files.f,,$(SYNTH)/first/synth.log)
	$(foreach name,$(FLOORPLAN_SETTINGS),$(name)=$(shell sed -n 's/^export $(name) = //p' flow/config.mk)) \
	    python3 scripts/outline.py $(SYNTH)/first/torun_pbe.v --lef $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) --out $(SYNTH_PLAN)/outline.mk
	cp $(SYNTH)/first/torun_pbe.v $(SYNTH_PLAN_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(SYNTH_PLAN_RESULTS)/1_2_yosys.sdc
	$(call orfs_in,$(SYNTH_PLAN)) OUTLINE_MK=$(CURDIR)/$(SYNTH_PLAN)/outline.mk \
	    SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH)/first/torun_pbe.v do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
	    > $(SYNTH_PLAN)/floorplan.log 2>&1 || (tail -30 $(SYNTH_PLAN)/floorplan.log; false)
	LAYOUT_ODB=$(SYNTH_PLAN_RESULTS)/2_2_floorplan_macro.odb LAYOUT_DEF=$(SYNTH)/floorplan.def \
	    $(call run_router,flow/write_def.tcl,$(SYNTH)/floorplan.def.log)
	$(call run_synthesis,$@,$(SYNTH)/stages,constraints/func.sdc,$(SYNTH)/files.f,$(SYNTH)/floorplan.def,$(SYNTH)/synth.log)
	python3 scripts/unit_cells.py $@ | tee $(SYNTH)/unit_cells.txt

# the place of every signal pin of release 1.2, which flow/pins.tcl keeps
.PHONY: pin-places
pin-places: $(RELEASE_START_DEF)
	python3 scripts/pin_places.py --def $(RELEASE_START_DEF) --out flow/pin_places.tsv --command "make pin-places"

# outline, frozen in the settings, and the netlist's utilization in it
FLOORPLAN_SETTINGS = FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT CORE_WIDTH CORE_HEIGHT FLOORPLAN_MARGIN EDGE_CHANNEL \
    ACTIVE_CHANNEL KEEPOUT
$(FLOW)/outline.mk: $(SYNTH)/torun_pbe.v scripts/outline.py flow/config.mk
	mkdir -p $(FLOW)
	$(foreach name,$(FLOORPLAN_SETTINGS),$(name)=$(shell sed -n 's/^export $(name) = //p' flow/config.mk)) \
	    python3 scripts/outline.py $< --lef $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) --out $@

# the stock flow, with the project's hooks
orfs_in = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/$(1) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(ROUTER) \
    DONT_USE_CELLS="$(KIT_DONT_USE)" SKIP_REPORT_METRICS=1
ORFS = $(call orfs_in,$(FLOW))

# DEF and picture of a stage's database
define save_layout
	mkdir -p $(LAYOUTS)
	LAYOUT_ODB=$(RESULTS)/$(1).odb LAYOUT_DEF=$(LAYOUTS)/$(1).def $(call run_router,flow/write_def.tcl,$(LAYOUTS)/$(1).def.log)
	LAYOUT_DEF=$(LAYOUTS)/$(1).def LAYOUT_PICTURE=$(LAYOUTS)/$(1).png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(LAYOUTS)/$(1).png.log 2>&1 || tail -5 $(LAYOUTS)/$(1).png.log
endef

# timing of a stage's database in func, setup at the slow corner and hold at the fast one
define report_stage
	LAYOUT_ODB=$(RESULTS)/$(1).odb $(2) $(call run_router,flow/report_timing.tcl,$(LAYOUTS)/$(1).timing.rpt)
endef

FLOORPLAN_HOOKS := flow/config.mk flow/geometry.tcl flow/pins.tcl flow/pin_places.tsv flow/macros.tcl flow/taps.tcl flow/pdn.tcl \
    flow/scan_swap.tcl flow/dont_use.tcl flow/limits.tcl flow/rc.tcl flow/spares.tcl flow/spare_sites.tsv
floorplan: $(LAYOUTS)/2_floorplan.def
$(LAYOUTS)/2_floorplan.def: $(SYNTH)/torun_pbe.v $(FLOW)/outline.mk constraints/func.sdc $(FLOORPLAN_HOOKS)
	mkdir -p $(RESULTS)
	cp $(SYNTH)/torun_pbe.v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call save_layout,2_1_floorplan)
	$(call save_layout,2_2_floorplan_macro)
	$(call save_layout,2_3_floorplan_tapcell)
	$(call save_layout,2_floorplan)

place: $(LAYOUTS)/3_place.def
$(LAYOUTS)/3_place.def: $(LAYOUTS)/2_floorplan.def flow/scan_stitch.tcl flow/place_repair.tcl
	$(ORFS) do-place
	$(call save_layout,3_3_place_gp)
	$(call save_layout,3_4_place_resized)
	$(call save_layout,3_place)
	$(call report_stage,3_place,LAYOUT_SDC=$(RESULTS)/3_place.sdc)

cts: $(LAYOUTS)/4_cts.def
$(LAYOUTS)/4_cts.def: $(LAYOUTS)/3_place.def flow/clock_prepare.tcl flow/clock_repair.tcl flow/scan_reorder.tcl \
    flow/report_clocks.tcl
	$(ORFS) do-cts
	$(call save_layout,4_cts)
	$(call report_stage,4_cts,LAYOUT_SDC=constraints/func.sdc LAYOUT_TREE=1)

RC_RULES = $(KIT_PLATFORM)/rcx_patterns.rules

route: $(LAYOUTS)/5_2_route.def
$(LAYOUTS)/5_1_grt.def: $(LAYOUTS)/4_cts.def
	$(ORFS) do-5_1_grt
	$(call save_layout,5_1_grt)
	$(call report_stage,5_1_grt,LAYOUT_SDC=constraints/func.sdc LAYOUT_TREE=1 \
	    LAYOUT_PARASITICS=global_routing LAYOUT_GUIDES=$(RESULTS)/route.guide)

$(LAYOUTS)/5_2_route.def: $(LAYOUTS)/5_1_grt.def
	$(ORFS) do-5_2_route do-5_3_fillcell
	$(call save_layout,5_2_route)
	$(call report_stage,5_2_route,LAYOUT_SDC=constraints/func.sdc LAYOUT_TREE=1 \
	    LAYOUT_PARASITICS=extraction LAYOUT_RC_RULES=$(RC_RULES) LAYOUT_SPEF=$(LAYOUTS)/5_2_route.spef)

# last fixes on the routed database, on sign-off's parasitics where ECO_PARASITICS names them
ECO_PARASITICS ?=
eco: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(LAYOUTS)/5_2_route.def flow/eco.tcl flow/limits.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_PARASITICS=$(ECO_PARASITICS) > /dev/null
	test -f $@ || (tail -30 $(FLOW)/logs/asap7/torun_pbe/base/5_4_eco.log; false)
	$(call save_layout,5_route)

# GDS merged from the routed database, with the DEF, netlist and parasitics beside it
FINAL := $(FLOW)/final
final: $(FINAL)/torun_pbe.gds
$(FINAL)/torun_pbe.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $(FINAL)/torun_pbe.def
	cp $(RESULTS)/6_final.v $(FINAL)/torun_pbe.v
	cp $(RESULTS)/6_final.spef $(FINAL)/torun_pbe.spef
	cp $(RESULTS)/6_final.gds $@
	LAYOUT_DEF=$(FINAL)/torun_pbe.def LAYOUT_PICTURE=$(FINAL)/torun_pbe.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(FINAL)/torun_pbe.png.log 2>&1 || tail -5 $(FINAL)/torun_pbe.png.log
	$(ORFS) elapsed > $(FINAL)/runtimes.txt

# slack behind the tree and on the routes, and the router's violations, as CI judges them
ROUTE_DRC := $(FLOW)/reports/asap7/torun_pbe/base/5_route_drc.rpt
.PHONY: check-route
check-route: $(LAYOUTS)/5_2_route.def
	python3 scripts/check_slack.py $(LAYOUTS)/4_cts.timing.rpt --stage cts --hold
	python3 scripts/check_slack.py $(LAYOUTS)/5_1_grt.timing.rpt --stage global_route --hold
	python3 scripts/check_slack.py $(LAYOUTS)/5_2_route.timing.rpt --stage routed --hold
	@if [ -s $(ROUTE_DRC) ]; then echo "check-route: router violations left, see $(ROUTE_DRC)"; false; \
	else echo "check-route: no router violation"; fi

# Per-layer R and C fitted to sign-off's parasitics of the routed block, and the correlation of each stage's
# slack with sign-off's. Both need a finished make final and a sign-off run of it in RC_SIGNOFF.
RC_SIGNOFF ?= $(BUILD)/signoff-rc
RC_SPEF = $(RC_SIGNOFF)/parasitics/SS.spef
RC_WORK := $(BUILD)/rc
RC_SESSION = LAYOUT_ODB=$(RESULTS)/5_1_grt.odb LAYOUT_RC=flow/rc.tcl LAYOUT_GUIDES=$(RESULTS)/route.guide
RC_STAGES = --stage synthesis:SYNTH_SETUP_MARGIN:$(RC_WORK)/synthesis_slack.txt \
    --stage placement:PLACE_SETUP_MARGIN:$(LAYOUTS)/3_place.timing.rpt \
    --stage clock_tree:CTS_SETUP_MARGIN:$(LAYOUTS)/4_cts.timing.rpt \
    --stage global_route:SETUP_SLACK_MARGIN:$(LAYOUTS)/5_1_grt.timing.rpt

.PHONY: rc-fit rc-correlation rc-fit-fails rc-correlation-fails
rc-fit:
	mkdir -p $(RC_WORK)/lengths
	test -s $(RC_SPEF) || (echo "rc-fit: no sign-off parasitics in $(RC_SPEF)"; false)
	$(RC_SESSION) LENGTHS_DIR=$(RC_WORK)/lengths $(call run_router,flow/rc_lengths.tcl,$(RC_WORK)/lengths.log)
	python3 scripts/rc_fit.py --def $(FINAL)/torun_pbe.def --spef $(RC_SPEF) --estimate $(RC_WORK)/lengths \
	    --table flow/rc_fit.csv.gz --rc flow/rc.tcl --platform-rc $(KIT_PLATFORM)/setRC.tcl \
	    --source "the layout of commit $$(git rev-parse --short HEAD) and its sign-off parasitics" > $(RC_WORK)/fit.txt
	cat $(RC_WORK)/fit.txt
	rm -f $(RC_WORK)/correlation.tsv
	-$(MAKE) --no-print-directory rc-correlation RC_SIGNOFF=$(RC_SIGNOFF)
	$(MAKE) --no-print-directory rc-path-fit

# The resistance of M2 to M7 scaled to the path wire delay of the correlation table: the last step of make
# rc-fit, after the net fit and a correlation session with it on the same layout and sign-off run. A miss of
# that session against the pending list does not stop the fit; a session that did not finish does.
.PHONY: rc-path-fit
rc-path-fit:
	python3 scripts/rc_path_fit.py --table $(RC_WORK)/correlation.tsv --nets flow/rc_fit.csv.gz --rc flow/rc.tcl \
	    --out $(RC_WORK)/rc_path.tcl --source "the layout of commit $$(git rev-parse --short HEAD)" > $(RC_WORK)/path_fit.txt
	cat $(RC_WORK)/path_fit.txt
	cp $(RC_WORK)/rc_path.tcl flow/rc.tcl

rc-correlation:
	mkdir -p $(RC_WORK)
	test -s $(RC_SPEF) || (echo "rc-correlation: no sign-off parasitics in $(RC_SPEF)"; false)
	$(call synthesis_slack,$(SYNTH)/synth.log,$(RC_WORK)/synthesis_slack.txt)
	$(RC_SESSION) LAYOUT_SDC=constraints/func.sdc CORRELATION_SPEF=$(RC_SPEF) CORRELATION_TABLE=$(RC_WORK)/correlation.tsv \
	    $(call run_router,flow/rc_correlate.tcl,$(RC_WORK)/correlation.log)
	python3 scripts/rc_correlation.py --table $(RC_WORK)/correlation.tsv --signoff $(RC_SIGNOFF)/timing/func/SS/sta.tsv \
	    --config flow/config.mk --pending signoff/pending --by-fanout $(RC_STAGES) > $(RC_WORK)/correlation.txt; \
	    status=$$?; cat $(RC_WORK)/correlation.txt; exit $$status

# a placed DEF without wires, and a correlation session that stopped before reading the SPEF, must both fail
rc-fit-fails:
	python3 scripts/rc_fit.py --def tests/cases/bad_rc.def --spef tests/cases/missing.spef --estimate tests/cases \
	    --table $(BUILD)/bad_rc_fit.csv.gz --rc $(BUILD)/bad_rc.tcl --platform-rc $(KIT_PLATFORM)/setRC.tcl; \
	    test $$? -eq 1 && echo "rc-fit: the unrouted DEF failed, as it must"
	python3 scripts/rc_correlation.py --table tests/cases/bad_correlation.tsv --signoff tests/cases/missing.tsv \
	    --config flow/config.mk --pending signoff/pending; test $$? -eq 1 && echo "rc-correlation: the cut-off session failed, as it must"
	python3 scripts/rc_path_fit.py --table tests/cases/bad_correlation.tsv --nets flow/rc_fit.csv.gz --rc flow/rc.tcl \
	    --out $(BUILD)/bad_rc_path.tcl; test $$? -eq 1 && echo "rc-path-fit: the cut-off session failed, as it must"

# a 20% wire-delay error and a global-route WNS 18 ps low, with an empty pending list, must fail on the error
rc-correlation-fails:
	python3 scripts/rc_correlation.py --table tests/cases/miss_correlation.tsv --signoff tests/cases/miss_sta.tsv \
	    --config flow/config.mk --pending tests/cases/empty_pending > $(BUILD)/miss_correlation.txt; \
	    status=$$?; cat $(BUILD)/miss_correlation.txt; \
	    if [ $$status -eq 1 ] && grep -q 'wire_delay_error.*missed, not listed' $(BUILD)/miss_correlation.txt; then \
	        echo "rc-correlation-fails: the unlisted miss failed, as it must"; \
	    else echo "rc-correlation-fails: the unlisted miss was not caught"; exit 1; fi

# The worst path of every endpoint below 0 ps at the slow corner, on a routed database and the parasitics of a
# sign-off run, timed with the committed constraints and grouped by the units at its two ends
RETIME_ODB ?= $(RESULTS)/6_final.odb
RETIME_SIGNOFF ?= $(SIGNOFF_RUN)
RETIME := $(BUILD)/retime
.PHONY: retime
retime:
	mkdir -p $(RETIME)
	test -s $(RETIME_SIGNOFF)/parasitics/SS.spef || (echo "retime: no sign-off parasitics in $(RETIME_SIGNOFF)"; false)
	ENDPOINT_LIBS="$(KIT_SLOW_LIBS) $(KIT_MACRO_LIBS)" LAYOUT_ODB=$(RETIME_ODB) LAYOUT_SPEF=$(RETIME_SIGNOFF)/parasitics/SS.spef \
	    LAYOUT_SDC=constraints/func.sdc ENDPOINT_TABLE=$(RETIME)/SS_setup.tsv \
	    $(call run_router,flow/endpoint_slack.tcl,$(RETIME)/SS_setup.log)
	python3 scripts/slack_groups.py $(RETIME)/SS_setup.tsv --log $(RETIME)/SS_setup.log | tee $(RETIME)/groups.txt
	grep '^port ' $(RETIME)/SS_setup.log | tee -a $(RETIME)/groups.txt
	test $$(grep -c '^port ' $(RETIME)/SS_setup.log) -eq 2 || (echo "retime: the port paths are missing"; false)

# a session cut off before it counted its endpoints must fail
.PHONY: retime-fails
retime-fails:
	python3 scripts/slack_groups.py tests/cases/cut_endpoints.tsv --log tests/cases/cut_endpoints.log; \
	    test $$? -eq 1 && echo "retime: the cut-off session failed, as it must"

# placed cells by kind (the names that each step gives its cells) of the final DEF against the frozen
# table's start, and a DEF cut off inside its components, which must fail
CELL_KINDS_BEFORE ?= $(BUILD)/release-1.3/torun_pbe.def
.PHONY: cell-kinds cell-kinds-fails
cell-kinds:
	python3 scripts/cell_kinds.py before=$(CELL_KINDS_BEFORE) final=$(FINAL)/torun_pbe.def

cell-kinds-fails:
	python3 scripts/cell_kinds.py cut=tests/cases/cut_components.def; \
	    test $$? -eq 1 && echo "cell-kinds: the cut-off DEF failed, as it must"

# hand-off views of the routed block, each Liberty view from a session that holds its own corner alone
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_LIBS_SS = $(KIT_SLOW_LIBS) $(KIT_MACRO_LIBS)
VIEW_LIBS_TT = $(KIT_TYPICAL_LIBS) $(KIT_MACRO_LIBS)
VIEW_LIBS_FF = $(KIT_FAST_LIBS) $(KIT_MACRO_LIBS)
VIEW_SESSION = VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SPEF=$(FINAL)/torun_pbe.spef
VIEW_FILES := torun_pbe.gds torun_pbe.lef torun_pbe.v torun_pbe.spef torun_pbe_func.sdc torun_pbe_shift.sdc \
    $(foreach corner,$(VIEW_CORNERS),torun_pbe_$(corner).lib)

.PHONY: views
views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

$(VIEWS)/torun_pbe.gds $(VIEWS)/torun_pbe.v $(VIEWS)/torun_pbe.spef: $(VIEWS)/%: $(FINAL)/torun_pbe.gds
	mkdir -p $(VIEWS)
	cp $(FINAL)/$* $@

# the timing views leave out the driving cell of the inputs, which would add its delay to every arc
# The view as written (.written) leaves the derates and part of the output nets out of its output arcs and
# credits the clock tree to the resets; scripts/handoff.py derate corrects them from the constraints' derates
# and the session's own flat figures.
$(VIEWS)/torun_pbe_%.lib: $(FINAL)/torun_pbe.gds flow/views.tcl flow/port_clocks.tcl constraints/func.sdc scripts/handoff.py
	mkdir -p $(VIEWS)
	WRITE_VIEWS=1 VIEW=liberty VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SDC=constraints/func.sdc \
	VIEW_OUTPUT=$@.written $(VIEW_SESSION) $(call run_router,flow/views.tcl,$@.log)
	python3 scripts/handoff.py derate --sdc constraints/func.sdc --input $@.written --path-delays $@.written.path_delays \
	    --port-arrivals $@.written.port_arrivals --output $@

$(VIEWS)/torun_pbe_%.sdc: $(FINAL)/torun_pbe.gds flow/views.tcl constraints/%.sdc
	mkdir -p $(VIEWS)
	VIEW=constraints VIEW_LIBS="$(VIEW_LIBS_SS)" VIEW_SDC=constraints/$*.sdc VIEW_OUTPUT=$@ $(VIEW_SESSION) \
	    $(call run_router,flow/views.tcl,$@.log)

$(VIEWS)/torun_pbe.lef: $(FINAL)/torun_pbe.gds flow/views.tcl
	mkdir -p $(VIEWS)
	VIEW=abstract VIEW_LIBS="$(VIEW_LIBS_SS)" VIEW_SDC=constraints/func.sdc VIEW_OUTPUT=$@ $(VIEW_SESSION) \
	    $(call run_router,flow/views.tcl,$@.log)

# The clock insertion table of the integration notes: each clock's earliest, mean and latest arrival at its
# registers and at its memories, one corner a session, on the routed database with the parasitics of the
# sign-off run in INSERTION_SIGNOFF and the func SDC. A session that prints no figure fails.
INSERTION_SIGNOFF ?= $(SIGNOFF_RUN)
INSERTION := $(BUILD)/insertion
.PHONY: clock-insertion
clock-insertion:
	mkdir -p $(INSERTION)
	$(foreach corner,SS FF,INSERTION_LIBS="$(VIEW_LIBS_$(corner))" INSERTION_CORNER=$(corner) \
	    LAYOUT_ODB=$(RESULTS)/6_final.odb LAYOUT_SPEF=$(INSERTION_SIGNOFF)/parasitics/$(corner).spef \
	    LAYOUT_SDC=constraints/func.sdc $(call run_router,flow/clock_insertion.tcl,$(INSERTION)/$(corner).log) && \
	    grep "^insertion $(corner) clk registers" $(INSERTION)/$(corner).log > /dev/null &&) true
	grep -h "^insertion" $(foreach corner,SS FF,$(INSERTION)/$(corner).log) | tee $(INSERTION)/insertion.txt

# floorplan and scan targets on the placed layout, and once on a layout that must fail them
check-floorplan: $(LAYOUTS)/3_place.def
	python3 scripts/check_floorplan.py --def $< --chains $(RESULTS)/scan_chains.txt --config flow/config.mk $(FLOW)/outline.mk \
	    --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)

check-floorplan-fails:
	python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --chains tests/cases/bad_chains.txt \
	    --config flow/config.mk tests/cases/bad_outline.mk --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS); \
	    test $$? -eq 1 && echo "check-floorplan: the bad case failed, as it must"

clean:
	rm -rf $(SYNTH) $(FLOW) $(KIT)

# model, vectors and testbench
include model/model.mk
include tb/bench.mk
include tests/gating/gating.mk

# first synthesis of the eight-lane build, for its size alone, since it is not laid out
SYNTH8 := $(BUILD)/synth8
.PHONY: synth-lanes8
synth-lanes8: $(BENCH8_DIR)/torun_pbe.sv $(KIT)/kit.mk tools/synth.tcl constraints/func.sdc $(RTL_FILES)
	mkdir -p $(SYNTH8)
	printf '%s\n' $(BENCH8_RTL) > $(SYNTH8)/files.f
	$(call run_synthesis,$(SYNTH8)/torun_pbe.v,$(SYNTH8)/stages,constraints/func.sdc,$(SYNTH8)/files.f,,$(SYNTH8)/synth.log)
	python3 scripts/unit_cells.py $(SYNTH8)/torun_pbe.v | tee $(SYNTH8)/unit_cells.txt

# continuous integration, as the README gives it
.PHONY: ci
ci:
	bash scripts/ci.sh

# placed design against its constraints, taps, macros and grid
PLACED_DEF := $(LAYOUTS)/3_place.def
.PHONY: early placed-signoff check-slack check-slack-fails
early: $(PLACED_DEF)
	signoff run signoff/torun_pbe.toml --early $(PLACED_DEF) --out build/signoff-early

placed-signoff: $(PLACED_DEF)
	signoff run signoff/torun_pbe.toml --only placement,macros,grid -D layout=$(PLACED_DEF) --out build/signoff-placed

check-slack: $(PLACED_DEF)
	python3 scripts/check_slack.py $(LAYOUTS)/3_place.timing.rpt --stage placed

check-slack-fails:
	! python3 scripts/check_slack.py tests/cases/bad_timing.rpt --stage placed
include tools/resetx.mk
include tools/sim.mk
include tools/equiv.mk
include scripts/checks.mk
include scripts/handoff.mk
include tests/formal/formal.mk
include scripts/rc_layers.mk
include scripts/spares.mk
include flow/metal_change.mk
include tools/metal_equiv.mk
include scripts/releases.mk

# the README's picture, the placed cells of the final DEF coloured by unit with the SLVT cells in black, without wires
.PHONY: picture
picture: $(FINAL)/torun_pbe.gds
	$(or $(PYTHON_EXE),python3) scripts/unit_picture.py --def $(FINAL)/torun_pbe.def --lef $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) \
	    --out doc/images/layout.png --width 800 --slvt

# The final DEF of release 1.2, which sign-off's frozen check compares the pins and outline with, built from
# that release's commit in a folder of its own when it is missing (about 8 minutes on 8 threads)
RELEASE_START_COMMIT := 314b2f3
RELEASE_START := $(BUILD)/release-1.2
RELEASE_START_DEF := $(RELEASE_START)/torun_pbe.def
RELEASE_START_MD5 := 5c6153984db8372ae6d98b67ebc0404b
.PHONY: release-start
release-start: $(RELEASE_START_DEF)
$(RELEASE_START_DEF):
	rm -rf $(RELEASE_START)/src
	mkdir -p $(RELEASE_START)/src
	git archive $(RELEASE_START_COMMIT) | tar -x -C $(RELEASE_START)/src
	$(MAKE) -C $(RELEASE_START)/src eco-final NUM_CORES=$(NUM_CORES) > $(RELEASE_START)/build.log 2>&1 || \
	    (tail -30 $(RELEASE_START)/build.log; false)
	echo "$(RELEASE_START_MD5)  $(RELEASE_START)/src/build/eco/final/torun_pbe.def" | md5sum -c
	cp $(RELEASE_START)/src/build/eco/final/torun_pbe.def $@

# The whole sign-off command on the layout that this checkout builds, with the project's own checks, the
# correlation of the stage estimates with the run's parasitics, the equivalence check and the hand-off set with
# its re-timing. The frozen table's start, release 1.3's final DEF, is built from that release's commit when it
# is missing (make release-1.3, about 5 minutes). Each run writes its figures to runs/signoff.csv (commit that
# file with the runs).
SIGNOFF_ARGS ?= --record
SIGNOFF_RUN := $(BUILD)/signoff/torun_pbe
.PHONY: signoff
signoff: $(FINAL)/torun_pbe.gds
	$(MAKE) release-1.3
	status=0; \
	signoff run signoff/torun_pbe.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks reset-x gate-checks gate-checks-fails || status=1; \
	$(MAKE) rc-correlation RC_SIGNOFF=$(SIGNOFF_RUN) || status=1; \
	$(MAKE) retime RETIME_SIGNOFF=$(SIGNOFF_RUN) || status=1; \
	$(MAKE) equiv EQUIV_NETLIST=$(FINAL)/torun_pbe.v || status=1; \
	$(MAKE) handoff handoff-check handoff-check-fails handoff-arcs-fails || status=1; \
	exit $$status
