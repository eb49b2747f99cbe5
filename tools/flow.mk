SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# synthesis of the RTL at the slow corner, with the netlist, the stages for the equivalence check and the log
define run_synthesis
	$(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1 || (tail -30 $(5); false)
endef

# a script of plain OpenROAD commands in the router, on the flow's share of the cores
ROUTER_THREADS ?= $(if $(NUM_CORES),$(NUM_CORES),8)
define run_router
	$(ROUTER) -threads $(ROUTER_THREADS) -exit $(1) > $(2) 2>&1 || (tail -30 $(2); false)
endef
