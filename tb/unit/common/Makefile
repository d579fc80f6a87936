# Unit tests of the building blocks
# Run from the repository root: make -f tb/unit/common/Makefile

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/common
RTL   := $(ROOT)/rtl/common
TB    := $(ROOT)/tb/unit/common

VERILATOR_TB := verilator --binary --timing -Wno-fatal -j 1 -I$(TB) -I$(RTL)

MODULES := tmr_copy tmr_vote tmr_reg secded_enc secded_dec ram72 fifo_async fifo_sync dec8b10b_lookup dec8b10b_check \
           sync_bit reset_sync toggle_sync enc8b10b dec8b10b crc32_d64

TESTS := tb_secded tb_crc32 tb_8b10b tb_ram72 tb_fifo_async tb_fifo_sync tb_tmr

# Shapes of ram72 under test: one memory of each port mode, two words, and eight banks of either mode
RAM72_SHAPES := 512x1 512x2 1024x2 256x1_b8 1024x2_b8
RAM72_512x1      := -GDEPTH=512 -GAW=9 -GWORDS=1 -GBANKS=1
RAM72_512x2      := -GDEPTH=512 -GAW=9 -GWORDS=2 -GBANKS=1
RAM72_1024x2     := -GDEPTH=1024 -GAW=10 -GWORDS=2 -GBANKS=1
RAM72_256x1_b8   := -GDEPTH=256 -GAW=8 -GWORDS=1 -GBANKS=8
RAM72_1024x2_b8  := -GDEPTH=1024 -GAW=10 -GWORDS=2 -GBANKS=8
RAM72_SRC        := ram72 secded_enc secded_dec tmr_reg tmr_copy tmr_vote

# Sources of each testbench
tb_secded_SRC     := secded_enc secded_dec
tb_crc32_SRC      := crc32_d64
tb_8b10b_SRC      := enc8b10b dec8b10b dec8b10b_lookup dec8b10b_check
tb_fifo_async_SRC := fifo_async reset_sync sync_copy sync_bit tmr_sync tmr_reg tmr_copy tmr_vote
tb_fifo_sync_SRC  := fifo_sync tmr_reg tmr_copy tmr_vote
tb_tmr_SRC        := tmr_reg tmr_copy tmr_vote toggle_sync sync_bit reset_sync

.PHONY: all lint test cases synth mutants $(addprefix run_,$(TESTS)) $(addprefix run_ram72_,$(RAM72_SHAPES))

all: lint cases test synth mutants

# Lint every module on its own
lint:
	@mkdir -p $(BUILD)
	@for m in $(MODULES); do \
	    echo "lint $$m"; \
	    verilator --lint-only -Wall --quiet-stats -y $(RTL) $(RTL)/$$m.sv --top-module $$m || exit 1; \
	done

# Regenerate the CRC cases and compare with the committed file
cases:
	@mkdir -p $(BUILD)
	python3 $(ROOT)/scripts/unit_common/crc_cases.py $(BUILD)/crc32_d64.txt
	cmp $(BUILD)/crc32_d64.txt $(ROOT)/tests/cases/crc32_d64.txt

# Build and run each testbench
test: $(addprefix run_,$(TESTS))

$(BUILD)/%/tb: $(TB)/%.sv $(TB)/check.svh $(RTL)/*.sv
	@mkdir -p $(BUILD)/$*
	$(VERILATOR_TB) -Mdir $(BUILD)/$* -o tb $(TB)/$*.sv $(addprefix $(RTL)/,$(addsuffix .sv,$($*_SRC))) \
	    --top-module $* > $(BUILD)/$*/build.log 2>&1 || (tail -20 $(BUILD)/$*/build.log; exit 1)

# Build the ram72 testbench once for each shape, and run them all for run_tb_ram72
$(BUILD)/ram72_%/tb: $(TB)/tb_ram72.sv $(TB)/check.svh $(RTL)/*.sv
	@mkdir -p $(BUILD)/ram72_$*
	$(VERILATOR_TB) -Mdir $(BUILD)/ram72_$* -o tb $(RAM72_$*) $(TB)/tb_ram72.sv \
	    $(addprefix $(RTL)/,$(addsuffix .sv,$(RAM72_SRC))) --top-module tb_ram72 > $(BUILD)/ram72_$*/build.log 2>&1 \
	    || (tail -20 $(BUILD)/ram72_$*/build.log; exit 1)

$(addprefix run_ram72_,$(RAM72_SHAPES)): run_ram72_%: $(BUILD)/ram72_%/tb
	@echo "run tb_ram72 $*"
	@cd $(ROOT) && $(BUILD)/ram72_$*/tb > $(BUILD)/ram72_$*/run.log 2>&1; status=$$?; \
	    grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/ram72_$*/run.log || echo "no summary line"; \
	    grep -qE '^[0-9]+ passed, 0 failed$$' $(BUILD)/ram72_$*/run.log && test $$status -eq 0 || \
	    (grep FAIL $(BUILD)/ram72_$*/run.log | head -10; echo "tb_ram72 $* FAILED, log $(BUILD)/ram72_$*/run.log"; exit 1)

run_tb_ram72: $(addprefix run_ram72_,$(RAM72_SHAPES))

$(filter-out run_tb_ram72,$(addprefix run_,$(TESTS))): run_%: $(BUILD)/%/tb
	@echo "run $*"
	@cd $(ROOT) && $(BUILD)/$*/tb > $(BUILD)/$*/run.log 2>&1; status=$$?; \
	    grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/$*/run.log || echo "no summary line"; \
	    grep -qE '^[0-9]+ passed, 0 failed$$' $(BUILD)/$*/run.log && test $$status -eq 0 || \
	    (grep FAIL $(BUILD)/$*/run.log | head -10; echo "$* FAILED, log $(BUILD)/$*/run.log"; exit 1)

# Check the mapping on the device
synth:
	cd $(ROOT) && python3 scripts/unit_common/synth_check.py $(BUILD)/synth

# Break one rule at a time in a copy of the RTL and expect the testbench to fail
mutants:
	@cd $(ROOT) && sh scripts/unit_common/mutants.sh $(BUILD)/mutants
