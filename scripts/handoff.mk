# hand-off of the signed-off layout: the layout in HANDOFF_FINAL and HANDOFF_ODB, its sign-off run in HANDOFF_SIGNOFF
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_FINAL ?= $(FINAL)
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/torun_pbe
HANDOFF_CORRELATION ?= $(RC_WORK)/correlation.txt
HANDOFF_CHAINS ?= $(RESULTS)/scan_chains.txt
HANDOFF_BLOCK ?= Torun-PBE release 2.2, the 1.25 GHz speed grade
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_CHECK_CORNERS := SS FF
HANDOFF_THREADS := 4
HANDOFF_PY = python3 scripts/handoff.py

HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),torun_pbe_$(mode)_$(corner).sdc))
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),torun_pbe_$(corner).lib)

.PHONY: handoff handoff-inputs handoff-check handoff-check-fails

# the layout and the sign-off run are only read, never remade here, and every file made from them is made
# again when either is newer
HANDOFF_SOURCES = $(HANDOFF_ODB) $(HANDOFF_SIGNOFF)/report.json

handoff-inputs:
	$(HANDOFF_PY) inputs --final $(HANDOFF_FINAL) --odb $(HANDOFF_ODB) --signoff $(HANDOFF_SIGNOFF) \
	    --correlation $(HANDOFF_CORRELATION) --corners $(HANDOFF_CORNERS)

# netlists for timing and for LVS
$(HANDOFF_WORK)/torun_pbe.v: flow/handoff_netlist.tcl $(HANDOFF_SOURCES) | handoff-inputs
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_NETLIST=$@ HANDOFF_LVS_NETLIST=$(HANDOFF_WORK)/torun_pbe_lvs.v \
	    $(call run_router,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist.log)

# One SDC a mode and corner: the port delays count from the register nearest the mean clock arrival, which
# differs between corners.
$(HANDOFF_WORK)/sdc/torun_pbe_%.sdc: flow/views.tcl constraints/func.sdc constraints/shift.sdc scripts/handoff.py $(HANDOFF_SOURCES) | handoff-inputs
	mkdir -p $(HANDOFF_WORK)/sdc
	VIEW=constraints VIEW_LIBS="$(VIEW_LIBS_$(lastword $(subst _, ,$*)))" VIEW_SDC=constraints/$(firstword $(subst _, ,$*)).sdc \
	    VIEW_OUTPUT=$@.written VIEW_ODB=$(HANDOFF_ODB) VIEW_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(lastword $(subst _, ,$*)).spef \
	    $(call run_router,flow/views.tcl,$@.log)
	$(HANDOFF_PY) sdc $@.written $@

# Liberty and abstract by the rules of make views, each in a folder of its own, on sign-off's parasitics
# of the corner
handoff_views = rm -f $(HANDOFF_WORK)/views-$(1)/$(2) && $(MAKE) --no-print-directory -o $(HANDOFF_FINAL)/torun_pbe.gds $(HANDOFF_WORK)/views-$(1)/$(2) \
    VIEWS=$(HANDOFF_WORK)/views-$(1) FINAL=$(HANDOFF_FINAL) ROUTER_THREADS=$(HANDOFF_THREADS) \
    VIEW_SESSION="VIEW_ODB=$(HANDOFF_ODB) VIEW_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(1).spef"

$(HANDOFF_WORK)/views/torun_pbe_%.lib: flow/views.tcl flow/port_clocks.tcl constraints/func.sdc scripts/handoff.py $(HANDOFF_SOURCES) | handoff-inputs
	$(call handoff_views,$*,torun_pbe_$*.lib)
	mkdir -p $(@D)
	cp $(HANDOFF_WORK)/views-$*/torun_pbe_$*.lib $@
	cp $(HANDOFF_WORK)/views-$*/torun_pbe_$*.lib.written $@.written

$(HANDOFF_WORK)/views/torun_pbe.lef: flow/views.tcl $(HANDOFF_SOURCES) | handoff-inputs
	$(call handoff_views,SS,torun_pbe.lef)
	mkdir -p $(@D)
	cp $(HANDOFF_WORK)/views-SS/torun_pbe.lef $@

