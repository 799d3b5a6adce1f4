# ============================================================================
# Makefile  feature path lint, smoke test and out-of-context timing
# ============================================================================

ROOT  := ../..
BUILD := $(ROOT)/build/feature

RTL := $(ROOT)/rtl/feature/fdf_feature.v \
       $(ROOT)/rtl/feature/fdf_feature_fine.v \
       $(ROOT)/rtl/feature/fdf_feature_engine.v \
       $(ROOT)/rtl/feature/fdf_feature_classifier.v \
       $(ROOT)/rtl/feature/fdf_feature_fifo.v \
       $(ROOT)/rtl/feature/fdf_feature_ram.v \
       $(ROOT)/rtl/stripe/fdf_slot_tracker.v \
       $(ROOT)/rtl/labeler/fdf_labeler.v \
       $(ROOT)/rtl/labeler/fdf_labeler_merge.v \
       $(ROOT)/rtl/labeler/fdf_labeler_ram.v

MODEL := $(filter-out %/main.cpp,$(wildcard $(ROOT)/model/src/*.cpp))

NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
           --placer static --freq 100 --threads 3 --seed 1

.PHONY: all lint sim fail deep ooc clean

all: lint sim fail deep

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall --top-module fdf_feature $(RTL)

# ----------------------------------------------------------------------------
# Smoke test against the model stripe, and with one expected value wrong
# ----------------------------------------------------------------------------
$(BUILD)/smoke/Vfdf_feature: $(RTL) feature_driver.cpp $(MODEL)
	mkdir -p $(BUILD)/smoke
	verilator --cc --exe --build -j 3 -O2 --public-flat-rw --top-module fdf_feature -Mdir $(BUILD)/smoke \
	    -CFLAGS "-std=c++17 -O2 -I$(abspath $(ROOT))/model/include -I$(abspath $(ROOT))/model/src" \
	    $(RTL) $(abspath feature_driver.cpp) $(abspath $(MODEL))

sim: $(BUILD)/smoke/Vfdf_feature
	$< | tee $(BUILD)/feature_smoke.log
	grep -q '^PASS: feature_smoke' $(BUILD)/feature_smoke.log

fail: $(BUILD)/smoke/Vfdf_feature
	$< +wrong=1 | tee $(BUILD)/feature_smoke_fail.log; true
	grep -q '^FAIL: feature_smoke' $(BUILD)/feature_smoke_fail.log

# Arms on the left of the fishbone spine leave old labels more than one
# parent link from their root. The model calls them stale, and the unit
# must answer them deep.
deep: $(BUILD)/smoke/Vfdf_feature
	$< +deep=1 | tee $(BUILD)/feature_smoke_deep.log
	grep -q '^PASS: feature_smoke' $(BUILD)/feature_smoke_deep.log

# ----------------------------------------------------------------------------
# Out-of-context synthesis, place and route at 100 MHz
# ----------------------------------------------------------------------------
ooc: $(BUILD)/fdf_feature_report.json

$(BUILD)/fdf_feature.json: $(RTL) fdf_feature_ooc.v
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/fdf_feature_synth.log \
	    -p "read_verilog $^; synth_ecp5 -top fdf_feature_ooc -nowidelut -cmp2softlogic -json $@; tee -q -o $(BUILD)/fdf_feature_stat.txt stat"

$(BUILD)/fdf_feature_report.json: $(BUILD)/fdf_feature.json
	$(NEXTPNR) --json $< --report $@ -l $(BUILD)/fdf_feature_pnr.log

clean:
	rm -rf $(BUILD)/smoke $(BUILD)/feature_smoke* $(BUILD)/fdf_feature*
