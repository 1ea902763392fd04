# ============================================================================
# Makefile  Clustering and vertex detail testbenches (Verilator)
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

ROOT  := ../../..
BUILD := $(ROOT)/build/cluster/tb
CASES := $(ROOT)/tests/cases/cluster
RTL   := $(wildcard $(ROOT)/rtl/cdc/*.sv) $(ROOT)/rtl/cluster.sv
CHAIN := $(RTL) $(ROOT)/rtl/delay_ram.sv $(wildcard $(ROOT)/rtl/admission_*.sv) $(ROOT)/rtl/vote_admission.sv \
         $(ROOT)/rtl/grid_bank.sv $(ROOT)/rtl/vote_grid.sv $(ROOT)/rtl/vertex_detail.sv
VLT   := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style

.PHONY: all cases check-cases run run-nsum run-phase run-detail run-chain run-chain-nsum \
        four-state fault run-cells fault-cells clean

all: check-cases run run-nsum run-phase run-detail run-chain run-chain-nsum four-state fault \
     run-cells fault-cells

# ---- Stimulus -----------------------------------------------------------------
cases:
	python3 $(ROOT)/scripts/gen_cluster_cases.py --out $(CASES)

# The committed cases must be what the generator writes today.
check-cases:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 $(ROOT)/scripts/gen_cluster_cases.py --out $(BUILD)/cases
	diff -r -q $(BUILD)/cases $(CASES)

# ---- Builds -------------------------------------------------------------------
$(BUILD)/peak/cluster_tb: cluster_tb.sv $(RTL)
	mkdir -p $(@D)
	$(VLT) --top-module cluster_tb -GCOUNT_FIRST=0 -GRANK_BY_NSUM=0 \
	    -Mdir $(@D) -o cluster_tb cluster_tb.sv $(RTL)

$(BUILD)/nsum/cluster_tb: cluster_tb.sv $(RTL)
	mkdir -p $(@D)
	$(VLT) --top-module cluster_tb -GCOUNT_FIRST=1 -GRANK_BY_NSUM=1 \
	    -Mdir $(@D) -o cluster_tb cluster_tb.sv $(RTL)

$(BUILD)/detail/vertex_detail_tb: vertex_detail_tb.sv $(ROOT)/rtl/vertex_detail.sv
	mkdir -p $(@D)
	$(VLT) --top-module vertex_detail_tb -Mdir $(@D) -o vertex_detail_tb \
	    vertex_detail_tb.sv $(ROOT)/rtl/vertex_detail.sv

$(BUILD)/chain_peak/cluster_chain_tb: cluster_chain_tb.sv $(CHAIN)
	mkdir -p $(@D)
	$(VLT) --top-module cluster_chain_tb -GCOUNT_FIRST=0 -GRANK_BY_NSUM=0 \
	    -Mdir $(@D) -o cluster_chain_tb cluster_chain_tb.sv $(CHAIN)

$(BUILD)/chain_nsum/cluster_chain_tb: cluster_chain_tb.sv $(CHAIN)
	mkdir -p $(@D)
	$(VLT) --top-module cluster_chain_tb -GCOUNT_FIRST=1 -GRANK_BY_NSUM=1 \
	    -Mdir $(@D) -o cluster_chain_tb cluster_chain_tb.sv $(CHAIN)

$(BUILD)/icarus/cluster_tb.vvp: cluster_tb.sv $(RTL)
	mkdir -p $(@D)
	iverilog -g2012 -o $@ -s cluster_tb cluster_tb.sv $(RTL)

$(BUILD)/icarus/vertex_detail_tb.vvp: vertex_detail_tb.sv $(ROOT)/rtl/vertex_detail.sv
	mkdir -p $(@D)
	iverilog -g2012 -o $@ -s vertex_detail_tb vertex_detail_tb.sv $(ROOT)/rtl/vertex_detail.sv

# ---- Runs ---------------------------------------------------------------------
run: $(BUILD)/peak/cluster_tb
	$< +cases=$(CASES)/quality_peak

run-nsum: $(BUILD)/nsum/cluster_tb
	$< +cases=$(CASES)/count_nsum

# clk80 edges shifted by 3.1 ns against clk120
run-phase: $(BUILD)/peak/cluster_tb
	$< +cases=$(CASES)/quality_peak +phase=3100

run-detail: $(BUILD)/detail/vertex_detail_tb
	$< +cases=$(CASES)/detail

run-chain: $(BUILD)/chain_peak/cluster_chain_tb
	$< +cases=$(CASES)/chain +expect=expect_quality_peak.hex

run-chain-nsum: $(BUILD)/chain_nsum/cluster_chain_tb
	$< +cases=$(CASES)/chain +expect=expect_count_nsum.hex

# The same benches in Icarus, where the checks for unknown outputs can fire.
# Each run is judged by its log, not by the exit code of vvp.
four-state: $(BUILD)/icarus/cluster_tb.vvp $(BUILD)/icarus/vertex_detail_tb.vvp
	vvp -n $(BUILD)/icarus/cluster_tb.vvp +cases=$(CASES)/quality_peak > $(BUILD)/icarus/cluster.log
	grep "^cluster_tb:" $(BUILD)/icarus/cluster.log | tail -n 2
	grep -q "^cluster_tb: PASSED" $(BUILD)/icarus/cluster.log
	vvp -n $(BUILD)/icarus/vertex_detail_tb.vvp +cases=$(CASES)/detail > $(BUILD)/icarus/detail.log
	grep "^vertex_detail_tb:" $(BUILD)/icarus/detail.log | tail -n 2
	grep -q "^vertex_detail_tb: PASSED" $(BUILD)/icarus/detail.log

# Each check must fail on a bad input: a wrong expected vertex, a report bus
# held for too few cycles, a wrong expected vertex block, the chain run
# against the expectation of the other grid order, and an unknown control
# flag in each four-state run.
fault: $(BUILD)/peak/cluster_tb $(BUILD)/detail/vertex_detail_tb $(BUILD)/chain_peak/cluster_chain_tb \
       $(BUILD)/icarus/cluster_tb.vvp $(BUILD)/icarus/vertex_detail_tb.vvp
	! $(BUILD)/peak/cluster_tb +cases=$(CASES)/quality_peak +fault_expect
	! $(BUILD)/peak/cluster_tb +cases=$(CASES)/quality_peak +hold=4
	! $(BUILD)/detail/vertex_detail_tb +cases=$(CASES)/detail +fault_expect
	! $(BUILD)/chain_peak/cluster_chain_tb +cases=$(CASES)/chain +expect=expect_count_nsum.hex
	vvp -n $(BUILD)/icarus/cluster_tb.vvp +cases=$(CASES)/quality_peak +fault_unknown \
	    > $(BUILD)/icarus/cluster_fault.log || true
	grep -q "^cluster_tb: unknown" $(BUILD)/icarus/cluster_fault.log
	! grep -q "^cluster_tb: PASSED" $(BUILD)/icarus/cluster_fault.log
	vvp -n $(BUILD)/icarus/vertex_detail_tb.vvp +cases=$(CASES)/detail +fault_unknown \
	    > $(BUILD)/icarus/detail_fault.log || true
	grep -q "^vertex_detail_tb: unknown" $(BUILD)/icarus/detail_fault.log
	! grep -q "^vertex_detail_tb: PASSED" $(BUILD)/icarus/detail_fault.log
	@echo "fault: every planted fault was caught"

# ---- Slice cell branches ------------------------------------------------------
# SYNTHESIS selects the hand-placed LUT4, PFUMX, L6MUX21 and CCU2C branches, and
# the cell models come from the installed yosys in place of the blackboxes.
# NO_INCLUDES stops common_sim.vh from including the flip-flop and I/O cells a
# second time. The C++ is built without optimisation because the runs take
# under a second and the build is most of the time.
CELLS_LIB := $(shell yosys-config --datdir)/ecp5
CELLS_SIM := $(CELLS_LIB)/cells_sim.v
CELLS_VLT := $(VLT) -Wno-SPECIFYIGN -j 4 -DSYNTHESIS -DNO_INCLUDES -I$(CELLS_LIB) \
             -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0

$(BUILD)/cells_peak/cluster_tb: cluster_tb.sv $(RTL) $(CELLS_SIM)
	mkdir -p $(@D)
	$(CELLS_VLT) --top-module cluster_tb -GCOUNT_FIRST=0 -GRANK_BY_NSUM=0 \
	    -Mdir $(@D) -o cluster_tb cluster_tb.sv $(RTL) $(CELLS_SIM)

$(BUILD)/cells_nsum/cluster_tb: cluster_tb.sv $(RTL) $(CELLS_SIM)
	mkdir -p $(@D)
	$(CELLS_VLT) --top-module cluster_tb -GCOUNT_FIRST=1 -GRANK_BY_NSUM=1 \
	    -Mdir $(@D) -o cluster_tb cluster_tb.sv $(RTL) $(CELLS_SIM)

$(BUILD)/cells_detail/vertex_detail_tb: vertex_detail_tb.sv $(ROOT)/rtl/vertex_detail.sv $(CELLS_SIM)
	mkdir -p $(@D)
	$(CELLS_VLT) --top-module vertex_detail_tb -Mdir $(@D) -o vertex_detail_tb \
	    vertex_detail_tb.sv $(ROOT)/rtl/vertex_detail.sv $(CELLS_SIM)

run-cells: $(BUILD)/cells_peak/cluster_tb $(BUILD)/cells_nsum/cluster_tb $(BUILD)/cells_detail/vertex_detail_tb
	$(BUILD)/cells_peak/cluster_tb +cases=$(CASES)/quality_peak
	$(BUILD)/cells_nsum/cluster_tb +cases=$(CASES)/count_nsum
	$(BUILD)/cells_detail/vertex_detail_tb +cases=$(CASES)/detail

fault-cells: $(BUILD)/cells_peak/cluster_tb $(BUILD)/cells_detail/vertex_detail_tb
	! $(BUILD)/cells_peak/cluster_tb +cases=$(CASES)/quality_peak +fault_expect
	! $(BUILD)/cells_detail/vertex_detail_tb +cases=$(CASES)/detail +fault_expect

clean:
	rm -rf $(BUILD)
