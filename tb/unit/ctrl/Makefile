# Control plane unit testbenches

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD  := $(ROOT)/build/ctrl
COMMON := $(wildcard $(ROOT)/rtl/common/*.sv)
CTRL   := $(wildcard $(ROOT)/rtl/ctrl/*.sv)
TB     := $(ROOT)/tb/unit/ctrl
MODELS := $(TB)/sram_model.sv $(TB)/qspi_host.sv

VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -I$(TB) -I$(ROOT)/rtl/common \
                   -y $(ROOT)/tb/ecp5

TESTS := tb_sram_ctrl tb_frame_ctrl tb_reg_port

.PHONY: all run lint mutants $(TESTS)

all: lint run

run: $(TESTS)

# Build each testbench and run it; a failed check fails the target
$(TESTS):
	mkdir -p $(BUILD)/$@
	verilator $(VERILATOR_FLAGS) --top-module $@ --Mdir $(BUILD)/$@ -o V$@ \
	    $(COMMON) $(CTRL) $(MODELS) $(TB)/$@.sv > $(BUILD)/$@/build.log 2>&1 || (tail -30 $(BUILD)/$@/build.log; exit 1)
	cd $(BUILD)/$@ && ./V$@ | tee run.log

# Lint each unit on its own, taking only the shared blocks it uses
lint:
	for top in sram_ctrl frame_ctrl reg_port; do \
	    echo "lint $$top"; \
	    verilator --lint-only -Wall -y $(ROOT)/rtl/common -y $(ROOT)/tb/ecp5 $(ROOT)/tb/ecp5/lint.vlt $(CTRL) \
	        --top-module $$top || exit 1; \
	done

mutants:
	cd $(ROOT) && tb/unit/ctrl/mutants.sh
