# ============================================================================
# Makefile  residual blob path unit testbench
# ============================================================================
ROOT        := $(abspath ../..)
BUILD       := $(ROOT)/build/unit_blob
MODEL_BUILD := $(ROOT)/build/model
SCENES      := $(ROOT)/tb/unit_feature

RTL_NAMES := blob/fdf_blob.v blob/fdf_blob_fifo.v blob/fdf_blob_near.v blob/fdf_blob_part.v \
             blob/fdf_blob_wait.v stripe/fdf_filter.v stripe/fdf_slot_tracker.v \
             feature/fdf_feature.v feature/fdf_feature_fine.v feature/fdf_feature_engine.v \
             feature/fdf_feature_classifier.v feature/fdf_feature_fifo.v feature/fdf_feature_ram.v \
             labeler/fdf_labeler.v labeler/fdf_labeler_merge.v labeler/fdf_labeler_merge_refs.v \
             labeler/fdf_labeler_ram.v
RTL       := $(addprefix $(ROOT)/rtl/,$(RTL_NAMES))
TOP       := $(abspath blob_unit_top.v)

MODEL_NAMES   := aligner blobs classify features filter labeler link pipeline ring score stitch swath
MODEL_OBJECTS := $(addprefix $(MODEL_BUILD)/obj/,$(addsuffix .o,$(MODEL_NAMES)))

BENCH    := blob_bench.cpp
HEADERS  := $(SCENES)/model_stripe.h $(SCENES)/scene.h
CXXFLAGS := -std=c++17 -O2 -I$(ROOT)/model/include -I$(ROOT)/model/src -I$(SCENES)

# Stripe 1 has neighbours on both sides, stripe 3 ends at the swath edge
STRIPES := 1 3

VERILATOR = verilator --cc --exe --build -j 2 -O2 --top-module blob_unit_top -GSTRIPE=$(1) -Wno-fatal \
            -CFLAGS "$(CXXFLAGS) -DBLOB_STRIPE=$(1)"

RUN_TIMEOUT := 150

SHELL := /bin/bash

.PHONY: all test fault fault-tie fault-oldest fault-lost fault-tag fault-hold fault-held fault-decision \
        fault-range fault-blank soak model clean

all: test

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C $(ROOT)/model -j3 all

