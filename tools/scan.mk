# Scan flush: cell models and the simulators' commands

SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_TIME_LIMIT ?= 3600

# Runs of each level: four-state from an unknown start, two-state from a random start
SCAN_RUNS ?= four-state two-state

# Zero-delay models of the kit's cells from Liberty: $(call scan_cell_models,LIBERTY_FILES,OUT)
# A cell with an output that has no function, such as the clock gates, gets no model; the chain trace
# then fails on it unless the project models it (tb/models/ICGx2_ASAP7_75t_L.v).
scan_cell_models = yosys -q -l $(2).log -p "$(foreach lib,$(1),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(2)" \
	> /dev/null || { tail -20 $(2).log; exit 1; }

# Elapsed time and peak memory of a run, into LOG.time
scan_measure = /usr/bin/time -o $(1).time -f "%e s, %M kB"

# Four-state run from an unknown start: $(call scan_four_state,FILE_LIST,LOG)
scan_four_state = $(call scan_measure,$(2)) timeout $(SCAN_TIME_LIMIT) \
	poppy sim -f $(1) --top scan_flush_tb --seed $(SCAN_SEED) --timescale 1ns/1ps --threads $(SCAN_THREADS) > $(2) 2>&1

# Two-state build and run from a random start: $(call scan_verilate,FILE_LIST,BUILD_DIR,LOG),
# $(call scan_verilator_run,BUILD_DIR,LOG)
scan_verilate = $(call scan_measure,$(3)) timeout $(SCAN_TIME_LIMIT) \
	verilator --binary --timing --timescale 1ns/1ps -Wno-lint -Wno-style --top-module scan_flush_tb \
	-j $(SCAN_THREADS) --x-initial unique --x-assign unique --Mdir $(2) -f $(1) > $(3) 2>&1 \
	|| { tail -20 $(3); exit 1; }
scan_verilator_run = $(call scan_measure,$(2)) timeout $(SCAN_TIME_LIMIT) \
	$(1)/Vscan_flush_tb +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) > $(2) 2>&1
