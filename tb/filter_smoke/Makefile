# ============================================================================
# Makefile  filter lint, smoke test and out-of-context timing
# ============================================================================

ROOT  := ../..
BUILD := $(ROOT)/build/filter

RTL := $(ROOT)/rtl/stripe/fdf_filter.v $(ROOT)/rtl/stripe/fdf_slot_tracker.v

NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
           --placer static --freq 100 --threads 3 --seed 1

.PHONY: all lint sim fail ooc clean

all: lint sim fail

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall --top-module fdf_filter $(RTL)

# ----------------------------------------------------------------------------
# Smoke test, and the same test with one expected value wrong
# ----------------------------------------------------------------------------
$(BUILD)/filter_smoke.vvp: $(RTL) tb_filter_smoke.v
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -o $@ -s tb_filter_smoke $^

sim: $(BUILD)/filter_smoke.vvp
	vvp -n $< | tee $(BUILD)/filter_smoke.log
	grep -q '^PASS: filter_smoke' $(BUILD)/filter_smoke.log

fail: $(BUILD)/filter_smoke.vvp
	vvp -n $< +wrong=1 | tee $(BUILD)/filter_smoke_fail.log
	grep -q '^FAIL: filter_smoke' $(BUILD)/filter_smoke_fail.log

# ----------------------------------------------------------------------------
# Out-of-context synthesis, place and route at 100 MHz
# ----------------------------------------------------------------------------
ooc: $(BUILD)/fdf_filter_report.json

$(BUILD)/fdf_filter.json: $(RTL) fdf_filter_ooc.v
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/fdf_filter_synth.log \
	    -p "read_verilog $^; synth_ecp5 -top fdf_filter_ooc -nowidelut -cmp2softlogic -json $@; tee -q -o $(BUILD)/fdf_filter_stat.txt stat"

$(BUILD)/fdf_filter_report.json: $(BUILD)/fdf_filter.json
	$(NEXTPNR) --json $< --report $@ -l $(BUILD)/fdf_filter_pnr.log

clean:
	rm -f $(BUILD)/filter_smoke* $(BUILD)/fdf_filter*