$(BUILD)/stripe%/blob_bench: $(RTL) $(TOP) $(BENCH) $(HEADERS) $(MODEL_OBJECTS)
	mkdir -p $(BUILD)/stripe$*
	$(call VERILATOR,$*) -Mdir $(BUILD)/stripe$* -o blob_bench $(RTL) $(TOP) $(abspath $(BENCH)) \
	    $(MODEL_OBJECTS) > $(BUILD)/stripe$*_build.log 2>&1 || { tail -30 $(BUILD)/stripe$*_build.log; exit 1; }

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------
# Each stripe prints its own tally. A crash, a time-out or a missing tally
# counts as one more failure.
test: model
	$(MAKE) $(foreach stripe,$(STRIPES),$(BUILD)/stripe$(stripe)/blob_bench)
	@passed=0; failed=0; \
	for stripe in $(STRIPES); do \
	    echo "stripe $$stripe"; \
	    timeout $(RUN_TIMEOUT) $(BUILD)/stripe$$stripe/blob_bench > $(BUILD)/stripe$$stripe.log 2>&1; \
	    status=$$?; \
	    cat $(BUILD)/stripe$$stripe.log; \
	    tally=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/stripe$$stripe.log | tail -1); \
	    if [ -z "$$tally" ]; then \
	        echo "FAIL  stripe $$stripe: no tally, exit status $$status"; failed=$$((failed + 1)); \
	    else \
	        passed=$$((passed + $${tally%% *})); \
	        count=$${tally#*, }; failed=$$((failed + $${count%% *})); \
	        if [ $$status -ne 0 ] && [ "$${count%% *}" = 0 ]; then \
	            echo "FAIL  stripe $$stripe: exit status $$status"; failed=$$((failed + 1)); \
	        fi; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each fault edits a copy of one RTL file. The named case must pass on the
# RTL and fail on the copy.
define plant
	$(MAKE) $(BUILD)/stripe1/blob_bench
	mkdir -p $($(1)_FAULT)/obj
	cp $(RTL) $($(1)_FAULT)/
	sed -i $($(1)_EDIT) $($(1)_FAULT)/$($(1)_FILE)
	! cmp -s $($(1)_FAULT)/$($(1)_FILE) $(ROOT)/rtl/blob/$($(1)_FILE)
	$(call VERILATOR,1) -Mdir $($(1)_FAULT)/obj -o blob_bench $(addprefix $($(1)_FAULT)/,$(notdir $(RTL))) \
	    $(TOP) $(abspath $(BENCH)) $(MODEL_OBJECTS) > $($(1)_FAULT)/build.log 2>&1
	timeout $(RUN_TIMEOUT) $(BUILD)/stripe1/blob_bench --case="$($(1)_CASE)" > $($(1)_FAULT)/clean.log 2>&1; \
	    status=$$?; cat $($(1)_FAULT)/clean.log; \
	    [ $$status -eq 0 ] && grep -qx '1 passed, 0 failed' $($(1)_FAULT)/clean.log
	timeout $(RUN_TIMEOUT) $($(1)_FAULT)/obj/blob_bench --case="$($(1)_CASE)" > $($(1)_FAULT)/test.log 2>&1; \
	    status=$$?; cat $($(1)_FAULT)/test.log; \
	    [ $$status -eq 1 ] && grep -qx '0 passed, 1 failed' $($(1)_FAULT)/test.log
endef

fault: fault-tie fault-oldest fault-lost fault-tag fault-hold fault-held fault-decision fault-range \
       fault-blank

# The waiting store lets the higher class code win a tie of thresholds, so
# a part beside a bar and a serif takes the serif.
TIE_FAULT := $(BUILD)/fault
TIE_FILE  := fdf_blob_wait.v
TIE_EDIT  := 's/{limit_b, class_b} < {limit_a, class_a}/{limit_b, ~class_b} < {limit_a, ~class_a}/'
TIE_CASE  := blobs near two and three features

fault-tie: model
	$(call plant,TIE)
	@echo "fault-tie: planted tie fault caught"

# The survivor of a union takes the younger of the two top lines, so a U
# shape reports its oldest line too late.
OLDEST_FAULT := $(BUILD)/fault_oldest
OLDEST_FILE  := fdf_blob.v
OLDEST_EDIT  := 's/wrap_b : top_b < top_a/wrap_b : top_b > top_a/'
OLDEST_CASE  := blobs at core columns 16 and 527

fault-oldest: model
	$(call plant,OLDEST)
	@echo "fault-oldest: planted union fault caught"

# The part output keeps the first top line of a lost range, so parts lost
# later with an older top line fall outside the LOST message.
LOST_FAULT := $(BUILD)/fault_lost
LOST_FILE  := fdf_blob_part.v
LOST_EDIT  := 's/if (!lost || part_top_line < lost_top || other_swath)/if (!lost || other_swath)/'
LOST_CASE  := parts of one to three lines lost

fault-lost: model
	$(call plant,LOST)
	@echo "fault-lost: planted lost range fault caught"

# The part output takes the swath of a row's lost word from the newest
# swath of its register set, so the lines of a short swath are reported
# under the swath that follows it.
TAG_FAULT := $(BUILD)/fault_tag
TAG_FILE  := fdf_blob_part.v
TAG_EDIT  := 's/send_tag         <= row_loss_tag;/send_tag <= row_loss_set ? set_tag[9:5] : set_tag[4:0];/'
TAG_CASE  := parts lost at their close in a short swath

fault-tag: model
	$(call plant,TAG)
	@echo "fault-tag: planted lost word tag fault caught"

# The blob path never marks the set left behind as busy, so a set reopens
# while a part of its older swath waits behind a held stitch.
HOLD_FAULT := $(BUILD)/fault_hold
HOLD_FILE  := fdf_blob.v
HOLD_EDIT  := 's/set_clear <= !set_left;/set_clear <= 1'"'"'b1;/'
HOLD_CASE  := set reopened while a part of its older swath waits

fault-hold: model
	$(call plant,HOLD)
	@echo "fault-hold: planted register set hold fault caught"

# A part held back in the waiting store marks no later row, so the set of
# its swath reopens before the part has left.
HELD_FAULT := $(BUILD)/fault_held
HELD_FILE  := fdf_blob.v
HELD_EDIT  := 's/hold_rows <= 2'"'"'d2;/hold_rows <= 2'"'"'d0;/'
HELD_CASE  := set reopened while parts of its older swath are held back in the store, release 52

fault-held: model
	$(call plant,HELD)
	@echo "fault-held: planted held part mark fault caught"

# A part held back in the waiting store is written back as a waiting part,
# so it is looked up and settled again in every slot, and after 64 slots
# its close slot names a later row.
DECISION_FAULT := $(BUILD)/fault_decision
DECISION_FILE  := fdf_blob_wait.v
DECISION_EDIT  := -e 's/kept_held  <= settled;/kept_held  <= 1'"'"'b0;/' -e 's/^        if (settled)$$/        if (1'"'"'b0)/'
DECISION_CASE  := parts held back in the store for 70 slots

fault-decision: model
	$(call plant,DECISION)
	@echo "fault-decision: planted held decision fault caught"

# Every row counts toward the lag of the output rule, so parts settled
# behind a stitch that waits for the range of a link loss are given up.
RANGE_FAULT := $(BUILD)/fault_range
RANGE_FILE  := fdf_blob.v
RANGE_EDIT  := 's/record_uninspected <= slot_row \&\& !taken_inspected;/record_uninspected <= 1'"'"'b0;/'
RANGE_CASE  := parts settled behind a stitch held for the range

fault-range: model
	$(call plant,RANGE)
	@echo "fault-range: planted lag count fault caught"

# The rows that label the blank candidate rows after a loss count toward the
# lag, so parts stored up behind a stitch held by a full record queue are
# given up.
BLANK_FAULT := $(BUILD)/fault_blank
BLANK_FILE  := fdf_blob.v
BLANK_EDIT  := 's/row_uninspected  <= context_uninspected || (context_due \&\& context_row_blank);/row_uninspected  <= context_uninspected;/'
BLANK_CASE  := parts of the first rows of a loss behind a stitch at the link rate, margin 12, identity kernel

fault-blank: model
	$(call plant,BLANK)
	@echo "fault-blank: planted blank row count fault caught"

# ----------------------------------------------------------------------------
# Random soak, outside CI
# ----------------------------------------------------------------------------
SOAK_CASES   := 200
SOAK_SEED    := 1000
SOAK_TIMEOUT := 1800

soak: model
	$(MAKE) $(foreach stripe,$(STRIPES),$(BUILD)/stripe$(stripe)/blob_bench)
	@for stripe in $(STRIPES); do \
	    timeout $(SOAK_TIMEOUT) $(BUILD)/stripe$$stripe/blob_bench --case="random registers" \
	        --random=$(SOAK_CASES) --seed=$(SOAK_SEED) > $(BUILD)/soak$$stripe.log 2>&1; \
	    status=$$?; echo "stripe $$stripe: $$(tail -1 $(BUILD)/soak$$stripe.log)"; \
	    grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/soak$$stripe.log && [ $$status -eq 0 ] || exit 1; \
	done

clean:
	rm -rf $(BUILD)
