# Unit tests of the input and output links
# Run from the repository root: make -f tb/unit/link/Makefile

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/link

SEARCH := -y $(ROOT)/rtl/common -y $(ROOT)/rtl/link -y $(ROOT)/tb/ecp5 -y $(ROOT)/tb/unit/link
VERILATOR_TB := verilator --binary --timing --assert -Wno-fatal -j 1 --timescale 1ns/1ps -I$(ROOT)/tb/unit/common $(SEARCH)

MODULES := link_rx link_rx_core link_rx_lane link_rx_deskew link_rx_parser link_event link_tx link_tx_core link_tx_packer link_tx_sender
TESTS   := tb_ecp5 tb_link_rx tb_link_tx

# Run the input link testbench a second time with other lane skews and another clock offset, and a third time
# for the reset sweeps around a header
test: run_tb_link_rx_second run_tb_link_rx_sweep

.PHONY: all lint test xcheck synth mutants

all: lint test xcheck synth mutants

# Lint every module on its own, with the primitive models waived
lint:
	@for m in $(MODULES); do \
	    echo "lint $$m"; \
	    verilator --lint-only -Wall --quiet-stats --timescale 1ns/1ps $(SEARCH) $(ROOT)/tb/ecp5/lint.vlt \
	        $(ROOT)/rtl/link/$$m.sv --top-module $$m || exit 1; \
	done

test: $(addprefix run_,$(TESTS))

$(BUILD)/%/tb: $(ROOT)/tb/unit/link/%.sv $(ROOT)/tb/unit/link/*.sv $(ROOT)/rtl/link/*.sv $(ROOT)/rtl/common/*.sv $(ROOT)/tb/ecp5/*.sv
	@mkdir -p $(BUILD)/$*
	$(VERILATOR_TB) -Mdir $(BUILD)/$* -o tb $(ROOT)/tb/unit/link/$*.sv --top-module $* \
	    > $(BUILD)/$*/build.log 2>&1 || (tail -20 $(BUILD)/$*/build.log; exit 1)

.PHONY: $(addprefix run_,$(TESTS))
$(addprefix run_,$(TESTS)): run_%: $(BUILD)/%/tb
	@echo "run $*"
	@cd $(ROOT) && $(BUILD)/$*/tb > $(BUILD)/$*/run.log 2>&1; status=$$?; \
	    grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/$*/run.log || echo "no summary line"; \
	    grep -qE '^[0-9]+ passed, 0 failed$$' $(BUILD)/$*/run.log && test $$status -eq 0 || \
	    (grep -E 'FAIL|Error' $(BUILD)/$*/run.log | head -10; echo "$* FAILED, log $(BUILD)/$*/run.log"; exit 1)

.PHONY: run_tb_link_rx_second
run_tb_link_rx_second: $(BUILD)/tb_link_rx/tb
	@echo "run tb_link_rx +second_phase"
	@cd $(ROOT) && $(BUILD)/tb_link_rx/tb +second_phase > $(BUILD)/tb_link_rx/run_second.log 2>&1; status=$$?; \
	    grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/tb_link_rx/run_second.log || echo "no summary line"; \
	    grep -qE '^[0-9]+ passed, 0 failed$$' $(BUILD)/tb_link_rx/run_second.log && test $$status -eq 0 || \
	    (grep -E 'FAIL|Error' $(BUILD)/tb_link_rx/run_second.log | head -10; echo "tb_link_rx +second_phase FAILED"; exit 1)

.PHONY: run_tb_link_rx_sweep
run_tb_link_rx_sweep: $(BUILD)/tb_link_rx/tb
	@echo "run tb_link_rx +reset_sweep"
	@cd $(ROOT) && $(BUILD)/tb_link_rx/tb +reset_sweep > $(BUILD)/tb_link_rx/run_sweep.log 2>&1; status=$$?; \
	    grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/tb_link_rx/run_sweep.log || echo "no summary line"; \
	    grep -qE '^[0-9]+ passed, 0 failed$$' $(BUILD)/tb_link_rx/run_sweep.log && test $$status -eq 0 || \
	    (grep -E 'FAIL|Error' $(BUILD)/tb_link_rx/run_sweep.log | head -10; echo "tb_link_rx +reset_sweep FAILED"; exit 1)

# Run both links in four-state simulation and look for unknown outputs after reset
xcheck:
	@mkdir -p $(BUILD)/xcheck
	@echo "run tb_link_xcheck (Icarus)"
	@cd $(ROOT) && iverilog -g2012 -o $(BUILD)/xcheck/tb.vvp -s tb_link_xcheck tb/unit/link/tb_link_xcheck.sv \
	    rtl/common/*.sv rtl/link/*.sv tb/ecp5/*.sv > $(BUILD)/xcheck/build.log 2>&1 || (tail -20 $(BUILD)/xcheck/build.log; exit 1)
	@cd $(ROOT) && vvp -n $(BUILD)/xcheck/tb.vvp > $(BUILD)/xcheck/run.log 2>&1; status=$$?; \
	    grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/xcheck/run.log || echo "no summary line"; \
	    grep -qE '^[0-9]+ passed, 0 failed$$' $(BUILD)/xcheck/run.log && test $$status -eq 0 || \
	    (grep -E 'FAIL' $(BUILD)/xcheck/run.log | head -10; echo "tb_link_xcheck FAILED"; exit 1)

# Check the gearing clocks and report the cell counts
synth:
	cd $(ROOT) && python3 scripts/unit_common/link_synth_check.py $(BUILD)/synth

# Break one rule at a time in a copy of the RTL and expect a check to fail
mutants:
	@cd $(ROOT) && sh scripts/unit_common/link_mutants.sh $(BUILD)/mutants
