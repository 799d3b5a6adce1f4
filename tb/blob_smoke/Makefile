# ============================================================================
# Makefile  blob path lint, smoke test and out-of-context timing
# ============================================================================

ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/blob

RTL := $(wildcard $(ROOT)/rtl/blob/*.v) $(ROOT)/rtl/stripe/fdf_slot_tracker.v \
       $(wildcard $(ROOT)/rtl/labeler/*.v)

BENCH_RTL := $(RTL) $(ROOT)/rtl/stripe/fdf_filter.v $(abspath blob_bench.v)
MODEL_SRC := $(filter-out $(ROOT)/model/src/main.cpp,$(wildcard $(ROOT)/model/src/*.cpp))

VERILATOR := verilator --cc --exe --build -j 2 -Wall -Wno-fatal --top-module blob_bench \
             -CFLAGS "-std=c++17 -O1 -I$(ROOT)/model/include -I$(ROOT)/model/src -I$(ROOT)/model/tests"

SEED    ?= 1
SEEDS   := 1 2 3 4
NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
           --placer static --freq 100 --threads 1

.PHONY: all lint sim fail ooc ooc-standin ooc-seeds ooc-standin-seeds clean

all: lint sim fail

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall --top-module fdf_blob $(RTL)

# ----------------------------------------------------------------------------
# Smoke test against the stripe model, and once with a wrong expected value
# ----------------------------------------------------------------------------
$(BUILD)/obj/Vblob_bench: $(BENCH_RTL) blob_driver.cpp $(MODEL_SRC)
	mkdir -p $(BUILD)
	$(VERILATOR) -Mdir $(BUILD)/obj $(BENCH_RTL) $(abspath blob_driver.cpp) $(MODEL_SRC) \
	    > $(BUILD)/smoke_build.log

sim: $(BUILD)/obj/Vblob_bench
	$< | tee $(BUILD)/smoke.log
	grep -q '^PASS: blob_smoke' $(BUILD)/smoke.log

fail: $(BUILD)/obj/Vblob_bench
	-$< --wrong > $(BUILD)/smoke_wrong.log
	grep -q '^FAIL: blob_smoke' $(BUILD)/smoke_wrong.log
	@grep -m 1 '^error:' $(BUILD)/smoke_wrong.log
	@echo "fail: wrong expected threshold caught"

# ----------------------------------------------------------------------------
# Out-of-context synthesis, place and route at 100 MHz
# ----------------------------------------------------------------------------
# ooc times the unit with the labeler core on SEED, ooc-standin without it.
# The -seeds targets place seeds 1 to 4, two at a time with one thread each,
# and fail when any seed misses 100 MHz.
OWN_RTL := $(wildcard $(ROOT)/rtl/blob/*.v) $(ROOT)/rtl/stripe/fdf_slot_tracker.v

ooc: $(BUILD)/fdf_blob_report_s$(SEED).json
ooc-standin: $(BUILD)/fdf_blob_standin_report_s$(SEED).json

ooc-seeds: $(BUILD)/fdf_blob.json
	-$(MAKE) -k -j2 $(foreach seed,$(SEEDS),$(BUILD)/fdf_blob_report_s$(seed).json)
	@failed=0; for seed in $(SEEDS); do \
	    last=$$(grep 'Max frequency' $(BUILD)/fdf_blob_pnr_s$$seed.log | tail -1); \
	    echo "seed $$seed: $$last"; \
	    case "$$last" in *PASS*) ;; *) failed=1 ;; esac; \
	done; [ $$failed -eq 0 ]

ooc-standin-seeds: $(BUILD)/fdf_blob_standin.json
	-$(MAKE) -k -j2 $(foreach seed,$(SEEDS),$(BUILD)/fdf_blob_standin_report_s$(seed).json)
	@failed=0; for seed in $(SEEDS); do \
	    last=$$(grep 'Max frequency' $(BUILD)/fdf_blob_standin_pnr_s$$seed.log | tail -1); \
	    echo "seed $$seed: $$last"; \
	    case "$$last" in *PASS*) ;; *) failed=1 ;; esac; \
	done; [ $$failed -eq 0 ]

$(BUILD)/fdf_blob.json: $(RTL) fdf_blob_ooc.v
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/fdf_blob_synth.log \
	    -p "read_verilog $^; synth_ecp5 -top fdf_blob_ooc -nowidelut -cmp2softlogic -json $@; tee -q -o $(BUILD)/fdf_blob_stat.txt stat"

$(BUILD)/fdf_blob_standin.json: $(OWN_RTL) labeler_standin.v fdf_blob_ooc.v
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/fdf_blob_standin_synth.log \
	    -p "read_verilog $^; synth_ecp5 -top fdf_blob_ooc -nowidelut -cmp2softlogic -json $@; tee -q -o $(BUILD)/fdf_blob_standin_stat.txt stat"

$(BUILD)/fdf_blob_report_s%.json: $(BUILD)/fdf_blob.json
	$(NEXTPNR) --seed $* --json $< --report $@ -l $(BUILD)/fdf_blob_pnr_s$*.log

$(BUILD)/fdf_blob_standin_report_s%.json: $(BUILD)/fdf_blob_standin.json
	$(NEXTPNR) --seed $* --json $< --report $@ -l $(BUILD)/fdf_blob_standin_pnr_s$*.log

clean:
	rm -rf $(BUILD)/obj $(BUILD)/smoke* $(BUILD)/fdf_blob*
