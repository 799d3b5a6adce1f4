# ============================================================================
# Makefile  labeler core unit testbench, feature and blob instances
# ============================================================================
ROOT        := ../..
BUILD       := $(abspath $(ROOT)/build/unit_labeler)
MODEL_BUILD := $(abspath $(ROOT)/build/model)

RTL_NAMES := fdf_labeler.v fdf_labeler_merge.v fdf_labeler_merge_refs.v fdf_labeler_ram.v
RTL       := $(addprefix $(abspath $(ROOT)/rtl/labeler)/,$(RTL_NAMES))

MODEL_OBJECTS := $(MODEL_BUILD)/obj/labeler.o

CXXFLAGS := -std=c++17 -O2 -I$(abspath $(ROOT)/model/include)

# ----------------------------------------------------------------------------
# Instances as the product uses them
# ----------------------------------------------------------------------------
PARAMS_feature  := -GFIRST_COLUMN=4 -GLAST_COLUMN=539 -GQUARANTINE=48 '-GSTATISTICS="none"' -GSTAT_WIDTH=1
PARAMS_blob     := -GFIRST_COLUMN=16 -GLAST_COLUMN=527 -GQUARANTINE=42 '-GSTATISTICS="blob"' -GSTAT_WIDTH=137
DEFINES_feature :=
DEFINES_blob    := -DINSTANCE_BLOB

INSTANCES := feature blob

VERILATOR_JOBS ?= 3
VERILATOR = verilator --cc --exe --build -j $(VERILATOR_JOBS) -O2 --top-module fdf_labeler -Wno-fatal \
            $(PARAMS_$(1)) -CFLAGS "$(CXXFLAGS) $(DEFINES_$(1))"

RUN_TIMEOUT := 120

SHELL := /bin/bash

.PHONY: all test fault fault-record-take fault-pending model clean

all: test

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C $(ROOT)/model -j3 all

$(BUILD)/%/labeler_bench: $(RTL) labeler_bench.cpp $(MODEL_OBJECTS)
	mkdir -p $(BUILD)/$*
	$(call VERILATOR,$*) -Mdir $(BUILD)/$* -o labeler_bench $(RTL) $(abspath labeler_bench.cpp) \
	    $(MODEL_OBJECTS) > $(BUILD)/$*_build.log

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------
# Each instance prints its own tally. A crash, a time-out or a missing tally
# counts as one more failure.
test: model
	$(MAKE) $(addprefix $(BUILD)/,$(addsuffix /labeler_bench,$(INSTANCES)))
	@passed=0; failed=0; \
	for instance in $(INSTANCES); do \
	    timeout $(RUN_TIMEOUT) $(BUILD)/$$instance/labeler_bench > $(BUILD)/$$instance.log 2>&1; \
	    status=$$?; \
	    cat $(BUILD)/$$instance.log; \
	    tally=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/$$instance.log | tail -1); \
	    if [ -z "$$tally" ]; then \
	        echo "FAIL  $$instance: no tally, exit status $$status"; failed=$$((failed + 1)); \
	    else \
	        passed=$$((passed + $${tally%% *})); \
	        count=$${tally#*, }; failed=$$((failed + $${count%% *})); \
	        if [ $$status -ne 0 ] && [ "$${count%% *}" = 0 ]; then \
	            echo "FAIL  $$instance: exit status $$status"; failed=$$((failed + 1)); \
	        fi; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# A copy of the core sets the edge flag at the first active column only, so
# regions that touch the last column close without it. The target passes
# only if the feature instance then reports failures.
FAULT := $(BUILD)/fault

fault: model
	mkdir -p $(FAULT)/obj
	cp $(RTL) $(FAULT)/
	sed -i 's/input_column == FIRST_ACTIVE || input_column == LAST_ACTIVE/input_column == FIRST_ACTIVE/' \
	    $(FAULT)/fdf_labeler.v
	! cmp -s $(FAULT)/fdf_labeler.v $(ROOT)/rtl/labeler/fdf_labeler.v
	$(call VERILATOR,feature) -Mdir $(FAULT)/obj -o labeler_bench $(addprefix $(FAULT)/,$(RTL_NAMES)) \
	    $(abspath labeler_bench.cpp) $(MODEL_OBJECTS) > $(FAULT)/build.log
	timeout $(RUN_TIMEOUT) $(FAULT)/obj/labeler_bench > $(FAULT)/test.log 2>&1; \
	    status=$$?; cat $(FAULT)/test.log; \
	    [ $$status -eq 1 ] && grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(FAULT)/test.log
	@echo "fault: planted edge flag fault caught"

# A second copy reads the record of a root without A (east_taken), so the
# word that collides with the write-back of slot c-2 is used. The target
# passes only if the blob instance then fails the counterexample case.
RECORD_FAULT := $(BUILD)/fault_record_take
RECORD_CASE  := statistics read without the take of A

fault-record-take: model
	mkdir -p $(RECORD_FAULT)/obj
	cp $(RTL) $(RECORD_FAULT)/
	sed -i 's/wire take_east   = east_take || east_taken;/wire take_east   = east_take;/' \
	    $(RECORD_FAULT)/fdf_labeler.v
	! cmp -s $(RECORD_FAULT)/fdf_labeler.v $(ROOT)/rtl/labeler/fdf_labeler.v
	$(call VERILATOR,blob) -Mdir $(RECORD_FAULT)/obj -o labeler_bench $(addprefix $(RECORD_FAULT)/,$(RTL_NAMES)) \
	    $(abspath labeler_bench.cpp) $(MODEL_OBJECTS) > $(RECORD_FAULT)/build.log
	timeout $(RUN_TIMEOUT) $(RECORD_FAULT)/obj/labeler_bench '+case=$(RECORD_CASE)' > $(RECORD_FAULT)/test.log 2>&1; \
	    status=$$?; cat $(RECORD_FAULT)/test.log; \
	    [ $$status -eq 1 ] && grep -Eq '^0 passed, 1 failed$$' $(RECORD_FAULT)/test.log
	@echo "fault-record-take: statistics read without A caught"

# A third copy drops forward P, so the equivalence word read in the cycle of
# the delayed write of slot c-4 is used as read. The target passes only if
# the blob instance then fails the counterexample case of that read.
PENDING_FAULT := $(BUILD)/fault_pending
PENDING_CASE  := equivalence read in the cycle of the delayed write

fault-pending: model
	mkdir -p $(PENDING_FAULT)/obj
	cp $(RTL) $(PENDING_FAULT)/
	sed -i "s/wire       final_pending  = pending_write && above_final_4 == pending_address;/wire       final_pending  = 1'b0;/" \
	    $(PENDING_FAULT)/fdf_labeler.v
	! cmp -s $(PENDING_FAULT)/fdf_labeler.v $(ROOT)/rtl/labeler/fdf_labeler.v
	$(call VERILATOR,blob) -Mdir $(PENDING_FAULT)/obj -o labeler_bench $(addprefix $(PENDING_FAULT)/,$(RTL_NAMES)) \
	    $(abspath labeler_bench.cpp) $(MODEL_OBJECTS) > $(PENDING_FAULT)/build.log
	timeout $(RUN_TIMEOUT) $(PENDING_FAULT)/obj/labeler_bench '+case=$(PENDING_CASE)' > $(PENDING_FAULT)/test.log 2>&1; \
	    status=$$?; cat $(PENDING_FAULT)/test.log; \
	    [ $$status -eq 1 ] && grep -Eq '^0 passed, 1 failed$$' $(PENDING_FAULT)/test.log
	@echo "fault-pending: equivalence read without P caught"

clean:
	rm -rf $(BUILD)
