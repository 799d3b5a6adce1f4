# ============================================================================
# Makefile  build, test and implementation targets of etna-fdf
# ============================================================================
BUILD   := build
PYTHON  := python3
ECP5LIB := $(shell yosys-config --datdir)/ecp5

.PHONY: ci model release clean
.PHONY: model-build model-test model-score lpf-check lpf-selftest tb-reset mutants open-tests
.PHONY: unit-filter unit-eth unit-labeler unit-feature unit-blob unit-stitch unit-link smoke-blob top-ci

# ============================================================================
# CI
# ============================================================================
CI_CHECKS := synth+pin-check+pack top-ci mutants model-test+model-score \
             unit-feature unit-blob unit-labeler unit-link unit-stitch unit-eth \
             unit-filter smoke-blob lint lpf-check lpf-selftest tb-reset timing-selftest
CI_JOBS   := 4

# The model is built once before the checks, which run side by side in
# chains (scripts/run_checks.py).
ci:
	-$(MAKE) --no-print-directory model-build > /dev/null 2>&1
	$(PYTHON) scripts/run_checks.py --jobs $(CI_JOBS) $(CI_CHECKS)

# ============================================================================
# Reference model
# ============================================================================
model-build:
	$(MAKE) -C model -j4 all

model-test: model-build
	$(MAKE) -C model test

model-score: model-build
	$(BUILD)/model/fdf_model score tests/cases/ci_short.cfg --require
	$(BUILD)/model/fdf_model score tests/cases/ci_faults.cfg --require

# ============================================================================
# Pin plan
# ============================================================================
lpf-check:
	$(PYTHON) scripts/check_lpf.py

lpf-selftest:
	$(PYTHON) scripts/check_lpf.py --selftest

# ============================================================================
# Testbenches
# ============================================================================
tb-reset:
	mkdir -p $(BUILD)/tb
	iverilog -g2005 -Wall -Wno-timescale -o $(BUILD)/tb/tb_fdf_reset.vvp tb/tb_fdf_reset.v rtl/fdf_reset.v
	vvp -n $(BUILD)/tb/tb_fdf_reset.vvp | tee $(BUILD)/tb/tb_fdf_reset.log
	grep -q '^PASS' $(BUILD)/tb/tb_fdf_reset.log

# Unit testbenches, each ending with 'N passed, N failed'
unit-filter: model-build
	$(MAKE) -C tb/unit_filter test

unit-eth:
	$(MAKE) -C tb/unit_eth test fault_hold

unit-labeler: model-build
	$(MAKE) -C tb/unit_labeler test fault-record-take fault-pending

unit-stitch: model-build
	$(MAKE) -C tb/unit_stitch test

unit-feature: model-build
	$(MAKE) -C tb/unit_feature test

unit-blob: model-build
	$(MAKE) -C tb/unit_blob test

unit-link: model-build
	$(MAKE) -C tb/unit_link test

smoke-blob: model-build
	$(MAKE) -C tb/blob_smoke sim

# Top level through the pins
top-ci: model-build
	$(MAKE) -C tb/top -j6 ci

# Tests that fail today, listed in the README's known issues
open-tests: model-build
	$(MAKE) -C tb/top -j3 open

# ============================================================================
# Planted faults
# ============================================================================
mutants:
	$(PYTHON) scripts/mutate.py run

# ============================================================================
# Protocol models (outside CI)
# ============================================================================
model:
	$(MAKE) -C formal all

clean:
	rm -rf $(BUILD)/*

include flow/flow.mk
