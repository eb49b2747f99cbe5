SPARES_DIR = $(BUILD)/spares
SPARE_SITES = flow/spare_sites.tsv
SPARE_SOURCE_DEF = $(BUILD)/release-1.2/torun_pbe.def
SPARE_DEF ?= $(FLOW)/final/torun_pbe.def
SPARE_REFERENCE ?= $(LAYOUTS)/2_floorplan.def
SPARE_USED ?=
SPARE_LIST = python3 scripts/spare_list.py --sites $(SPARE_SITES) --hook flow/spares.tcl --lef $(KIT_CELL_LEFS) \
    $(if $(SPARE_USED),--used $(SPARE_USED))

SPARE_SITES_RUN = python3 scripts/spare_sites.py --lef $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)

.PHONY: spare-sites spare-sites-fails spare-list spare-list-fails

# Cluster sites from the logic of release 1.2's final DEF, and a second cluster for the register file. The
# source is held to its MD5, since any other layout would move c00 to c15.
spare-sites: $(SPARE_SOURCE_DEF) spare-sites-fails
	echo "$(RELEASE_START_MD5)  $(SPARE_SOURCE_DEF)" | md5sum -c
	$(SPARE_SITES_RUN) --def $(SPARE_SOURCE_DEF) --clusters 16 --extra u_registers \
	    --out $(SPARE_SITES) --command "make spare-sites"

# a register file between a macro and the keep-out, with room for one cluster only
spare-sites-fails:
	mkdir -p $(SPARES_DIR)
	$(SPARE_SITES_RUN) --def tests/cases/spare_no_room.def --clusters 1 --extra u_registers \
	    --out $(SPARES_DIR)/no_room.tsv > $(SPARES_DIR)/no_room.log 2>&1; \
	    status=$$?; cat $(SPARES_DIR)/no_room.log; \
	    if [ $$status -eq 1 ] && grep -q 'no free site for u_registers within 30 um' $(SPARES_DIR)/no_room.log; then \
	        echo "spare-sites-fails: the second cluster without room failed, as it must"; \
	    else echo "spare-sites-fails: the second cluster without room was not caught"; exit 1; fi

# every spare of the final layout, where the floorplan fixed it, tied or on the nets that a change gives it
spare-list:
	mkdir -p $(SPARES_DIR)
	$(SPARE_LIST) --def $(SPARE_DEF) --reference $(SPARE_REFERENCE) --out $(SPARES_DIR)/spares.rst

# the same layout without its first spare inverter, which must be the one fault reported
spare-list-fails:
	mkdir -p $(SPARES_DIR)
	grep -q '^ *- spare_c00_inv0 ' $(SPARE_DEF)
	sed '/^ *- spare_c00_inv0 /d' $(SPARE_DEF) > $(SPARES_DIR)/missing_spare.def
	$(SPARE_LIST) --def $(SPARES_DIR)/missing_spare.def --reference $(SPARE_REFERENCE) \
	    --out $(SPARES_DIR)/missing_spare.rst > $(SPARES_DIR)/missing_spare.log; \
	    status=$$?; cat $(SPARES_DIR)/missing_spare.log; \
	    if [ $$status -eq 1 ] && grep -q 'faults: 1$$' $(SPARES_DIR)/missing_spare.log \
	        && grep -q 'spare_c00_inv0 is missing' $(SPARES_DIR)/missing_spare.log; then \
	        echo "spare-list-fails: the missing spare failed, as it must"; \
	    else echo "spare-list-fails: the missing spare was not caught"; exit 1; fi
