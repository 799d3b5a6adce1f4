# ============================================================================
# flow.mk  synthesis, place and route, timing and lint targets
# ============================================================================

FLOW_DIR    := build/flow
FLOW_LPF    := constraints/etna_fdf.lpf
FLOW_DEVICE := --85k --package CABGA554 --speed 7
FLOW_SEED   ?= 1
FLOW_SEEDS  := 1 2 3 4
RTL_FILES   := $(shell cat rtl/files.f)
STAGE       := python3 scripts/stage.py

.PHONY: synth synth-units pack pin-check pnr pnr-seeds placement timing-check timing-selftest lint

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth:
	@mkdir -p $(FLOW_DIR)
	$(STAGE) --stamp $(FLOW_DIR)/synth.stamp \
	    --inputs rtl/files.f $(RTL_FILES) flow/synth.ys \
	    --outputs $(FLOW_DIR)/fdf_top.json $(FLOW_DIR)/synth_stat.txt -- \
	    'yosys -q -l $(FLOW_DIR)/synth.log -p "read_verilog $(RTL_FILES); script flow/synth.ys"'
	@awk '$$2 ~ /^(LUT4|TRELLIS_FF|DP16KD|MULT18X18D)$$/ { count[$$2] = $$1 } \
	    END { split("LUT4 TRELLIS_FF DP16KD MULT18X18D", cell, " "); \
	          for (i = 1; i <= 4; i++) printf "synth: %-11s %6d\n", cell[i], count[cell[i]] }' \
	    $(FLOW_DIR)/synth_stat.txt

# Per-unit counts of the image, from a synthesis that keeps the hierarchy
synth-units:
	@mkdir -p $(FLOW_DIR)
	$(STAGE) --stamp $(FLOW_DIR)/units.stamp \
	    --inputs rtl/files.f $(RTL_FILES) scripts/unit_counts.py \
	    --outputs $(FLOW_DIR)/units_stat.txt $(FLOW_DIR)/units.txt -- \
	    'yosys -q -l $(FLOW_DIR)/units.log -p "read_verilog $(RTL_FILES); \
	        synth_ecp5 -top fdf_top -nowidelut -cmp2softlogic -noflatten; \
	        tee -q -o $(FLOW_DIR)/units_stat.txt stat" && \
	    python3 scripts/unit_counts.py $(FLOW_DIR)/units_stat.txt > $(FLOW_DIR)/units.txt'
	@tail -n 1 $(FLOW_DIR)/units.txt

# ----------------------------------------------------------------------------
# Pins and packing
# ----------------------------------------------------------------------------
pin-check: synth
	python3 scripts/check_lpf.py --top rtl/fdf_top.v --netlist $(FLOW_DIR)/fdf_top.json

# Warnings are errors here, because nextpnr drops a FREQUENCY on an unknown
# net with only a warning.
pack: synth pin-check
	$(STAGE) --stamp $(FLOW_DIR)/pack.stamp \
	    --inputs $(FLOW_DIR)/fdf_top.json $(FLOW_LPF) \
	    --outputs $(FLOW_DIR)/pack.log -- \
	    nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_DIR)/fdf_top.json --lpf $(FLOW_LPF) \
	    --pack-only --Werror -q -l $(FLOW_DIR)/pack.log

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# The heap placer is used because the static placer never finishes on this
# image. Its block RAM overlap stops falling at 24 %, and it has no iteration
# limit. One thread per run. nextpnr exits with an error when a clock or
# hold fails.
FLOW_PLACER := --placer heap --threads 1

pnr-seed-%: synth pin-check
	$(STAGE) --stamp $(FLOW_DIR)/pnr_seed$*.stamp \
	    --inputs $(FLOW_DIR)/fdf_top.json $(FLOW_LPF) \
	    --outputs $(FLOW_DIR)/pnr_seed$*.json $(FLOW_DIR)/pnr_seed$*.config $(FLOW_DIR)/pnr_seed$*.svg -- \
	    rm -f $(FLOW_DIR)/pnr_seed$*.json $(FLOW_DIR)/pnr_seed$*.config $(FLOW_DIR)/pnr_seed$*.svg \&\& \
	    nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_DIR)/fdf_top.json --lpf $(FLOW_LPF) \
	    $(FLOW_PLACER) --seed $* \
	    --report $(FLOW_DIR)/pnr_seed$*.json --detailed-timing-report \
	    --placed-svg $(FLOW_DIR)/pnr_seed$*.svg \
	    --textcfg $(FLOW_DIR)/pnr_seed$*.config \
	    -q -l $(FLOW_DIR)/pnr_seed$*.log

pnr: pnr-seed-$(FLOW_SEED)
	$(STAGE) --stamp $(FLOW_DIR)/bitstream.stamp \
	    --inputs $(FLOW_DIR)/pnr_seed$(FLOW_SEED).config \
	    --outputs $(FLOW_DIR)/fdf_top.bit -- \
	    ecppack --compress --input $(FLOW_DIR)/pnr_seed$(FLOW_SEED).config --bit $(FLOW_DIR)/fdf_top.bit

