# equivalence of a metal-only change, included by the change's make file after its ECO_* settings

# A spare flop that takes over a register of the RTL keeps its spare name, so eqcheck pairs it with nothing
# and has to search the whole block for the relation. Each pair is given as a row '# pair INSTANCE REGISTER'
# of the connection table, or as INSTANCE=REGISTER in METAL_EQUIV_PAIRS, and is written into the ladder of
# the patched RTL's synthesis stages, which the job reads as hints. Hints are not believed, so a wrong pair
# costs the proof rather than passing a fault.
METAL_EQUIV_TOOLS := $(dir $(lastword $(MAKEFILE_LIST)))
METAL_EQUIV_TABLE ?= $(ECO_CONNECTIONS)
METAL_EQUIV_NETLIST ?= $(ECO_FINAL)/torun_pbe.v
METAL_EQUIV_SYNTH ?= $(ECO_SYNTH)
METAL_EQUIV_PAIRS ?=
METAL_EQUIV := $(ECO)/metal-equiv

.PHONY: metal-equiv-pairs metal-equiv metal-equiv-fails

metal-equiv-pairs: $(METAL_EQUIV_NETLIST) $(METAL_EQUIV_SYNTH)/torun_pbe.v
	test ! -e $(METAL_EQUIV_SYNTH)/stages/named.tsv || \
	    (echo "metal-equiv: the stages name registers in named.tsv, which the pairs do not cover"; false)
	rm -rf $(METAL_EQUIV)/stages
	mkdir -p $(METAL_EQUIV)
	cp -r $(METAL_EQUIV_SYNTH)/stages $(METAL_EQUIV)/stages
	python3 $(METAL_EQUIV_TOOLS)register_pairs.py --ladder $(METAL_EQUIV_SYNTH)/stages/ladder.txt \
	    --table $(METAL_EQUIV_TABLE) --netlist $(METAL_EQUIV_NETLIST) \
	    $(foreach pair,$(METAL_EQUIV_PAIRS),--pair $(pair)) -o $(METAL_EQUIV)/stages/ladder.txt

metal-equiv: metal-equiv-pairs
	$(MAKE) --no-print-directory equiv $(ECO_EQUIV_ARGS) EQUIV_NETLIST=$(METAL_EQUIV_NETLIST) \
	    EQUIV_STAGES=$(METAL_EQUIV)/stages EQUIV_DIR=$(METAL_EQUIV)

# one gate of a copy inverted, which the check with the same pairs must find
metal-equiv-fails: metal-equiv-pairs
	$(MAKE) --no-print-directory equiv-fails $(ECO_EQUIV_ARGS) EQUIV_NETLIST=$(METAL_EQUIV_NETLIST) \
	    EQUIV_STAGES=$(METAL_EQUIV)/stages EQUIV_DIR=$(METAL_EQUIV)
