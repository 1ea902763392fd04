# ============================================================================
# full.mk  Full-size synthesis, place and route, sign-off checks
# ============================================================================

FULL_DIR   := $(BUILD)/full
SEEDS      ?= 1 2 3 4
SEED_MAIN  := 1
# router1 stalls on the congestion of the full design, so router2 is used on
# four threads. The multipliers and block RAMs are fixed by flow/floorplan.py
# before placement.
PNR_FLAGS  := --85k --package CABGA381 --speed 8 --placer static \
              --router router2 --threads 4
FLOORPLAN  := flow/floorplan.py

.PHONY: synth pack full full-seeds full-record

# ---- Synthesis --------------------------------------------------------------
# The netlist is rebuilt when the content of a source changes, not its date.
$(FULL_DIR)/sources.sha: $(RTL_FILES) $(RTL_MEMS) flow/synth.tcl scripts/mark_clears.py rtl/filelist.f FORCE
	@mkdir -p $(FULL_DIR)
	@cat $(RTL_FILES) $(RTL_MEMS) flow/synth.tcl scripts/mark_clears.py | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FULL_DIR)/l1vtx.json: $(FULL_DIR)/sources.sha
	FULL_DIR=$(FULL_DIR) yosys -q -l $(FULL_DIR)/synth.log -c flow/synth.tcl
	$(PYTHON) scripts/check_synth.py $(FULL_DIR)/synth.log

synth: $(FULL_DIR)/l1vtx.json

# ---- Packing ----------------------------------------------------------------
pack: $(FULL_DIR)/l1vtx.json
	nextpnr-ecp5 $(PNR_FLAGS) --json $< --lpf constraints/l1vtx.lpf \
	    --pack-only -l $(FULL_DIR)/pack.log -q
	@echo "pack: whole design packed for LFE5U-85F-8 CABGA381"

# ---- Place and route, one directory a seed ---------------------------------
# Placement inputs other than the netlist, redone on a change of content
$(FULL_DIR)/pnr_inputs.sha: constraints/l1vtx.lpf $(FLOORPLAN) FORCE
	@mkdir -p $(FULL_DIR)
	@{ cat constraints/l1vtx.lpf $(FLOORPLAN); echo '$(PNR_FLAGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# nextpnr exits non-zero on a missed clock but still writes its report and
# log. The exit code is kept beside them and the recipe goes on, so every
# seed is routed before check_timing.py judges them all.
$(FULL_DIR)/seed%/report.json: $(FULL_DIR)/l1vtx.json $(FULL_DIR)/pnr_inputs.sha
	@mkdir -p $(FULL_DIR)/seed$*
	nextpnr-ecp5 $(PNR_FLAGS) --seed $* --json $< --lpf constraints/l1vtx.lpf --pre-place $(FLOORPLAN) \
	    --report $@ --detailed-timing-report \
	    --textcfg $(FULL_DIR)/seed$*/l1vtx.config \
	    --write $(FULL_DIR)/seed$*/routed.json \
	    -l $(FULL_DIR)/seed$*/pnr.log -q && rc=0 || rc=$$?; echo $$rc > $(FULL_DIR)/seed$*/exit_code

full-seeds: $(foreach s,$(SEEDS),$(FULL_DIR)/seed$(s)/report.json)

full: full-seeds
	$(PYTHON) scripts/check_timing.py $(foreach s,$(SEEDS),$(FULL_DIR)/seed$(s)) \
	    --main $(FULL_DIR)/seed$(SEED_MAIN) --table $(FULL_DIR)/timing.txt
	$(PYTHON) scripts/check_crossings.py $(FULL_DIR)/seed$(SEED_MAIN)/report.json \
	    --table $(FULL_DIR)/crossings.txt
	ecppack --compress $(FULL_DIR)/seed$(SEED_MAIN)/l1vtx.config $(FULL_DIR)/l1vtx.bit

# ---- Figures kept in runs/ --------------------------------------------------
full-record:
	mkdir -p runs/full
	cp $(FULL_DIR)/timing.txt $(FULL_DIR)/crossings.txt runs/full/
	cp $(FULL_DIR)/utilization.txt runs/full/synth_utilization.txt
	$(PYTHON) scripts/placement_png.py $(FULL_DIR)/seed$(SEED_MAIN)/routed.json runs/full/placement.png
	$(PYTHON) scripts/pnr_utilization.py $(FULL_DIR)/seed$(SEED_MAIN)/report.json > runs/full/pnr_utilization.txt

.PHONY: FORCE
FORCE:
