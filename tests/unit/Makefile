# unit benches of the register port, the insertion sorter and the clock gate
# make -C tests/unit [SEEDS="1 2 3"]

ROOT := $(abspath ../..)
OUT := $(ROOT)/build/cfg/unit
SEEDS ?= 1 2 3 4

CFG_SOURCES := $(ROOT)/tests/unit/cfg_port_tb.sv \
	$(ROOT)/rtl/torun_cfg_port.sv \
	$(ROOT)/rtl/torun_registers.sv \
	$(ROOT)/rtl/torun_sync.sv \
	$(ROOT)/rtl/torun_reset_sync.sv

SORTER_SOURCES := $(ROOT)/tests/unit/insert_sorter_tb.sv \
	$(ROOT)/rtl/torun_insert_sorter.sv

VERILATOR_FLAGS := --binary --timing -Wno-fatal --x-initial unique --x-assign unique

.PHONY: all cfg_port cfg_port_icarus insert_sorter clock_gate lint clean

all: lint cfg_port cfg_port_icarus insert_sorter clock_gate

lint:
	for module in torun_sync torun_reset_sync torun_cfg_port torun_registers torun_insert_sorter; do \
		verilator --lint-only -Wall -y $(ROOT)/rtl --top-module $$module $(ROOT)/rtl/$$module.sv || exit 1; \
	done
	verilator --lint-only -Wall --top-module torun_clock_gate $(ROOT)/rtl/torun_clock_gate.sv $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv

$(OUT)/cfg_port/Vcfg_port_tb: $(CFG_SOURCES)
	mkdir -p $(OUT)/cfg_port
	verilator $(VERILATOR_FLAGS) -Mdir $(OUT)/cfg_port --top-module cfg_port_tb $(CFG_SOURCES)

cfg_port: $(OUT)/cfg_port/Vcfg_port_tb
	for seed in $(SEEDS); do \
		$< +seed=$$seed +phase=$$((seed * 7919)) +verilator+rand+reset+2 +verilator+seed+$$seed | grep -q "^PASS" || exit 1; \
	done
	@echo "cfg_port: PASS for seeds $(SEEDS)"

cfg_port_icarus: $(CFG_SOURCES)
	mkdir -p $(OUT)
	iverilog -g2012 -o $(OUT)/cfg_port_tb.vvp $(CFG_SOURCES)
	vvp -n $(OUT)/cfg_port_tb.vvp +seed=5 | grep "^PASS"

$(OUT)/insert_sorter/Vinsert_sorter_tb: $(SORTER_SOURCES)
	mkdir -p $(OUT)/insert_sorter
	verilator $(VERILATOR_FLAGS) --assert -Mdir $(OUT)/insert_sorter --top-module insert_sorter_tb $(SORTER_SOURCES)

insert_sorter: $(OUT)/insert_sorter/Vinsert_sorter_tb
	for seed in $(SEEDS); do \
		$< +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed | grep -q "^PASS" || exit 1; \
	done
	@echo "insert_sorter: PASS for seeds $(SEEDS)"

GATE_SOURCES := $(ROOT)/tests/unit/clock_gate_tb.sv \
	$(ROOT)/rtl/torun_clock_gate.sv \
	$(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv

clock_gate: $(GATE_SOURCES)
	mkdir -p $(OUT)/clock_gate
	verilator --binary --timing -Wno-fatal -Mdir $(OUT)/clock_gate --top-module clock_gate_tb $(GATE_SOURCES)
	$(OUT)/clock_gate/Vclock_gate_tb | grep "^PASS"
	iverilog -g2012 -o $(OUT)/clock_gate_tb.vvp $(GATE_SOURCES)
	vvp -n $(OUT)/clock_gate_tb.vvp | grep "^PASS"

clean:
	rm -rf $(OUT)
