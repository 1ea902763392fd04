# ============================================================================
# Makefile  Event-path unit testbenches (Verilator)
# ============================================================================

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/units/tb
VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -I$(ROOT)/rtl -I$(ROOT)/rtl/io

SIM_LIB  := $(ROOT)/tests/tb/sim_lib/ecp5_io_models.sv
CASES    := $(ROOT)/tests/cases/units

ET_CASES := et_basic et_resync et_orbit et_burst
ET_FAULTS := send take tag
EB_CASES := eb_frames eb_resync

TD_CASES := td_random td_worst td_untaken
TD_QUEUE := fill overflow
CS_CASES := cs_distribution cs_overflow cs_spacing cs_untaken
MET_CASES := met_events met_spacing

.PHONY: all event-timing event-builder track-decoder candidate-store met-accumulator clean

all: event-timing event-builder track-decoder candidate-store met-accumulator

# ---- Event timing -----------------------------------------------------------
$(BUILD)/event_timing/event_timing_tb: event_timing_tb.sv $(ROOT)/rtl/event_timing.sv
	mkdir -p $(@D)
	verilator $(VFLAGS) --top-module event_timing_tb -Mdir $(@D) -o $(@F) $^

event-timing: $(BUILD)/event_timing/event_timing_tb
	cd $(ROOT) && for c in $(ET_CASES); do $< +case=$$c || exit 1; done
	cd $(ROOT) && ! $< +case=et_basic +fault
	cd $(ROOT) && test -s $(CASES)/et_burst_naive_expect.hex
	cd $(ROOT) && ! $< +case=et_burst +expect=et_burst_naive
	cd $(ROOT) && $< +sweep
	cd $(ROOT) && ! $< +sweep +fault
	cd $(ROOT) && for f in $(ET_FAULTS); do ! $< +sweep +fault=$$f || exit 1; done

# ---- Event builder and output link ------------------------------------------
EB_RTL := $(ROOT)/rtl/event_builder.sv $(ROOT)/rtl/output_link.sv $(ROOT)/rtl/io/out_link_phy.sv

$(BUILD)/event_builder/event_builder_tb: event_builder_tb.sv $(EB_RTL) $(SIM_LIB)
	mkdir -p $(@D)
	verilator $(VFLAGS) --top-module event_builder_tb -Mdir $(@D) -o $(@F) $^

event-builder: $(BUILD)/event_builder/event_builder_tb
	cd $(ROOT) && for c in $(EB_CASES); do $< +case=$$c || exit 1; done
	cd $(ROOT) && ! $< +case=eb_frames +fault
	cd $(ROOT) && for c in $(EB_CASES); do ! $< +case=$$c +fault=send || exit 1; done

# ---- Track decoder ----------------------------------------------------------
TD_RTL := $(ROOT)/rtl/track_decoder.sv $(ROOT)/rtl/pair_math.sv

$(BUILD)/track_decoder/track_decoder_tb: track_decoder_tb.sv $(TD_RTL)
	mkdir -p $(@D)
	verilator $(VFLAGS) --top-module track_decoder_tb -Mdir $(@D) -o $(@F) $^

track-decoder: $(BUILD)/track_decoder/track_decoder_tb
	cd $(ROOT) && for c in $(TD_CASES); do $< +case=$$c || exit 1; done
	cd $(ROOT) && for q in $(TD_QUEUE); do $< +case=td_random +queue=$$q || exit 1; done
	cd $(ROOT) && ! $< +case=td_random +fault
	cd $(ROOT) && for f in take held; do ! $< +case=td_untaken +fault=$$f || exit 1; done

# ---- Candidate store ----------------------------------------------------------
CS_RTL := $(ROOT)/rtl/candidate_store.sv $(TD_RTL)

$(BUILD)/candidate_store/candidate_store_tb: candidate_store_tb.sv $(CS_RTL)
	mkdir -p $(@D)
	verilator $(VFLAGS) --top-module candidate_store_tb -Mdir $(@D) -o $(@F) $^

candidate-store: $(BUILD)/candidate_store/candidate_store_tb
	cd $(ROOT) && for c in $(CS_CASES); do $< +case=$$c || exit 1; done
	cd $(ROOT) && ! $< +case=cs_distribution +fault
	cd $(ROOT) && ! $< +case=cs_untaken +fault=take
	cd $(ROOT) && test -s $(CASES)/cs_untaken_tagslot_expect.hex
	cd $(ROOT) && ! $< +case=cs_untaken +expect=cs_untaken_tagslot

# ---- MET accumulator ----------------------------------------------------------
MET_RTL := $(ROOT)/rtl/met_accumulator.sv $(CS_RTL)

$(BUILD)/met_accumulator/met_accumulator_tb: met_accumulator_tb.sv $(MET_RTL)
	mkdir -p $(@D)
	verilator $(VFLAGS) --top-module met_accumulator_tb -Mdir $(@D) -o $(@F) $^

met-accumulator: $(BUILD)/met_accumulator/met_accumulator_tb
	cd $(ROOT) && for c in $(MET_CASES); do $< +case=$$c || exit 1; done
	cd $(ROOT) && ! $< +case=met_events +fault

clean:
	rm -rf $(BUILD)
