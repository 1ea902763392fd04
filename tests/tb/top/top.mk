# ============================================================================
# top.mk  Top-level testbench runs on the device pins
# ============================================================================

TB_TOP_BUILD   := $(BUILD)/tb_top
TB_TOP_GEN     := $(PYTHON) tests/tb/top/gen_top_cases.py
TB_TOP_TIMEOUT ?= 7200
TB_TOP_FLAGS   := --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
                  --timescale 1ps/1fs -Irtl -Irtl/io -Irtl/cdc
TB_TOP_BENCH   := tests/tb/sim_lib/ecp5_io_models.sv tests/tb/top/tb_link_source.sv \
                  tests/tb/top/tb_top.sv
TB_TOP_SHORT   := smoke latency_link0_early grid_one_bin release_back_to_back reset_clk80 \
                  orbit_resync fault_crc settings_mid_event resync_move_p1 resync_move_p2 \
                  resync_move_m1 resync_move_m2 resync_move_large resync_wrap_p1 resync_wrap_p2 \
                  resync_wrap_m1 resync_wrap_m2 resync_wrap_large resync_close_phase0_70 \
                  resync_close_phase0_71 resync_close_phase2_70 resync_close_phase2_71 \
                  resync_close_phase20_71
tb_top_comma   := ,
tb_top_space   := $(subst ,, )

# A reset of clk120 or clk80 alone is forced on these points until the top
# routes the management domain resets. Empty means the reset cases fail.
TB_RESET_CLK120 ?= tb_top.dut.reset_pulse_clk120
TB_RESET_CLK80  ?= tb_top.dut.reset_pulse_clk80
TB_TOP_DEFINES  := $(if $(TB_RESET_CLK120),-DTB_RESET_CLK120=$(TB_RESET_CLK120)) \
                   $(if $(TB_RESET_CLK80),-DTB_RESET_CLK80=$(TB_RESET_CLK80))

.PHONY: tb-sim-lib tb-top-selftest tb-top-build tb-top-short tb-top-long

# ---- Primitive models -------------------------------------------------------
tb-sim-lib:
	mkdir -p $(TB_TOP_BUILD)/sim_lib
	verilator $(TB_TOP_FLAGS) -Mdir $(TB_TOP_BUILD)/sim_lib --top-module tb_ecp5_models -o tb \
	    tests/tb/sim_lib/ecp5_io_models.sv rtl/io/clocks.sv rtl/io/link_rx_phy.sv \
	    rtl/io/out_link_phy.sv tests/tb/sim_lib/tb_ecp5_models.sv > $(TB_TOP_BUILD)/sim_lib/build.log
	$(TB_TOP_BUILD)/sim_lib/tb > $(TB_TOP_BUILD)/sim_lib/run.log
	grep -E "^[0-9]+ passed" $(TB_TOP_BUILD)/sim_lib/run.log
	if $(TB_TOP_BUILD)/sim_lib/tb +break=1 > $(TB_TOP_BUILD)/sim_lib/break.log; then \
	    echo "tb-sim-lib: the check passed a reversed bit order"; exit 1; fi
	grep -q "IDDRX2F lane bits do not follow" $(TB_TOP_BUILD)/sim_lib/break.log

# ---- Testbench self-check ----------------------------------------------------
# A stand-in run of the settings case that must fail, and a word of the
# message that names the check
TB_SETTINGS_CASE := tests/cases/top/selftest_settings
TB_WRONG_READ    := $(TB_SETTINGS_CASE)/rgmii_tx_wrong_read.hex
TB_OTHER_WRONG   := $(TB_SETTINGS_CASE)/expected_other_wrong.txt
TB_OTHER_SHIFT   := $(TB_SETTINGS_CASE)/expected_other_shift.txt

define tb_top_refuse
	if $(TB_TOP_BUILD)/selftest/tb +case_dir=$(TB_SETTINGS_CASE) $(1) \
	    > $(TB_TOP_BUILD)/selftest/$(2).log; then \
	    echo "tb-top-selftest: the $(2) run passed"; exit 1; fi
	grep -q "$(3)" $(TB_TOP_BUILD)/selftest/$(2).log
endef

