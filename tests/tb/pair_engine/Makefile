# ============================================================================
# Makefile  Pair engine and square root testbenches (Verilator)
# ============================================================================

ROOT   := ../../..
BUILD  := $(ROOT)/build/engine/tb
OUT    := $(abspath $(BUILD))
CASES  := $(ROOT)/tests/cases/pair_engine
GEN    := python3 $(ROOT)/scripts/gen_engine_cases.py
RTL    := $(ROOT)/rtl/isqrt.sv $(ROOT)/rtl/delay_ram.sv $(ROOT)/rtl/pair_math.sv \
          $(ROOT)/rtl/pair_engine.sv
FLAGS  := --binary --timing -Wno-fatal -Wno-lint -Wno-style

.PHONY: all cases check-cases isqrt isqrt-fault run run-cell fault switch-fault xcheck xcheck-fault \
        soak clean

all: check-cases isqrt isqrt-fault run run-cell fault switch-fault xcheck xcheck-fault

# ---- Stimulus -----------------------------------------------------------------
cases:
	$(GEN) --out $(CASES)

# The committed cases must be what the generator writes today.
check-cases:
	$(GEN) --out $(CASES) --check

# ---- Square root ----------------------------------------------------------------
$(BUILD)/isqrt/isqrt_tb: isqrt_tb.sv $(ROOT)/rtl/isqrt.sv
	mkdir -p $(@D)
	verilator $(FLAGS) --top-module isqrt_tb -Mdir $(@D) -o isqrt_tb isqrt_tb.sv $(ROOT)/rtl/isqrt.sv

$(BUILD)/isqrt_step2/isqrt_tb: isqrt_tb.sv $(ROOT)/rtl/isqrt.sv
	mkdir -p $(@D)
	verilator $(FLAGS) --top-module isqrt_tb -GSTEP=2 -Mdir $(@D) -o isqrt_tb isqrt_tb.sv $(ROOT)/rtl/isqrt.sv

isqrt: $(BUILD)/isqrt/isqrt_tb $(BUILD)/isqrt_step2/isqrt_tb
	$(BUILD)/isqrt/isqrt_tb
	$(BUILD)/isqrt_step2/isqrt_tb

# A root that rejects an exact square must fail.
isqrt-fault: isqrt_tb.sv $(ROOT)/rtl/isqrt.sv
	mkdir -p $(BUILD)/isqrt_fault
	sed 's/shifted >= trial/shifted > trial/' $(ROOT)/rtl/isqrt.sv > $(BUILD)/isqrt_fault/isqrt.sv
	verilator $(FLAGS) --top-module isqrt_tb -Mdir $(BUILD)/isqrt_fault -o isqrt_tb \
	    isqrt_tb.sv $(BUILD)/isqrt_fault/isqrt.sv
	! $(BUILD)/isqrt_fault/isqrt_tb

# ---- Engine -----------------------------------------------------------------------
# The binaries run from the repository root, where pair_math finds rtl/tables.
$(BUILD)/engine/pair_engine_tb: pair_engine_tb.sv $(RTL)
	mkdir -p $(@D)
	verilator $(FLAGS) --top-module pair_engine_tb -Mdir $(@D) -o pair_engine_tb pair_engine_tb.sv $(RTL)

run: $(BUILD)/engine/pair_engine_tb
	cd $(ROOT) && $(OUT)/engine/pair_engine_tb \
	    +math=tests/cases/pair_engine/math_cases.hex +stream=tests/cases/pair_engine/engine_stream.hex

# The same cases through the MULT18X18D instances that synthesis sees
$(BUILD)/cell/pair_engine_tb: pair_engine_tb.sv MULT18X18D.sv $(RTL)
	mkdir -p $(@D)
	verilator $(FLAGS) -DSYNTHESIS --top-module pair_engine_tb -Mdir $(@D) -o pair_engine_tb \
	    pair_engine_tb.sv MULT18X18D.sv $(RTL)

