# ============================================================================
# Makefile  Ethernet host port unit testbench
# ============================================================================
ROOT  := ../..
BUILD := $(abspath $(ROOT)/build/unit_eth)

RTL    := $(wildcard $(ROOT)/rtl/eth/*.v) $(wildcard $(ROOT)/rtl/common/*.v) $(ROOT)/rtl/fdf_regfile.v
MODELS := $(ROOT)/tb/models/DELAYG.v $(ROOT)/tb/models/IDDRX1F.v $(ROOT)/tb/models/ODDRX1F.v
TOP    := eth_unit_top.v

VERILATOR_JOBS ?= 3
VERILATOR      := verilator --cc --exe --build -j $(VERILATOR_JOBS) -O2 --top-module eth_unit_top -Wno-fatal \
                  -CFLAGS "-std=c++17 -O2"

RUN_TIMEOUT := 600

SHELL := /bin/bash

.PHONY: all test fault fault_hold counters counters_fault clean

all: test

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
$(BUILD)/obj/eth_bench: $(RTL) $(MODELS) $(TOP) eth_harness.cpp
	mkdir -p $(BUILD)/obj
	$(VERILATOR) -Mdir $(BUILD)/obj -o eth_bench $(TOP) $(RTL) $(MODELS) $(abspath eth_harness.cpp)

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------
# The harness prints the tally line and exits non-zero on any failure. A
# crash or a time-out also fails, because the exit status is kept.
test: $(BUILD)/obj/eth_bench counters
	timeout $(RUN_TIMEOUT) $(BUILD)/obj/eth_bench | tee $(BUILD)/test.log; \
	    status=$${PIPESTATUS[0]}; \
	    grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/test.log && [ $$status -eq 0 ]

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# A copy of the frame builder puts at most 31 records into a frame instead
# of 32. The target passes only if record_batching, which passes on the
# RTL, fails on the copy.
FAULT      := $(BUILD)/fault
FAULT_RTL  := $(filter-out %/eth_tx_frame.v,$(RTL)) $(FAULT)/eth_tx_frame.v
FAULT_TEST := record_batching

$(FAULT)/eth_tx_frame.v: $(ROOT)/rtl/eth/eth_tx_frame.v
	mkdir -p $(FAULT)
	sed "s/RECORDS_PER_FRAME = 6'd32/RECORDS_PER_FRAME = 6'd31/" $< > $@
	! cmp -s $< $@

$(FAULT)/obj/eth_bench: $(FAULT_RTL) $(MODELS) $(TOP) eth_harness.cpp
	mkdir -p $(FAULT)/obj
	$(VERILATOR) -Mdir $(FAULT)/obj -o eth_bench $(TOP) $(FAULT_RTL) $(MODELS) $(abspath eth_harness.cpp)

fault: $(BUILD)/obj/eth_bench $(FAULT)/obj/eth_bench
	ETH_TEST=$(FAULT_TEST) timeout $(RUN_TIMEOUT) $(BUILD)/obj/eth_bench
	ETH_TEST=$(FAULT_TEST) timeout $(RUN_TIMEOUT) $(FAULT)/obj/eth_bench > $(FAULT)/test.log; \
	    status=$$?; cat $(FAULT)/test.log; \
	    [ $$status -eq 1 ] && grep -Eq '^0 passed, 1 failed$$' $(FAULT)/test.log

# A copy of the record queue that never holds a record back drops the
# records of a burst with a binding. The target passes only if the burst
# test stops on the queue's own check of such drops.
HOLD       := $(BUILD)/hold
HOLD_RTL   := $(filter-out %/eth_record_queue.v,$(RTL)) $(HOLD)/eth_record_queue.v
HOLD_CHECK := eth_record_queue: defect record of line

$(HOLD)/eth_record_queue.v: $(ROOT)/rtl/eth/eth_record_queue.v
	mkdir -p $(HOLD)
	sed 's/^    assign rec_ready = .*;$$/    assign rec_ready = ~pix_rst;/' $< > $@
	! cmp -s $< $@

$(HOLD)/obj/eth_bench: $(HOLD_RTL) $(MODELS) $(TOP) eth_harness.cpp
	mkdir -p $(HOLD)/obj
	$(VERILATOR) -Mdir $(HOLD)/obj -o eth_bench $(TOP) $(HOLD_RTL) $(MODELS) $(abspath eth_harness.cpp)

fault_hold: $(HOLD)/obj/eth_bench
	ETH_TEST=record_burst timeout $(RUN_TIMEOUT) $(HOLD)/obj/eth_bench > $(HOLD)/test.log 2>&1; \
	    status=$$?; cat $(HOLD)/test.log; \
	    [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '$(HOLD_CHECK)' $(HOLD)/test.log

# ----------------------------------------------------------------------------
# Register file counters against an event count
# ----------------------------------------------------------------------------
IVERILOG := iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array
COUNTERS := $(ROOT)/rtl/fdf_regfile.v $(ROOT)/rtl/common/fdf_sync_bits.v

$(BUILD)/counters.vvp: tb_regfile_counters.v $(COUNTERS)
	mkdir -p $(BUILD)
	$(IVERILOG) -o $@ $^

counters: $(BUILD)/counters.vvp
	vvp -n $< | tee $(BUILD)/counters.log
	grep -q '^PASS: regfile_counters' $(BUILD)/counters.log

# A copy in which a clear writes neither RAM must fail.
$(FAULT)/fdf_regfile.v: $(ROOT)/rtl/fdf_regfile.v
	mkdir -p $(FAULT)
	sed 's/ram_write     = stage_valid || clear_write;/ram_write     = stage_valid;/' $< > $@
	! cmp -s $< $@

$(FAULT)/counters.vvp: tb_regfile_counters.v $(FAULT)/fdf_regfile.v $(ROOT)/rtl/common/fdf_sync_bits.v
	$(IVERILOG) -o $@ $^

counters_fault: $(FAULT)/counters.vvp
	vvp -n $< > $(FAULT)/counters.log; cat $(FAULT)/counters.log
	grep -q '^FAIL: regfile_counters' $(FAULT)/counters.log

clean:
	rm -rf $(BUILD)