# Every port arc of each Liberty view against the flat timing of the same path: the hand-off netlist on
# sign-off's parasitics of the corner with the func constraints, each port from its clock's edge.
HANDOFF_LIBS_SS = $(KIT_SLOW_LIBS) $(KIT_MACRO_LIBS)
HANDOFF_LIBS_TT = $(KIT_TYPICAL_LIBS) $(KIT_MACRO_LIBS)
HANDOFF_LIBS_FF = $(KIT_FAST_LIBS) $(KIT_MACRO_LIBS)

$(HANDOFF_WORK)/arcs/%.tsv: $(HANDOFF_WORK)/torun_pbe.v flow/handoff_arcs.tcl flow/port_clocks.tcl constraints/func.sdc $(HANDOFF_SOURCES)
	mkdir -p $(HANDOFF_WORK)/arcs
	CHECK_LIBS="$(HANDOFF_LIBS_$*)" CHECK_NETLIST=$< CHECK_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$*.spef CHECK_FACTS=$@.part \
	    CHECK_SDC=constraints/func.sdc sta -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_arcs.tcl > $@.log 2>&1 \
	    || (tail -20 $@.log; false)
	mv $@.part $@

handoff_arcs = $(HANDOFF_PY) arcs --sdc constraints/func.sdc --typical-only "$(KIT_TYPICAL_ONLY)" \
    $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner):$(1)/torun_pbe_$(corner).lib$(2):$(HANDOFF_WORK)/arcs/$(corner).tsv)

$(HANDOFF_WORK)/arcs.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arcs/$(corner).tsv $(HANDOFF_WORK)/views/torun_pbe_$(corner).lib) scripts/handoff.py
	$(call handoff_arcs,$(HANDOFF_WORK)/views,) --out $@ --table $(HANDOFF_WORK)/arcs.rst

handoff: $(HANDOFF_WORK)/torun_pbe.v $(addprefix $(HANDOFF_WORK)/sdc/,$(HANDOFF_SDCS)) \
    $(addprefix $(HANDOFF_WORK)/views/,$(HANDOFF_LIBS) torun_pbe.lef) $(HANDOFF_WORK)/arcs.txt
	$(HANDOFF_PY) assemble --out $(HANDOFF) --work $(HANDOFF_WORK) --final $(HANDOFF_FINAL) --signoff $(HANDOFF_SIGNOFF) \
	    --kit $(KIT) --config flow/config.mk --correlation $(HANDOFF_CORRELATION) \
	    --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --commit $$(git rev-parse --short HEAD) \
	    --chains $(HANDOFF_CHAINS) --block "$(HANDOFF_BLOCK)"

# setup and hold of each mode at the slow and fast corners, from the hand-off files alone, against sign-off
handoff_corner = $(lastword $(subst _, ,$(1)))
define handoff_session
	rm -f $(4) && mkdir -p $(dir $(4)) && CHECK_LIBS="$(HANDOFF_LIBS_$(1))" CHECK_NETLIST=$(HANDOFF)/torun_pbe.v \
	    CHECK_SPEF=$(2) CHECK_SDC=$(3) CHECK_FACTS=$(4) sta -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_check.tcl \
	    > $(4).log 2>&1 || tail -20 $(4).log
endef

HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(mode)_$(corner)))

.PHONY: handoff-sessions
handoff-sessions:
$(HANDOFF_CHECK)/%.tsv: handoff-sessions
	$(call handoff_session,$(call handoff_corner,$*),$(HANDOFF)/torun_pbe_$(call handoff_corner,$*).spef,$(HANDOFF)/torun_pbe_$*.sdc,$@)

