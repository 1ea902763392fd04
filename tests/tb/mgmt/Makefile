# ============================================================================
# Makefile  Management unit testbench (Verilator)
# ============================================================================

ROOT  := ../../..
BUILD := $(ROOT)/build/mgmt/tb
CASES := $(ROOT)/tests/cases/mgmt
PINS  := $(CASES)/mdio_flash
BENCH := mgmt_tb.sv mdio_phy_model.sv spi_flash_model.sv
RTL   := $(wildcard $(ROOT)/rtl/cdc/*.sv) $(wildcard $(ROOT)/rtl/mgmt_*.sv) \
         $(ROOT)/rtl/regproto_engine.sv $(ROOT)/rtl/reset_ctrl.sv \
         $(ROOT)/rtl/io/rgmii_phy.sv $(ROOT)/rtl/io/mdio_pad.sv $(ROOT)/rtl/io/flash_clock.sv \
         $(ROOT)/tests/tb/sim_lib/ecp5_io_models.sv

.PHONY: all run cases check-cases fault clean

all: check-cases run fault

# ---- Stimulus -----------------------------------------------------------------
cases:
	python3 $(ROOT)/scripts/gen_mgmt_cases.py --out $(CASES)
	python3 gen_mdio_flash_cases.py --out $(PINS)

# The committed cases must be what the generator writes today.
check-cases:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 $(ROOT)/scripts/gen_mgmt_cases.py --out $(BUILD)/cases
	python3 gen_mdio_flash_cases.py --out $(BUILD)/cases/mdio_flash
	diff -r -q $(BUILD)/cases $(CASES)

# ---- Simulation ---------------------------------------------------------------
$(BUILD)/mgmt_tb: $(BENCH) $(RTL)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module mgmt_tb \
	    -Mdir $(BUILD) -o mgmt_tb $(BENCH) $(RTL)

run: $(BUILD)/mgmt_tb
	$< +cases=$(CASES)
	$< +cases=$(PINS)

# A wrong session byte in the expected first HELLO answer must fail the run, and
# so must a cut that asks for more bytes than the frame holds, FRAMES_LOST read
# without its pulses and a wrong last data bit in the expected MDIO read frame.
# The first three runs are searched for their own error, so a failing step
# elsewhere cannot stand in for it.
fault: $(BUILD)/mgmt_tb
	rm -rf $(BUILD)/fault && cp -r $(CASES) $(BUILD)/fault
	sed -i '111s/^.*$$/ff/' $(BUILD)/fault/expect.hex
	! $< +cases=$(BUILD)/fault > $(BUILD)/fault.log
	grep -q "ERROR: hello_1: byte 45 is" $(BUILD)/fault.log
	rm -rf $(BUILD)/fault_cut && cp -r $(CASES) $(BUILD)/fault_cut
	sed -i 's/^rx_reset_during [0-9]* /rx_reset_during 64 /' $(BUILD)/fault_cut/steps.txt
	! $< +cases=$(BUILD)/fault_cut > $(BUILD)/fault_cut.log
	grep -q "ERROR: arp_cut: phy_rx_clk reset after" $(BUILD)/fault_cut.log
	rm -rf $(BUILD)/fault_lost && cp -r $(CASES) $(BUILD)/fault_lost
	sed -i 's/^count_frames_lost 1 /count_frames_lost 0 /' $(BUILD)/fault_lost/steps.txt
	! $< +cases=$(BUILD)/fault_lost > $(BUILD)/fault_lost.log
	grep -q "ERROR: read_frames_lost: byte 57 is 00, expected 02" $(BUILD)/fault_lost.log
	rm -rf $(BUILD)/fault_pins && cp -r $(PINS) $(BUILD)/fault_pins
	sed -i '3s/^.*$$/699479e4/' $(BUILD)/fault_pins/mdio.hex
	! $< +cases=$(BUILD)/fault_pins

clean:
	rm -rf $(BUILD)
