# ============================================================================
# Makefile  stitch and record builder unit testbench
# ============================================================================
ROOT        := ../..
BUILD       := $(abspath $(ROOT)/build/unit_stitch)
MODEL_BUILD := $(abspath $(ROOT)/build/model)

RTL_NAMES := fdf_stitch.v fdf_stitch_record.v fdf_stitch_fifo.v
RTL       := $(addprefix $(abspath $(ROOT)/rtl/stitch)/,$(RTL_NAMES))

MODEL_OBJECTS := $(MODEL_BUILD)/obj/labeler.o $(MODEL_BUILD)/obj/stitch.o

CXXFLAGS := -std=c++17 -O2 -I$(abspath $(ROOT)/model/include)

VERILATOR_JOBS ?= 2
VERILATOR := verilator --cc --exe --build -j $(VERILATOR_JOBS) -O2 --top-module fdf_stitch -Wno-fatal -CFLAGS "$(CXXFLAGS)"

RUN_TIMEOUT := 120

SHELL := /bin/bash

.PHONY: all test fault model clean

all: test

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C $(ROOT)/model -j3 all

$(BUILD)/obj/stitch_bench: $(RTL) stitch_bench.cpp $(MODEL_OBJECTS)
	mkdir -p $(BUILD)/obj
	$(VERILATOR) -Mdir $(BUILD)/obj -o stitch_bench $(RTL) $(abspath stitch_bench.cpp) $(MODEL_OBJECTS) \
	    > $(BUILD)/build.log

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------
# The bench prints the tally line and exits non-zero on any failure. A crash
# or a time-out also fails, because the exit status is kept.
test: model
	$(MAKE) $(BUILD)/obj/stitch_bench
	timeout $(RUN_TIMEOUT) $(BUILD)/obj/stitch_bench > $(BUILD)/test.log 2>&1; \
	    status=$$?; cat $(BUILD)/test.log; \
	    grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/test.log && [ $$status -eq 0 ]

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# A copy of the stitch joins the right label of the previous row with the
# left label of this row from the current row instead (pair 3 of the
# boundary contacts). The target passes only if the bench then fails.
FAULT := $(BUILD)/fault

fault: model
	mkdir -p $(FAULT)/obj
	cp $(RTL) $(FAULT)/
	sed -i 's/contact_pair == 2.d2 ? previous_right\[contact_boundary\] :/contact_pair == 2'"'"'d2 ? ref_right[contact_boundary] :/' \
	    $(FAULT)/fdf_stitch.v
	! cmp -s $(FAULT)/fdf_stitch.v $(ROOT)/rtl/stitch/fdf_stitch.v
	$(VERILATOR) -Mdir $(FAULT)/obj -o stitch_bench $(addprefix $(FAULT)/,$(RTL_NAMES)) \
	    $(abspath stitch_bench.cpp) $(MODEL_OBJECTS) > $(FAULT)/build.log
	timeout $(RUN_TIMEOUT) $(FAULT)/obj/stitch_bench > $(FAULT)/test.log 2>&1; \
	    status=$$?; cat $(FAULT)/test.log; \
	    [ $$status -eq 1 ] && grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(FAULT)/test.log
	@echo "fault: planted contact fault caught"

clean:
	rm -rf $(BUILD)
