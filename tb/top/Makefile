# Top-level testbench
# Run from the repository root: make -f tb/top/Makefile

MAKEFLAGS += -j3

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/tb
TB    := $(ROOT)/tb/top

RTL_DIRS := $(addprefix $(ROOT)/rtl/, common link ctrl engine lane top)
RTL      := $(foreach dir, $(RTL_DIRS), $(wildcard $(dir)/*.sv $(dir)/*.svh))
PACKAGES := $(foreach dir, $(RTL_DIRS), $(wildcard $(dir)/*_pkg.sv))
PRIMS    := $(wildcard $(ROOT)/tb/ecp5/*.sv)
TB_FILES := $(addprefix $(TB)/, link_code.sv link_sender.sv link_receiver.sv sram_device.sv register_host.sv \
            edge_checker.sv tb_top.sv)
SELFTEST_FILES := $(addprefix $(TB)/, link_code.sv link_sender.sv link_receiver.sv edge_checker.sv tb_link_selftest.sv)

VERILATOR := verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
             $(addprefix -y , $(RTL_DIRS)) -y $(ROOT)/tb/ecp5 $(addprefix -y , $(EXTRA_Y)) $(addprefix -I, $(RTL_DIRS)) -I$(TB) \
             --top-module tb_top -Mdir $(BUILD)/obj -o tb_top $(VERILATOR_EXTRA)

# Cases the scenarios use beyond the short ones
EXTRA_CASES     := cockpit
REFERENCE_CASES := long_subpath

# Every run starts with a device reset and the SRAM fill of 10.5 ms. Only run_a waits out the whole fill; the
# others shorten it (+fast_fill) and carry most of the tests, so the three runs end at about the same time.
RUNS := run_a run_b run_c

ARGS_run_a := +verilator+seed+11 +limit_ms=20 \
              +scenarios=glyph_before_load,health_counters
ARGS_run_b := +fast_fill +fill_list=short +cases +part=0 +parts=2 +verilator+seed+12 +limit_ms=15 \
              +scenarios=stalls,bad_crc,sequence_gap,frame_match,refused_writes,withdraw,newest_list,$\
              crc_count_rx_reset,gap_count_pll_loss,buffer_count_tx_reset,poison_at_sram_reset,poison_bad_headers,$\
              lost_list_sram_after_engine_reset,list_after_engine_reset,sram_double_upset,sram_single_upset,$\
              dashed_abort,sram_reset_at_header,cut_equals_uncut,cut_lists,copy_list_complete,withdraw_race,watchdog,frame_time_limit,sequence_mismatch
ARGS_run_c := +fast_fill +cases +part=1 +parts=2 +verilator+seed+13 +limit_ms=15 \
              +scenarios=glyph_load_during_frame,clock_stop,copy_link_loss,loss_last_word,long_loss_no_list,$\
              loss_at_frame_end,reset_link_rx,reset_link_tx,link_tx_reset_at_trailer,reset_sram,reset_engine,$\
              reset_reg,reset_reg_in_copy,tx_pll_loss,sys_pll_loss,status_spacing_tx_reset,sram_io_registers,$\
              lost_list_link_rx_after_engine_reset,reset_n_undriven

.PHONY: all build expected selftest smoke-icarus smoke-verilator $(RUNS) clean

all: selftest $(RUNS)
	@cd $(BUILD) && python3 $(TB)/summary.py selftest.log $(addsuffix .log, $(RUNS))

build: $(BUILD)/obj/tb_top

expected: $(BUILD)/cases.txt

$(BUILD)/cases.txt: $(TB)/prepare.py $(wildcard $(ROOT)/tests/cases/*/*) $(wildcard $(ROOT)/model/sarria_model/*.py)
	@mkdir -p $(BUILD)
	python3 $(TB)/prepare.py --root $(ROOT) --build $(BUILD) --extra $(EXTRA_CASES) --reference $(REFERENCE_CASES)

$(BUILD)/obj/tb_top: $(TB_FILES) $(wildcard $(TB)/*.svh) $(TB)/io_cell_probe.sv $(TB)/list_header_probe.sv $(RTL) $(PRIMS)
	@mkdir -p $(BUILD)/obj
	@echo "verilate tb_top"
	@$(VERILATOR) $(PACKAGES) $(TB_FILES) > $(BUILD)/build.log 2>&1 || (tail -40 $(BUILD)/build.log; exit 1)

# The link models against each other, with faults they must catch
$(BUILD)/selftest/tb_link_selftest: $(SELFTEST_FILES)
	@mkdir -p $(BUILD)/selftest
	@verilator --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_link_selftest \
	    -Mdir $(BUILD)/selftest -o tb_link_selftest $(SELFTEST_FILES) > $(BUILD)/selftest/build.log 2>&1 || \
	    (tail -40 $(BUILD)/selftest/build.log; exit 1)

selftest: $(BUILD)/selftest/tb_link_selftest $(BUILD)/cases.txt
	@echo "run selftest"
	@cd $(ROOT) && ($(BUILD)/selftest/tb_link_selftest +expected=$(BUILD)/expected/joins.edges; echo "exit $$?") \
	    > $(BUILD)/selftest.log 2>&1; grep -E '^(PASS|FAIL) ' $(BUILD)/selftest.log | sed 's/^/  selftest /'

# Progress lines go to the terminal as the runs go
$(RUNS): %: $(BUILD)/obj/tb_top $(BUILD)/cases.txt
	@echo "run $*"
	@cd $(ROOT) && ($(BUILD)/obj/tb_top +manifest=$(BUILD)/cases.txt $(ARGS_$*); echo "exit $$?") 2>&1 | \
	    tee $(BUILD)/$*.log | grep --line-buffered -E ' (PASS|FAIL) |^[0-9]+ passed' | sed -u 's/^ */  $* /'

# Four-state smoke test in Icarus. NETLIST names a synthesized netlist with its cell models; without it the
# RTL is used, which Icarus cannot parse yet, so the target fails
SMOKE_TB := $(addprefix $(TB)/, link_code.sv link_sender.sv link_receiver.sv sram_device.sv register_host.sv \
            edge_checker.sv tb_smoke.sv)
SMOKE_DUT = $(if $(NETLIST), $(NETLIST), $(PACKAGES) $(addprefix -y , $(RTL_DIRS)) $(addprefix -I, $(RTL_DIRS)))

smoke-icarus: $(BUILD)/cases.txt
	@mkdir -p $(BUILD)/icarus
	@printf '+timescale+1ns/1ps\n' > $(BUILD)/icarus/command
	iverilog -g2012 -c $(BUILD)/icarus/command -Y .sv -s tb_smoke -o $(BUILD)/icarus/tb_smoke $(SMOKE_TB) $(SMOKE_DUT) \
	    -y $(ROOT)/tb/ecp5 $(addprefix -y , $(EXTRA_Y))
	cd $(ROOT) && vvp -n $(BUILD)/icarus/tb_smoke $(SMOKE_ARGS) | tee $(BUILD)/icarus/smoke.log
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(BUILD)/icarus/smoke.log

# The same smoke test in Verilator, for the netlist at release
smoke-verilator: $(BUILD)/cases.txt
	@mkdir -p $(BUILD)/smoke
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_smoke \
	    -Mdir $(BUILD)/smoke -o tb_smoke $(SMOKE_TB) $(SMOKE_DUT) -y $(ROOT)/tb/ecp5 $(addprefix -y , $(EXTRA_Y)) \
	    > $(BUILD)/smoke/build.log 2>&1 || (tail -20 $(BUILD)/smoke/build.log; exit 1)
	cd $(ROOT) && $(BUILD)/smoke/tb_smoke $(SMOKE_ARGS) | tee $(BUILD)/smoke/smoke.log
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(BUILD)/smoke/smoke.log

clean:
	rm -rf $(BUILD)
