# ============================================================================
# Makefile  stitch lint, smoke test, soak runs and out-of-context timing
# ============================================================================

ROOT  := ../..
BUILD := $(ROOT)/build/stitch_rtl

RTL := $(ROOT)/rtl/stitch/fdf_stitch_fifo.v $(ROOT)/rtl/stitch/fdf_stitch_record.v \
       $(ROOT)/rtl/stitch/fdf_stitch.v

MODEL    := $(ROOT)/model/src/stitch.cpp $(ROOT)/model/src/labeler.cpp
DRIVER   := $(BUILD)/stitch_driver
TESTBENCH := $(BUILD)/tb_stitch_smoke.vvp

NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
           --placer static --freq 100 --threads 3

SEEDS := 1 2 3 4

.PHONY: all lint sim fail soak ooc clean

all: lint sim fail

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall --top-module fdf_stitch $(RTL)

# ----------------------------------------------------------------------------
# Model driver and testbench
# ----------------------------------------------------------------------------
$(DRIVER): stitch_driver.cpp $(MODEL)
	mkdir -p $(BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -Werror -I$(ROOT)/model/include $^ -o $@

$(TESTBENCH): tb_stitch_smoke.v $(RTL)
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array -o $@ -s tb_stitch_smoke $^

$(BUILD)/smoke.txt: $(DRIVER)
	$(DRIVER) smoke $@ $(BUILD)/smoke_expected.txt

# ----------------------------------------------------------------------------
# Smoke test, and the same test with one expected byte wrong
# ----------------------------------------------------------------------------
sim: $(TESTBENCH) $(BUILD)/smoke.txt
	vvp -n $(TESTBENCH) +stimulus=$(BUILD)/smoke.txt +expected=$(BUILD)/smoke_expected.txt \
	    | tee $(BUILD)/smoke.log
	grep -q '^PASS: stitch_smoke' $(BUILD)/smoke.log
	! grep -q 'ERROR' $(BUILD)/smoke.log

fail: $(TESTBENCH) $(BUILD)/smoke.txt
	vvp -n $(TESTBENCH) +stimulus=$(BUILD)/smoke.txt +expected=$(BUILD)/smoke_expected.txt \
	    +break_byte=11 | tee $(BUILD)/smoke_fail.log
	grep -q '^FAIL: stitch_smoke' $(BUILD)/smoke_fail.log

# ----------------------------------------------------------------------------
# Soak runs: random boundary blobs with a pix reset, and a full node table
# ----------------------------------------------------------------------------
soak: $(TESTBENCH) $(DRIVER)
	for seed in $(SEEDS); do \
	    $(DRIVER) random $(BUILD)/random_$$seed.txt $(BUILD)/random_$$seed.expected $$seed 400 && \
	    timeout 600 vvp -n $(TESTBENCH) +stimulus=$(BUILD)/random_$$seed.txt \
	        +expected=$(BUILD)/random_$$seed.expected +stall=20 > $(BUILD)/random_$$seed.log && \
	    grep -q '^PASS: stitch_smoke' $(BUILD)/random_$$seed.log && \
	    ! grep -q 'ERROR' $(BUILD)/random_$$seed.log || exit 1; \
	done
	$(DRIVER) victims $(BUILD)/victims.txt $(BUILD)/victims.expected 3
	timeout 600 vvp -n $(TESTBENCH) +stimulus=$(BUILD)/victims.txt +expected=$(BUILD)/victims.expected \
	    +stall=20 > $(BUILD)/victims.log
	grep -q '^PASS: stitch_smoke' $(BUILD)/victims.log
	! grep -q 'ERROR' $(BUILD)/victims.log
	grep -h -E '^(PASS|FAIL)' $(BUILD)/random_*.log $(BUILD)/victims.log

# ----------------------------------------------------------------------------
# Out-of-context synthesis and place and route at 100 MHz
# ----------------------------------------------------------------------------
$(BUILD)/fdf_stitch.json: $(RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log \
	    -p "read_verilog $^; synth_ecp5 -top fdf_stitch -nowidelut -cmp2softlogic -json $@; tee -q -o $(BUILD)/synth_stat.txt stat"

# Every seed must report the clock as passing, so a crash or a missing
# report fails as well.
ooc: $(BUILD)/fdf_stitch.json
	grep -E 'LUT4|CCU2C|DPR16X4|TRELLIS_FF|DP16KD' $(BUILD)/synth_stat.txt
	for seed in $(SEEDS); do \
	    $(NEXTPNR) --seed $$seed --json $< --report $(BUILD)/pnr_seed$$seed.json \
	        -l $(BUILD)/pnr_seed$$seed.log > /dev/null 2>&1; \
	    grep 'Max frequency' $(BUILD)/pnr_seed$$seed.log | tail -1; \
	done
	for seed in $(SEEDS); do \
	    grep -q "pix_clk'.*PASS at 100.00 MHz" $(BUILD)/pnr_seed$$seed.log || exit 1; \
	done

clean:
	rm -rf $(BUILD)