run-cell: $(BUILD)/cell/pair_engine_tb
	cd $(ROOT) && $(OUT)/cell/pair_engine_tb \
	    +math=tests/cases/pair_engine/math_cases.hex +stream=tests/cases/pair_engine/engine_stream.hex

# One wrong expected value in each file must make the run fail.
fault: $(BUILD)/engine/pair_engine_tb
	$(GEN) --out $(CASES) --plant $(BUILD)/fault
	cd $(ROOT) && ! $(OUT)/engine/pair_engine_tb \
	    +math=$(OUT)/fault/math_cases.hex +stream=tests/cases/pair_engine/engine_stream.hex
	cd $(ROOT) && ! $(OUT)/engine/pair_engine_tb \
	    +math=tests/cases/pair_engine/math_cases.hex +stream=$(OUT)/fault/engine_stream.hex

# Each event's settings presented a cycle early or late, for either field, or
# changed at the event phase wrap in the middle of its rows, must fail.
SWITCH_FAULTS := 3,25 5,25 4,24 4,26 44,44

switch-fault: $(BUILD)/engine/pair_engine_tb
	for switch in $(SWITCH_FAULTS); do \
	    $(GEN) --out $(OUT)/switch/$$switch --switch $$switch || exit 1; \
	    if (cd $(ROOT) && $(OUT)/engine/pair_engine_tb +math=tests/cases/pair_engine/math_cases.hex \
	        +stream=$(OUT)/switch/$$switch/engine_stream.hex) > $(OUT)/switch/$$switch/run.log 2>&1; then \
	        echo "switch-fault: settings presented on cycles $$switch passed"; exit 1; fi; \
	    grep -q "pair engine testbench failed" $(OUT)/switch/$$switch/run.log || exit 1; \
	done
	@echo "switch-fault: every wrong settings cycle failed"

# ---- Four-state controls after reset (Icarus) -------------------------------------
xcheck: pair_engine_xcheck_tb.sv $(RTL)
	mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -o $(BUILD)/xcheck/tb.vvp -s pair_engine_xcheck_tb $(RTL) pair_engine_xcheck_tb.sv
	cd $(ROOT) && vvp -n $(OUT)/xcheck/tb.vvp

# Input registers that pass unknown values through reset must fail.
xcheck-fault: pair_engine_xcheck_tb.sv $(RTL)
	mkdir -p $(BUILD)/xcheck_fault
	sed "s/            issue_in     <= 1'b0;/            issue_in     <= row_issue;/" \
	    $(ROOT)/rtl/pair_engine.sv > $(BUILD)/xcheck_fault/pair_engine.sv
	grep -q "issue_in     <= row_issue;" $(BUILD)/xcheck_fault/pair_engine.sv
	iverilog -g2012 -o $(BUILD)/xcheck_fault/tb.vvp -s pair_engine_xcheck_tb \
	    $(ROOT)/rtl/isqrt.sv $(ROOT)/rtl/delay_ram.sv $(ROOT)/rtl/pair_math.sv \
	    $(BUILD)/xcheck_fault/pair_engine.sv \
	    pair_engine_xcheck_tb.sv
	cd $(ROOT) && ! vvp -n $(OUT)/xcheck_fault/tb.vvp

# A long run on a larger draw, outside CI
SOAK_RANDOM ?= 100000
SOAK_EVENTS ?= 400
SOAK_SEED   ?= 7

soak: $(BUILD)/engine/pair_engine_tb
	$(GEN) --out $(BUILD)/soak --random $(SOAK_RANDOM) --events $(SOAK_EVENTS) --seed $(SOAK_SEED)
	cd $(ROOT) && $(OUT)/engine/pair_engine_tb \
	    +math=$(OUT)/soak/math_cases.hex +stream=$(OUT)/soak/engine_stream.hex

clean:
	rm -rf $(BUILD)
