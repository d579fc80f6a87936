# Full-length rate runs at the pins
# Run from the repository root: make -f tb/rate/Makefile -j 6

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/rate
TB    := $(ROOT)/tb/rate
TOPTB := $(ROOT)/tb/top

RTL_DIRS := $(addprefix $(ROOT)/rtl/, common link ctrl engine lane top)
RTL      := $(foreach dir, $(RTL_DIRS), $(wildcard $(dir)/*.sv $(dir)/*.svh))
PACKAGES := $(foreach dir, $(RTL_DIRS), $(wildcard $(dir)/*_pkg.sv))
PRIMS    := $(wildcard $(ROOT)/tb/ecp5/*.sv)
TB_FILES := $(addprefix $(TOPTB)/, link_code.sv link_sender.sv link_receiver.sv sram_device.sv register_host.sv \
            edge_checker.sv) $(TB)/tb_rate.sv

VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
             $(addprefix -y , $(RTL_DIRS)) -y $(ROOT)/tb/ecp5 $(addprefix -I, $(RTL_DIRS)) \
             -MAKEFLAGS OPT_FAST=-O2 --top-module tb_rate -Mdir $(BUILD)/obj -o tb_rate

# Loads, longest first so that the runs on several cores end together
RATE_CASES ?= rate_cockpit long_paths rate_dashed_subpaths rate_dashed_arcs dashed_arcs rate_dotted_circles \
              dashed_lines
LIMIT_MS   ?= 60

.PHONY: all build expected $(RATE_CASES) clean

all: $(RATE_CASES)
	@echo "RTL sources $$(cat $(BUILD)/rtl.hash), commit $$(git -C $(ROOT) rev-parse --short HEAD)$$( \
	    git -C $(ROOT) diff --quiet HEAD -- rtl || echo ' with local changes')"
	@python3 $(TB)/summary.py --build $(BUILD) $(RATE_CASES)

build: $(BUILD)/obj/tb_rate

expected: $(BUILD)/expected.stamp

$(BUILD)/expected.stamp: $(TB)/prepare.py $(foreach case, $(RATE_CASES), $(wildcard $(ROOT)/tests/cases/$(case)/*)) \
                         $(wildcard $(ROOT)/model/sarria_model/*.py)
	@mkdir -p $(BUILD)
	@echo "model $(RATE_CASES)"
	@python3 $(TB)/prepare.py --root $(ROOT) --build $(BUILD) --jobs 4 $(RATE_CASES)
	@touch $@

$(BUILD)/obj/tb_rate: $(TB_FILES) $(RTL) $(PRIMS)
	@mkdir -p $(BUILD)/obj
	@echo "verilate tb_rate"
	@$(VERILATOR) $(PACKAGES) $(TB_FILES) > $(BUILD)/build.log 2>&1 || (tail -40 $(BUILD)/build.log; exit 1)
	@cat $(sort $(RTL)) | sha256sum | cut -c 1-16 > $(BUILD)/rtl.hash

# One simulation per load; progress lines go to the terminal
$(RATE_CASES): %: $(BUILD)/obj/tb_rate $(BUILD)/expected.stamp
	@echo "run $*"
	@start=$$(date +%s); cd $(ROOT) && \
	    ($(BUILD)/obj/tb_rate $$(cat $(BUILD)/$*.args) +limit_ms=$(LIMIT_MS); echo "exit $$?") 2>&1 | \
	    gawk -v start=$$start '{ printf "%5d s %s\n", systime() - start, $$0; fflush() }' | \
	    tee $(BUILD)/$*.log | grep --line-buffered -E ' (PASS|FAIL) |RESULT|edges so far|complete at' | \
	    sed -u 's/^ */  $* /'; echo "wall $$(( $$(date +%s) - start )) s" >> $(BUILD)/$*.log

clean:
	rm -rf $(BUILD)
