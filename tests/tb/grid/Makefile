# ============================================================================
# Makefile  Grid testbenches (Verilator)
# ============================================================================

ROOT    := ../../..
BUILD   := $(ROOT)/build/grid/tb
CASES   := $(ROOT)/tests/cases/grid
CDC     := $(ROOT)/rtl/cdc/cdc_fifo.sv $(ROOT)/rtl/cdc/cdc_sync.sv \
           $(ROOT)/rtl/cdc/cdc_reset.sv $(ROOT)/rtl/cdc/cdc_reset_pair.sv
GRID    := $(ROOT)/rtl/delay_ram.sv $(ROOT)/rtl/admission_mux.sv $(ROOT)/rtl/admission_queue.sv $(ROOT)/rtl/vote_admission.sv \
           $(ROOT)/rtl/grid_bank.sv $(ROOT)/rtl/vote_grid.sv
VFLAGS  := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2

.PHONY: all bank bank-fault grid grid-fault bank-cells grid-cells cells-fault clean

all: bank bank-fault grid grid-fault bank-cells grid-cells cells-fault

# ---- Bank ---------------------------------------------------------------------
$(BUILD)/bank/grid_bank_tb: grid_bank_tb.sv $(ROOT)/rtl/grid_bank.sv
	mkdir -p $(@D)
	verilator $(VFLAGS) --top-module grid_bank_tb -Mdir $(@D) -o grid_bank_tb \
	    grid_bank_tb.sv $(ROOT)/rtl/grid_bank.sv

$(BUILD)/bank_count/grid_bank_tb: grid_bank_tb.sv $(ROOT)/rtl/grid_bank.sv
	mkdir -p $(@D)
	verilator $(VFLAGS) --top-module grid_bank_tb -GCOUNT_FIRST=1 -Mdir $(@D) -o grid_bank_tb \
	    grid_bank_tb.sv $(ROOT)/rtl/grid_bank.sv

bank: $(BUILD)/bank/grid_bank_tb $(BUILD)/bank_count/grid_bank_tb
	$(BUILD)/bank/grid_bank_tb
	$(BUILD)/bank_count/grid_bank_tb

# Forwarding from S5 removed: the reference check must fail.
bank-fault: $(BUILD)/bank/grid_bank_tb
	! $(BUILD)/bank/grid_bank_tb +fault_forward

# ---- Admission and grid -------------------------------------------------------
GRID_CASES := one_bin beam_line bank_stride full_events

$(BUILD)/grid/grid_tb: grid_tb.sv $(GRID) $(CDC)
	mkdir -p $(@D)
	verilator $(VFLAGS) --top-module grid_tb -Mdir $(@D) -o grid_tb grid_tb.sv $(GRID) $(CDC)

grid: $(BUILD)/grid/grid_tb
	for name in $(GRID_CASES); do $< +case=$(CASES)/$$name || exit 1; done
	$< +case=$(CASES)/reset80 +reset_event=4 +reset_row=20 +reset_hold=40

# One expected entry altered: the comparison with the model must fail.
grid-fault: $(BUILD)/grid/grid_tb
	! $< +case=$(CASES)/bank_stride +fault_model

# ---- Slice cell branches ------------------------------------------------------
# SYNTHESIS selects the hand-placed LUT4, PFUMX, L6MUX21 and CCU2C branches, and
# the cell models come from the installed yosys in place of the blackboxes.
# NO_INCLUDES stops common_sim.vh from including the flip-flop and I/O cells a
# second time. The C++ is built without optimisation because the runs take
# under a second and the build is most of the time.
CELLS_LIB   := $(shell yosys-config --datdir)/ecp5
CELLS_SIM   := $(CELLS_LIB)/cells_sim.v
CELLS_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 4 \
               -DSYNTHESIS -DNO_INCLUDES -I$(CELLS_LIB) \
               -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0

$(BUILD)/cells_bank/grid_bank_tb: grid_bank_tb.sv $(ROOT)/rtl/grid_bank.sv $(CELLS_SIM)
	mkdir -p $(@D)
	verilator $(CELLS_FLAGS) --top-module grid_bank_tb -Mdir $(@D) -o grid_bank_tb \
	    grid_bank_tb.sv $(ROOT)/rtl/grid_bank.sv $(CELLS_SIM)

$(BUILD)/cells_bank_count/grid_bank_tb: grid_bank_tb.sv $(ROOT)/rtl/grid_bank.sv $(CELLS_SIM)
	mkdir -p $(@D)
	verilator $(CELLS_FLAGS) --top-module grid_bank_tb -GCOUNT_FIRST=1 -Mdir $(@D) -o grid_bank_tb \
	    grid_bank_tb.sv $(ROOT)/rtl/grid_bank.sv $(CELLS_SIM)

$(BUILD)/cells_grid/grid_tb: grid_tb.sv $(GRID) $(CDC) $(CELLS_SIM)
	mkdir -p $(@D)
	verilator $(CELLS_FLAGS) --top-module grid_tb -Mdir $(@D) -o grid_tb grid_tb.sv $(GRID) $(CDC) $(CELLS_SIM)

bank-cells: $(BUILD)/cells_bank/grid_bank_tb $(BUILD)/cells_bank_count/grid_bank_tb
	$(BUILD)/cells_bank/grid_bank_tb
	$(BUILD)/cells_bank_count/grid_bank_tb

grid-cells: $(BUILD)/cells_grid/grid_tb
	for name in $(GRID_CASES); do $< +case=$(CASES)/$$name || exit 1; done
	$< +case=$(CASES)/reset80 +reset_event=4 +reset_row=20 +reset_hold=40

cells-fault: $(BUILD)/cells_bank/grid_bank_tb $(BUILD)/cells_grid/grid_tb
	! $(BUILD)/cells_bank/grid_bank_tb +fault_forward
	! $(BUILD)/cells_grid/grid_tb +case=$(CASES)/bank_stride +fault_model

clean:
	rm -rf $(BUILD)