# The stand-in replays the expected frames, so the bench must pass it, and
# must fail it once a word is corrupted or a frame is dropped. With the
# setting writes it must also fail a frame of a wrong setting value, a write
# that takes effect late, a return to the old value, a wrong answer, a
# FRAMES_LOST read of the wrong value and a frame one clk120 cycle off its
# position, also when a second allowed shift is two cycles off. A second
# shift of one cycle must place the late frames, which then fail only on
# their spacing.
tb-top-selftest:
	mkdir -p $(TB_TOP_BUILD)/selftest
	verilator $(TB_TOP_FLAGS) -DTB_DUT=tb_standin -Mdir $(TB_TOP_BUILD)/selftest \
	    --top-module tb_top -o tb rtl/io/clocks.sv rtl/io/out_link_phy.sv \
	    tests/tb/top/tb_standin.sv $(TB_TOP_BENCH) > $(TB_TOP_BUILD)/selftest/build.log
	$(TB_TOP_BUILD)/selftest/tb +case_dir=tests/cases/top/selftest \
	    > $(TB_TOP_BUILD)/selftest/pass.log
	grep -E "^[0-9]+ passed" $(TB_TOP_BUILD)/selftest/pass.log
	if $(TB_TOP_BUILD)/selftest/tb +case_dir=tests/cases/top/selftest +corrupt_word=40 \
	    > $(TB_TOP_BUILD)/selftest/corrupt.log; then \
	    echo "tb-top-selftest: a corrupted expected word passed"; exit 1; fi
	grep -q "differs from the model" $(TB_TOP_BUILD)/selftest/corrupt.log
	if $(TB_TOP_BUILD)/selftest/tb +case_dir=tests/cases/top/selftest +standin_drop=3 \
	    > $(TB_TOP_BUILD)/selftest/drop.log; then \
	    echo "tb-top-selftest: a dropped frame passed"; exit 1; fi
	grep -q "not seen" $(TB_TOP_BUILD)/selftest/drop.log
	$(TB_TOP_BUILD)/selftest/tb +case_dir=$(TB_SETTINGS_CASE) > $(TB_TOP_BUILD)/selftest/settings.log
	grep -E "^[0-9]+ passed" $(TB_TOP_BUILD)/selftest/settings.log
	$(call tb_top_refuse,+expected=$(TB_SETTINGS_CASE)/expected_wrong_value.txt,wrong_value,neither)
	$(call tb_top_refuse,+standin_expected=$(TB_SETTINGS_CASE)/replay_late.txt,late,applies from)
	$(call tb_top_refuse,+standin_expected=$(TB_SETTINGS_CASE)/replay_revert.txt,revert,no write pending)
	$(call tb_top_refuse,+corrupt_answer=1,answer,differs from the protocol model)
	$(call tb_top_refuse,+standin_answers=$(TB_WRONG_READ),wrong_read,FRAMES_LOST reads 1 with status 0)
	$(call tb_top_refuse,+standin_shift_from=4,shift,off its expected position)
	$(call tb_top_refuse,+standin_shift_from=4 +expected=$(TB_OTHER_WRONG),other_wrong,off its expected position)
	$(call tb_top_refuse,+standin_shift_from=4 +expected=$(TB_OTHER_SHIFT),other_shift,second allowed shift)
	if grep "^FAIL" $(TB_TOP_BUILD)/selftest/other_shift.log | grep -qv "frame started"; then \
	    echo "tb-top-selftest: a frame at its second allowed shift was refused"; exit 1; fi
	@echo "tb-top-selftest: passes the replays, fails a corrupted word, a dropped frame, a wrong" \
	    "setting value, a late or reverted write, a wrong answer, a wrong FRAMES_LOST value and" \
	    "a shifted frame, and places a frame at its second allowed shift"

# ---- Board ------------------------------------------------------------------
tb-top-build: rtl/filelist.f
	mkdir -p $(TB_TOP_BUILD)/board
	verilator $(TB_TOP_FLAGS) $(TB_TOP_DEFINES) -Mdir $(TB_TOP_BUILD)/board --top-module tb_top \
	    -o tb tests/tb/sim_lib/ecp5_io_models.sv $(RTL_FILES) \
	    tests/tb/top/tb_link_source.sv tests/tb/top/tb_top.sv > $(TB_TOP_BUILD)/board/build.log

# Each case runs from the checkout, so the table files load by their paths
define tb_top_run
	status=0; \
	for name in $(2); do \
	    log=$(TB_TOP_BUILD)/$(1)/$$name.log; \
	    if timeout $(TB_TOP_TIMEOUT) $(TB_TOP_BUILD)/board/tb \
	        +case_dir=$(TB_TOP_BUILD)/$(1)/$$name > $$log 2>&1; then result=pass; \
	    else result=FAIL; status=1; fi; \
	    printf '%-24s %-5s %s\n' $$name $$result "$$(grep -E '^[0-9]+ passed' $$log || \
	        echo 'no summary (crash or timeout)')"; \
	done; \
	exit $$status
endef

tb-top-short: tb-sim-lib tb-top-selftest tb-top-build
	$(TB_TOP_GEN) --out $(TB_TOP_BUILD)/short \
	    --cases $(subst $(tb_top_space),$(tb_top_comma),$(strip $(TB_TOP_SHORT)))
	$(call tb_top_run,short,$(TB_TOP_SHORT))

tb-top-long: tb-sim-lib tb-top-build
	$(TB_TOP_GEN) --out $(TB_TOP_BUILD)/long --cases all --long
	$(call tb_top_run,long,$$($(TB_TOP_GEN) --list | grep -v selftest))