# the views in the hand-off folder, arc by arc, against the flat timing (optimistic by at most 0.5 ps, and
# pessimistic by at most the derates' share), then setup and hold of the files against sign-off
handoff-check: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_CHECK)/$(session).tsv) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arcs/$(corner).tsv)
	status=0; \
	$(call handoff_arcs,$(HANDOFF),) --out $(HANDOFF_CHECK)/arcs.txt --table $(HANDOFF_CHECK)/arcs.rst || status=1; \
	$(HANDOFF_PY) judge --signoff $(HANDOFF_SIGNOFF) $(foreach session,$(HANDOFF_SESSIONS),--session $(session):$(HANDOFF_CHECK)/$(session).tsv) \
	    || status=1; \
	exit $$status

# the views as the writer gives them, which release 1.0 handed off, must fail the arc check
.PHONY: handoff-arcs-fails
handoff-arcs-fails: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arcs/$(corner).tsv $(HANDOFF_WORK)/views/torun_pbe_$(corner).lib)
	mkdir -p $(HANDOFF_BAD)
	$(call handoff_arcs,$(HANDOFF_WORK)/views,.written) --out $(HANDOFF_BAD)/arcs.txt --table $(HANDOFF_BAD)/arcs.rst; \
	    if [ $$? -eq 1 ]; then echo "handoff-arcs-fails: the views as written failed, as they must"; \
	    else echo "handoff-arcs-fails: the views as written were not caught"; exit 1; fi

# the fast func session with the hold uncertainty raised from 8 to 12 ps, which must fail
HANDOFF_BAD := $(HANDOFF_WORK)/check-fails
handoff-check-fails:
	mkdir -p $(HANDOFF_BAD)
	sed 's/^set_clock_uncertainty -hold 8\.0* /set_clock_uncertainty -hold 12 /' $(HANDOFF)/torun_pbe_func_FF.sdc > $(HANDOFF_BAD)/torun_pbe_func_FF.sdc
	! cmp -s $(HANDOFF)/torun_pbe_func_FF.sdc $(HANDOFF_BAD)/torun_pbe_func_FF.sdc
	$(call handoff_session,FF,$(HANDOFF)/torun_pbe_FF.spef,$(HANDOFF_BAD)/torun_pbe_func_FF.sdc,$(HANDOFF_BAD)/func_FF.tsv)
	$(HANDOFF_PY) judge --signoff $(HANDOFF_SIGNOFF) --session func_FF:$(HANDOFF_BAD)/func_FF.tsv; \
	    if [ $$? -eq 1 ]; then echo "handoff-check-fails: the raised hold uncertainty failed, as it must"; \
	    else echo "handoff-check-fails: the raised hold uncertainty was not caught"; exit 1; fi

# the hand-off's own sessions on a share of the cores
handoff handoff-inputs $(HANDOFF_WORK)/%: ROUTER_THREADS = $(HANDOFF_THREADS)

# The same failing case without a layout, for continuous integration: the slow view as written and the flat
# facts of four of its ports, cut from a hand-off build by make arcs-case (tests/cases/arcs_written_SS.*).
ARCS_CASE_PORTS := union_data[73] vertex_data[0] rst_n cfg_rdata[0]
.PHONY: arcs-case handoff-arcs-fails-case
arcs-case: $(HANDOFF_WORK)/arcs/SS.tsv $(HANDOFF_WORK)/views/torun_pbe_SS.lib
	$(HANDOFF_PY) excerpt --lib $(HANDOFF_WORK)/views/torun_pbe_SS.lib.written --facts $(HANDOFF_WORK)/arcs/SS.tsv \
	    --ports $(ARCS_CASE_PORTS) --commit $$(git rev-parse --short HEAD) \
	    --out-lib tests/cases/arcs_written_SS.lib --out-facts tests/cases/arcs_written_SS.tsv

handoff-arcs-fails-case:
	mkdir -p $(BUILD)
	$(HANDOFF_PY) arcs --sdc constraints/func.sdc --corner SS:tests/cases/arcs_written_SS.lib:tests/cases/arcs_written_SS.tsv \
	    --out $(BUILD)/arcs_written_SS.txt --table $(BUILD)/arcs_written_SS.rst; \
	    if [ $$? -eq 1 ]; then echo "handoff-arcs-fails-case: the view as written failed, as it must"; \
	    else echo "handoff-arcs-fails-case: the view as written was not caught"; exit 1; fi
