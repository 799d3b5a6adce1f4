# ============================================================================
# Makefile  host port lint, smoke test and out-of-context timing
# ============================================================================

ROOT  := ../..
BUILD := $(ROOT)/build/eth

ETH_RTL := $(filter-out %/eth_host.v %/eth_rgmii_rx.v %/eth_rgmii_tx.v, \
             $(wildcard $(ROOT)/rtl/eth/*.v))
COMMON  := $(ROOT)/rtl/common/fdf_sync_bits.v $(ROOT)/rtl/common/fdf_sync_count.v
PORT    := $(ETH_RTL) $(ROOT)/rtl/eth/eth_host.v $(ROOT)/rtl/eth/eth_rgmii_rx.v \
           $(ROOT)/rtl/eth/eth_rgmii_tx.v $(COMMON)
MODELS  := $(ROOT)/tb/models/DELAYG.v $(ROOT)/tb/models/IDDRX1F.v $(ROOT)/tb/models/ODDRX1F.v
REGFILE := $(ROOT)/rtl/fdf_regfile.v

SEED    ?= 1
NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
           --placer static --threads 3 --seed $(SEED)

.PHONY: all lint sim fail sim_ebr fail_ebr ooc clean

all: lint sim fail sim_ebr fail_ebr

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall --top-module eth_host $(PORT) $(MODELS)
	verilator --lint-only -Wall --top-module fdf_regfile $(REGFILE) $(COMMON)

# ----------------------------------------------------------------------------
# Smoke test, and the same test with one expected byte wrong
# ----------------------------------------------------------------------------
$(BUILD)/eth_smoke.vvp: $(PORT) $(REGFILE) $(MODELS) tb_eth_smoke.v
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array \
	    -o $@ -s tb_eth_smoke $^

sim: $(BUILD)/eth_smoke.vvp
	vvp -n $< | tee $(BUILD)/eth_smoke.log
	grep -q '^PASS: eth_smoke' $(BUILD)/eth_smoke.log

fail: $(BUILD)/eth_smoke.vvp
	vvp -n $< +break_byte=20 | tee $(BUILD)/eth_smoke_fail.log
	grep -q '^FAIL: eth_smoke' $(BUILD)/eth_smoke_fail.log

# ----------------------------------------------------------------------------
# Smoke test on the DP16KD cells of eth_block_ram, and on a copy of it
# without the output register, which must fail
# ----------------------------------------------------------------------------
IVERILOG_EBR := iverilog -g2005 -DSYNTHESIS -Wall -Wno-timescale -Wno-sensitivity-entire-array

$(BUILD)/eth_smoke_ebr.vvp: $(PORT) $(REGFILE) $(MODELS) DP16KD.v tb_eth_smoke.v
	mkdir -p $(BUILD)
	$(IVERILOG_EBR) -o $@ -s tb_eth_smoke $^

sim_ebr: $(BUILD)/eth_smoke_ebr.vvp
	vvp -n $< | tee $(BUILD)/eth_smoke_ebr.log
	grep -q '^PASS: eth_smoke' $(BUILD)/eth_smoke_ebr.log

$(BUILD)/noreg/eth_block_ram.v: $(ROOT)/rtl/eth/eth_block_ram.v
	mkdir -p $(@D)
	sed 's/REGMODE_B("OUTREG")/REGMODE_B("NOREG")/' $< > $@
	! cmp -s $< $@

$(BUILD)/eth_smoke_noreg.vvp: $(filter-out %/eth_block_ram.v,$(PORT)) $(BUILD)/noreg/eth_block_ram.v \
                              $(REGFILE) $(MODELS) DP16KD.v tb_eth_smoke.v
	$(IVERILOG_EBR) -o $@ -s tb_eth_smoke $^

fail_ebr: $(BUILD)/eth_smoke_noreg.vvp
	vvp -n $< | tee $(BUILD)/eth_smoke_noreg.log
	grep -q '^FAIL: eth_smoke' $(BUILD)/eth_smoke_noreg.log

# ----------------------------------------------------------------------------
# Out-of-context place and route, eth_core and fdf_regfile
# ----------------------------------------------------------------------------
# Reports and logs carry the seed, so seeds can be placed side by side once
# the netlists are built.
ooc: $(BUILD)/eth_core_report_s$(SEED).json $(BUILD)/fdf_regfile_report_s$(SEED).json

$(BUILD)/eth_core.json: $(ETH_RTL) $(COMMON)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/eth_core_synth.log \
	    -p "read_verilog $^; synth_ecp5 -top eth_core -nowidelut -cmp2softlogic -json $@"

$(BUILD)/fdf_regfile.json: $(REGFILE) $(COMMON)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/fdf_regfile_synth.log \
	    -p "read_verilog $^; synth_ecp5 -top fdf_regfile -nowidelut -cmp2softlogic -json $@"

$(BUILD)/eth_core_clocks.py:
	mkdir -p $(BUILD)
	printf 'ctx.addClock("eth_tx_clk", 167)\nctx.addClock("eth_rx_clk", 167)\nctx.addClock("mem_clk", 167)\nctx.addClock("pix_clk", 100)\n' > $@

$(BUILD)/fdf_regfile_clocks.py:
	mkdir -p $(BUILD)
	printf 'ctx.addClock("pix_clk", 100)\n' > $@

$(BUILD)/%_report_s$(SEED).json: $(BUILD)/%.json $(BUILD)/%_clocks.py
	$(NEXTPNR) --json $< --pre-pack $(BUILD)/$*_clocks.py \
	    --report $@ -l $(BUILD)/$*_pnr_s$(SEED).log

clean:
	rm -rf $(BUILD)/eth_smoke* $(BUILD)/noreg $(BUILD)/eth_core* $(BUILD)/fdf_regfile*