# Seeds run side by side, one core each. Every seed must leave a report, the
# committed seed must pass, and so must at least one of the others.
pnr-seeds: synth pin-check
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j4 $(addprefix pnr-seed-,$(FLOW_SEEDS))
	python3 scripts/check_timing.py --lpf $(FLOW_LPF) --others-needed 1 \
	    $(foreach seed,$(FLOW_SEED) $(filter-out $(FLOW_SEED),$(FLOW_SEEDS)), \
	        --run $(FLOW_DIR)/pnr_seed$(seed).json $(FLOW_DIR)/pnr_seed$(seed).log)

placement:
	$(STAGE) --stamp $(FLOW_DIR)/placement.stamp \
	    --inputs $(FLOW_DIR)/pnr_seed$(FLOW_SEED).svg flow/placement.sh \
	    --outputs $(FLOW_DIR)/placement.png -- \
	    sh flow/placement.sh $(FLOW_DIR)/pnr_seed$(FLOW_SEED).svg $(FLOW_DIR)/placement.png

# ----------------------------------------------------------------------------
# Timing and crossing checks
# ----------------------------------------------------------------------------
# A failed clock stops nextpnr and the bitstream, so the checks below run
# whatever pnr returns and give the verdict on the report it left.
timing-check:
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pnr
	python3 scripts/check_timing.py --lpf $(FLOW_LPF) \
	    --run $(FLOW_DIR)/pnr_seed$(FLOW_SEED).json $(FLOW_DIR)/pnr_seed$(FLOW_SEED).log; \
	timing=$$?; \
	python3 scripts/check_crossings.py --report $(FLOW_DIR)/pnr_seed$(FLOW_SEED).json; \
	crossings=$$?; \
	test $$timing -eq 0 -a $$crossings -eq 0

timing-selftest:
	python3 scripts/check_timing.py --selftest
	python3 scripts/check_crossings.py --selftest

# ----------------------------------------------------------------------------
# Out-of-context unit timing
# ----------------------------------------------------------------------------
# make ooc-<module> OOC_CLOCKS="<clock port>:<MHz> ..."
# Targets are about a third above the unit's clock: pix 100, rx 173, eth and
# mem 167.
OOC_DIR   := $(FLOW_DIR)/ooc
OOC_SYNTH  = synth_ecp5 -top $* -nowidelut -cmp2softlogic -json $(OOC_DIR)/$*.json

ooc-%:
	@test -n "$(OOC_CLOCKS)" || { echo "ooc: give OOC_CLOCKS=\"<port>:<MHz> ...\""; exit 1; }
	@mkdir -p $(OOC_DIR)
	printf '%s\n' $(foreach clock,$(OOC_CLOCKS), \
	    'ctx.addClock("$(word 1,$(subst :, ,$(clock)))", $(word 2,$(subst :, ,$(clock))))') \
	    > $(OOC_DIR)/$*_clocks.py.new
	cmp -s $(OOC_DIR)/$*_clocks.py.new $(OOC_DIR)/$*_clocks.py || cp $(OOC_DIR)/$*_clocks.py.new $(OOC_DIR)/$*_clocks.py
	$(STAGE) --stamp $(OOC_DIR)/$*.synth.stamp \
	    --inputs rtl/files.f $(RTL_FILES) \
	    --outputs $(OOC_DIR)/$*.json -- \
	    'yosys -q -l $(OOC_DIR)/$*.synth.log -p "read_verilog $(RTL_FILES); $(OOC_SYNTH)"'
	-$(STAGE) --stamp $(OOC_DIR)/$*.pnr.stamp \
	    --inputs $(OOC_DIR)/$*.json $(OOC_DIR)/$*_clocks.py \
	    --outputs $(OOC_DIR)/$*_report.json -- \
	    rm -f $(OOC_DIR)/$*_report.json \&\& \
	    nextpnr-ecp5 $(FLOW_DEVICE) --out-of-context --json $(OOC_DIR)/$*.json \
	    --pre-pack $(OOC_DIR)/$*_clocks.py $(FLOW_PLACER) --seed 1 \
	    --report $(OOC_DIR)/$*_report.json -q -l $(OOC_DIR)/$*.pnr.log
	python3 scripts/check_timing.py --clocks $(OOC_CLOCKS) \
	    --run $(OOC_DIR)/$*_report.json $(OOC_DIR)/$*.pnr.log

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
ECP5_CELLS := /usr/local/share/yosys/ecp5/cells_bb.v

lint:
	verilator --lint-only -Wall --top-module fdf_top flow/ecp5_cells.vlt $(ECP5_CELLS) $(RTL_FILES)
