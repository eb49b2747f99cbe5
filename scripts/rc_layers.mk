# wire length by layer, global route against detailed route, on the nets of the correlation table of make
# rc-correlation; the layout in RESULTS and FINAL, the table in RC_WORK
RC_LAYERS_TABLE ?= $(RC_WORK)/correlation.tsv
RC_LAYERS_ODB ?= $(RESULTS)/5_1_grt.odb
RC_LAYERS_GUIDES ?= $(RESULTS)/route.guide
RC_LAYERS_DEF ?= $(FINAL)/torun_pbe.def
RC_LAYERS_WORK ?= $(RC_WORK)/layers

.PHONY: rc-layers rc-layers-fails
rc-layers:
	mkdir -p $(RC_LAYERS_WORK)
	rm -f $(RC_LAYERS_WORK)/segments.txt
	LAYOUT_ODB=$(RC_LAYERS_ODB) LAYOUT_GUIDES=$(RC_LAYERS_GUIDES) LAYERS_SEGMENTS=$(RC_LAYERS_WORK)/segments.txt \
	    $(call run_router,flow/rc_layers.tcl,$(RC_LAYERS_WORK)/segments.log)
	python3 scripts/rc_layers.py --table $(RC_LAYERS_TABLE) --segments $(RC_LAYERS_WORK)/segments.txt \
	    --def $(RC_LAYERS_DEF) > $(RC_LAYERS_WORK)/layers.txt; \
	    status=$$?; cat $(RC_LAYERS_WORK)/layers.txt; exit $$status

# a correlation session that stopped before reading the SPEF, and a table whose arcs name no net, must both
# fail, each for its own reason
rc-layers-fails:
	@for case in "bad_correlation.tsv:no correlation of a finished session" "miss_correlation.tsv:an arc without its net"; do \
	    table=$${case%%:*}; reason=$${case#*:}; \
	    output=$$(python3 scripts/rc_layers.py --table tests/cases/$$table --segments tests/cases/missing.txt \
	        --def tests/cases/bad_rc.def 2>&1); status=$$?; echo "$$output"; \
	    if [ $$status -eq 1 ] && echo "$$output" | grep -q "$$reason"; then \
	        echo "rc-layers-fails: $$table failed, as it must"; \
	    else echo "rc-layers-fails: $$table was not caught"; exit 1; fi; \
	done
