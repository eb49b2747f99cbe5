SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# synthesis of the RTL at the slow corner, with the netlist, the stages for the equivalence check, the
# floorplan DEF if there is one, and the log
define run_synthesis
	LAYER_PARASITICS_FILE=flow/rc.tcl SYNTH_SETUP_MARGIN=$(shell sed -n 's/^export SYNTH_SETUP_MARGIN = //p' flow/config.mk) \
	    MAX_FANOUT=$(shell sed -n 's/^export MAX_FANOUT = //p' flow/config.mk) \
	    $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(6) 2>&1 || (tail -30 $(6); false)
endef

# a script of plain OpenROAD commands in the router, on the flow's share of the cores
ROUTER_THREADS ?= $(if $(NUM_CORES),$(NUM_CORES),8)
define run_router
	$(ROUTER) -threads $(ROUTER_THREADS) -exit $(1) > $(2) 2>&1 || (tail -30 $(2); false)
endef

# setup slack in ps by the synthesis estimate of the layout, from the note at the end of its log
define synthesis_slack
	sed -n 's/.*FLOW-040.*missed by \([0-9.]*\) ps.*/-\1/p; s/.*FLOW-040.*met with \([0-9.]*\) ps.*/\1/p' $(1) > $(2)
	test -s $(2) || (echo "no setup estimate in $(1)"; false)
endef


# summary lines of a detailed route: the script's own lines by pattern, the violation count, the wire
# length, and the faults that the router does not count as violations
define route_summary
	grep -E '$(2)|Number of violations|Total wire length|DRT-9916' $(1) | cut -c1-200
endef

# the logic of a change alone: netlist, top module, clock period and setup margin in ps, sources, log
define run_patch_synthesis
	$(SYNTHESIS) tools/synth_patch.tcl $(1) $(2) $(3) $(4) $(5) > $(6) 2>&1 || (tail -30 $(6); false)
endef
