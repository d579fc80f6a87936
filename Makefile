# Stroke engine build flow

# Design
TOP       ?= sarria_top
BUILD     ?= build/flow
SOURCES   ?= $(sort $(shell find rtl -name '*_pkg.sv')) $(sort $(shell find rtl -name '*.sv' ! -name '*_pkg.sv'))
HEADERS   ?= $(sort $(shell find rtl -name '*.svh'))
DEFINES   ?=
INCLUDES  := $(sort $(patsubst %/,%,$(dir $(HEADERS))))

# Pins and clocks
PINS      ?= constraints/pins.csv
BANKS     ?= constraints/banks.csv
CLOCKS    ?= constraints/clocks.csv
LPF       ?= constraints/$(TOP).lpf
INTERFACE ?= doc/interface.rst
PINPLAN   ?= --check
REGISTERED_PINS ?= $(if $(filter sarria_top,$(TOP)),sram_(a|ce_n|we_n|dq))
IODB      := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
DEVICE    := --85k --package CABGA554 --speed 7
NEXTPNR   := nextpnr-ecp5 $(DEVICE) --threads 1

# Placement and routing
SEED                ?= 1
SEEDS               ?= 1 2 3 4
PLACER              ?= static
ROUTER              ?= router2
REGION_STRIPE       ?= 2
REGION_FIRST_COLUMN ?= 2
PNR_DIR             ?= $(BUILD)

PYTHON := python3
TOOLS  := yosys nextpnr-ecp5 ecppack verilator iverilog
SALT   := $(shell (yosys -V; nextpnr-ecp5 --version; verilator --version; ecppack --help) 2>&1 | sha256sum | cut -c 1-16)
CACHED  = $(PYTHON) scripts/cached.py --salt $(SALT)
SYNTH  := $(BUILD)/$(TOP)
ROUTED := $(PNR_DIR)/$(TOP)

.PHONY: all tools constraints pins lint test sim synth netlist area pack-check pnr pnr-run pnr-seeds bitstream \
        ooc-flatten ooc-stroke ooc model mutate ci probe

all: ci

tools:
	@for tool in $(TOOLS); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not on PATH (the machine image installs it in /usr/local/bin)"; exit 1; }; \
	done
	@echo "tools: $(TOOLS) found"

# Pin plan
constraints:
	@$(PYTHON) scripts/pinplan.py --pins $(PINS) --banks $(BANKS) --clocks $(CLOCKS) --iodb $(IODB) \
	    --package CABGA554 $(if $(INTERFACE),--interface $(INTERFACE)) --output $(LPF)

pins:
	@$(PYTHON) scripts/pinplan.py --pins $(PINS) --banks $(BANKS) --clocks $(CLOCKS) --iodb $(IODB) \
	    --package CABGA554 $(if $(INTERFACE),--interface $(INTERFACE)) --output $(LPF) $(PINPLAN)

# Lint
lint: tools
	@mkdir -p $(BUILD)
	@$(CACHED) --stamps $(BUILD)/stamps lint --inputs $(SOURCES) $(HEADERS) $(wildcard tb/ecp5/*) -- \
	    verilator --lint-only -Wall --timing --top-module $(TOP) $(addprefix -I,$(INCLUDES)) \
	    $(wildcard tb/ecp5/*.vlt) $(wildcard tb/ecp5/*.sv) $(SOURCES)

# Tests and simulation
test:
	@$(PYTHON) -m pytest -q tests model; status=$$?; \
	if [ $$status -eq 5 ]; then echo "test: pytest collected no tests"; exit 1; fi; exit $$status

sim:
	@if [ -f tb/top/Makefile ]; then $(MAKE) -f tb/top/Makefile; \
	elif [ -x tb/top/run.sh ]; then tb/top/run.sh; \
	else echo "sim: tb/top has neither a Makefile nor run.sh"; exit 1; fi

model:
	$(MAKE) -C model/murphi

# Synthesis and its checks
synth: netlist
	@$(PYTHON) scripts/check_tmr.py $(SYNTH).json $(if $(filter sarria_top,$(TOP)),--known tests/known/check_tmr.txt)

# The lanes are synthesized once each and joined to the top, which sees them as blackboxes
PARTS       ?= $(if $(filter sarria_top,$(TOP)),flatten_lane stroke_lane)
PART_DIR     = $(BUILD)/parts
PART_FILES   = $(foreach part,$(PARTS),$(filter %/$(part).sv,$(SOURCES)))
SHELL_SOURCES = $(filter-out $(PART_FILES),$(SOURCES)) $(PART_DIR)/stubs.v
SYNTH_ENV    = SOURCES="$(SOURCES)" INCLUDES="$(INCLUDES)" DEFINES="$(DEFINES)"

netlist: tools
	@mkdir -p $(BUILD) $(PART_DIR)
ifeq ($(strip $(PARTS)),)
	@$(CACHED) --stamps $(BUILD)/stamps synth --inputs $(SOURCES) $(HEADERS) flow/synth.tcl flow/io_cells.v \
	    --outputs $(SYNTH).json $(SYNTH).netlist.v $(SYNTH).stat.txt -- \
	    env TOP=$(TOP) OUTPUT=$(SYNTH) $(SYNTH_ENV) yosys -q -l $(SYNTH).synth.log -c flow/synth.tcl
else
	@status=0; pids=; for part in $(PARTS); do \
	    $(CACHED) --stamps $(BUILD)/stamps synth-$$part --inputs $(SOURCES) $(HEADERS) flow/synth.tcl flow/io_cells.v \
	        --outputs $(PART_DIR)/$$part.json -- \
	        env TOP=$$part OUTPUT=$(PART_DIR)/$$part $(SYNTH_ENV) yosys -q -l $(PART_DIR)/$$part.log \
	        -c flow/synth.tcl & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	@$(PYTHON) scripts/lane_stub.py $(foreach part,$(PARTS),$(PART_DIR)/$(part).json) --output $(PART_DIR)/stubs.v
	@$(CACHED) --stamps $(BUILD)/stamps synth-shell --inputs $(SHELL_SOURCES) $(HEADERS) flow/synth.tcl flow/io_cells.v \
	    --outputs $(PART_DIR)/shell.json -- \
	    env TOP=$(TOP) OUTPUT=$(PART_DIR)/shell SOURCES="$(SHELL_SOURCES)" INCLUDES="$(INCLUDES)" \
	    DEFINES="$(DEFINES)" yosys -q -l $(PART_DIR)/shell.log -c flow/synth.tcl
	@$(CACHED) --stamps $(BUILD)/stamps synth --inputs $(PART_DIR)/shell.json \
	    $(foreach part,$(PARTS),$(PART_DIR)/$(part).json) flow/stitch.tcl scripts/join_parts.py \
	    --outputs $(SYNTH).json $(SYNTH).netlist.v $(SYNTH).stat.txt -- \
	    sh -c '$(PYTHON) scripts/join_parts.py $(PART_DIR)/shell.json \
	        $(foreach part,$(PARTS),$(PART_DIR)/$(part).json) --output $(PART_DIR)/joined.json && \
	        env TOP=$(TOP) OUTPUT=$(SYNTH) JOINED_JSON=$(PART_DIR)/joined.json \
	        yosys -q -l $(SYNTH).synth.log -c flow/stitch.tcl'
endif
	@$(PYTHON) scripts/pnr_netlist.py $(SYNTH).json $(SYNTH).pnr.json

# Positions and flops of each unit against the specification's area plan
LANES ?= 8

area: netlist
	@$(PYTHON) scripts/unit_area.py $(SYNTH).json --lanes $(LANES) --csv $(SYNTH).area.csv

# Packing for the device, with the pin and clock checks
pack-check: netlist pins
	@$(CACHED) --stamps $(BUILD)/stamps pack --inputs $(SYNTH).pnr.json $(LPF) \
	    --outputs $(SYNTH).packed.json $(SYNTH).pack.json $(SYNTH).pack.log -- \
	    $(NEXTPNR) -q --json $(SYNTH).pnr.json --lpf $(LPF) --pack-only \
	    --write $(SYNTH).packed.json --report $(SYNTH).pack.json -l $(SYNTH).pack.log
	@status=0; \
	$(PYTHON) scripts/check_pins.py --pins $(PINS) --lpf $(LPF) --netlist $(SYNTH).json \
	    --packed $(SYNTH).packed.json --iodb $(IODB) --package CABGA554 \
	    $(if $(REGISTERED_PINS),--registered '$(REGISTERED_PINS)') || status=1; \
	$(PYTHON) scripts/check_timing.py --clocks $(CLOCKS) --log $(SYNTH).pack.log || status=1; \
	$(PYTHON) scripts/utilization.py --report $(SYNTH).pack.json --output $(SYNTH).pack.utilization.txt || status=1; \
	exit $$status

# Placement and routing, first without regions to choose each copy's stripe, then with them
PNR_COMMAND = $(NEXTPNR) -q --json $(SYNTH).pnr.json --lpf $(LPF) --seed $(SEED) --placer $(PLACER) \
    --router $(ROUTER) --pre-place flow/pre_place.py --pre-route flow/pre_route.py --write $(ROUTED).routed.json \
    --report $(ROUTED).report.json --detailed-timing-report --textcfg $(ROUTED).config -l $(ROUTED).pnr.log

pnr: netlist pins
	$(MAKE) --no-print-directory pnr-run PNR_DIR=$(PNR_DIR) SEED=$(SEED)

pnr-run:
	@mkdir -p $(PNR_DIR)
	@$(CACHED) --stamps $(PNR_DIR)/stamps place-first --time $(ROUTED).free.seconds \
	    --inputs $(SYNTH).pnr.json $(LPF) --outputs $(ROUTED).free.json -- \
	    $(NEXTPNR) -q --json $(SYNTH).pnr.json --lpf $(LPF) --seed $(SEED) --placer $(PLACER) \
	    --no-route --write $(ROUTED).free.json -l $(ROUTED).free.log
	@echo '$(PNR_COMMAND)' > $(ROUTED).pnr.cmd
	@$(CACHED) --stamps $(PNR_DIR)/stamps route --time $(ROUTED).pnr.seconds \
	    --inputs $(SYNTH).pnr.json $(LPF) $(ROUTED).free.json flow/pre_place.py flow/pre_route.py \
	    --outputs $(ROUTED).routed.json $(ROUTED).report.json $(ROUTED).config -- \
	    sh -c 'env REGION_STRIPE=$(REGION_STRIPE) REGION_FIRST_COLUMN=$(REGION_FIRST_COLUMN) \
	    REGION_FIRST_PASS=$(ROUTED).free.json $(PNR_COMMAND); status=$$?; \
	    grep -q "^Info: Program finished normally" $(ROUTED).pnr.log && \
	    ! grep "^ERROR: " $(ROUTED).pnr.log | grep -qv "Max frequency for clock\|Hold/min time violation" || \
	    exit $$status; [ $$status -eq 0 ] || echo "pnr: routed with timing errors, which check_timing reports"'
	@status=0; \
	$(PYTHON) scripts/check_timing.py --clocks $(CLOCKS) --log $(ROUTED).pnr.log --command $(ROUTED).pnr.cmd \
	    --report $(ROUTED).report.json || status=1; \
	$(PYTHON) scripts/check_regions.py --netlist $(SYNTH).json --routed $(ROUTED).routed.json \
	    --stripe $(REGION_STRIPE) --first-column $(REGION_FIRST_COLUMN) || status=1; \
	$(PYTHON) scripts/check_crossings.py --routed $(ROUTED).routed.json --report $(ROUTED).report.json \
	    --clocks $(CLOCKS) --output $(ROUTED).crossings.txt || status=1; \
	$(PYTHON) scripts/utilization.py --report $(ROUTED).report.json --routed $(ROUTED).routed.json \
	    --seconds $(ROUTED).free.seconds $(ROUTED).pnr.seconds --output $(ROUTED).utilization.txt \
	    --png $(ROUTED).placement.png --stripe $(REGION_STRIPE) --first-column $(REGION_FIRST_COLUMN) || status=1; \
	exit $$status

pnr-seeds: netlist pins
	-$(MAKE) --no-print-directory -k -j 4 $(addprefix seed-,$(SEEDS))
	@$(PYTHON) scripts/seed_summary.py --build $(PNR_DIR) --top $(TOP) --committed $(SEED) --seeds $(SEEDS) \
	    --output $(PNR_DIR)/seeds.txt

seed-%:
	@mkdir -p $(PNR_DIR)/seed$*
	@$(MAKE) --no-print-directory pnr-run PNR_DIR=$(PNR_DIR)/seed$* SEED=$* > $(PNR_DIR)/seed$*/run.out 2>&1; \
	status=$$?; echo $$status > $(PNR_DIR)/seed$*/status; echo "seed $*: exit status $$status"; exit $$status

bitstream: pnr
	@$(CACHED) --stamps $(PNR_DIR)/stamps bitstream --inputs $(ROUTED).config --outputs $(ROUTED).bit -- \
	    ecppack --compress $(ROUTED).config $(ROUTED).bit

# Out-of-context timing of one lane of each kind
ooc-flatten:
	$(MAKE) --no-print-directory ooc OOC_TOP=flatten_lane

ooc-stroke:
	$(MAKE) --no-print-directory ooc OOC_TOP=stroke_lane

OOC     = $(BUILD)/ooc_$(OOC_TOP)/$(OOC_TOP)
OOC_MHZ ?= 100

ooc:
	$(MAKE) --no-print-directory synth TOP=$(OOC_TOP) BUILD=$(BUILD)/ooc_$(OOC_TOP)
	@echo '$(NEXTPNR) -q --out-of-context --json $(OOC).pnr.json --pre-pack flow/ooc_clock.py --seed $(SEED) --placer $(PLACER) --report $(OOC).report.json -l $(OOC).pnr.log' > $(OOC).pnr.cmd
	@$(CACHED) --stamps $(BUILD)/ooc_$(OOC_TOP)/stamps route --time $(OOC).pnr.seconds \
	    --inputs $(OOC).pnr.json flow/ooc_clock.py --outputs $(OOC).report.json -- \
	    env OOC_MHZ=$(OOC_MHZ) $(NEXTPNR) -q --out-of-context --json $(OOC).pnr.json \
	    --pre-pack flow/ooc_clock.py --seed $(SEED) --placer $(PLACER) --report $(OOC).report.json -l $(OOC).pnr.log
	@$(PYTHON) scripts/check_timing.py --clocks flow/ooc_clocks.csv --log $(OOC).pnr.log --command $(OOC).pnr.cmd \
	    --report $(OOC).report.json

# Planted bugs
mutate: tools
	@$(PYTHON) scripts/mutate.py run --table tests/mutations/table.csv --build $(BUILD)/mutants

# CI runs its stage chains side by side; each chain stops at its first failing stage
CI_CHAINS ?= lint,test sim synth,pack-check,inject-sample mutate

ci:
	@mkdir -p $(BUILD)/ci; rm -f $(BUILD)/ci/*; \
	for chain in $(CI_CHAINS); do \
	    ( for stage in $$(echo $$chain | tr , ' '); do \
	        start=$$(date +%s); \
	        if $(MAKE) --no-print-directory $$stage > $(BUILD)/ci/$$stage.log 2>&1; then result=pass; \
	        else result=FAIL; fi; \
	        echo "$$stage $$result $$(( $$(date +%s) - start )) s" > $(BUILD)/ci/$$stage.result; \
	        echo "ci: $$stage $$result"; \
	        [ $$result = pass ] || break; \
	    done ) & \
	done; wait; status=0; \
	for stage in $$(echo $(CI_CHAINS) | tr , ' '); do \
	    echo "===== $$stage"; cat $(BUILD)/ci/$$stage.log 2>/dev/null; \
	    [ -f $(BUILD)/ci/$$stage.result ] || echo "$$stage NOT RUN" > $(BUILD)/ci/$$stage.result; \
	    grep -q " pass " $(BUILD)/ci/$$stage.result || status=1; \
	done; \
	echo "ci: stage, result, time"; cat $$(for stage in $$(echo $(CI_CHAINS) | tr , ' '); do \
	    echo $(BUILD)/ci/$$stage.result; done); exit $$status

# Flow probe
PROBE_SETTINGS = TOP=flow_probe BUILD=$(PROBE_BUILD) SOURCES="$(sort $(wildcard rtl/common/*.sv)) \
    tests/cases/flow_probe/flow_probe.sv" HEADERS= PINS=tests/cases/flow_probe/pins.csv \
    CLOCKS=tests/cases/flow_probe/clocks.csv LPF=$(PROBE_BUILD)/flow_probe.lpf INTERFACE= PINPLAN= \
    DEFINES="$(PROBE_DEFINES)" PLACER=heap
PROBE_BUILD   ?= build/flow/probe
PROBE_DEFINES ?=

probe:
	$(MAKE) --no-print-directory -k pins synth pack-check pnr $(PROBE_SETTINGS)

# SRAM pin timing on a reduced top with the controller, its pads and clocks at the committed pins, outside CI
SRAM_IO_BUILD    ?= build/flow/sram_io
SRAM_IO_PINS      = sram_(a|ce_n|we_n|dq)

SRAM_IO_SETTINGS  = TOP=sram_io BUILD=$(SRAM_IO_BUILD) SOURCES="$(sort $(wildcard rtl/common/*.sv)) \
    rtl/ctrl/sram_ctrl.sv rtl/ctrl/sram_queue.sv rtl/top/top_clocks.sv rtl/top/top_resets.sv \
    rtl/top/top_sram_pads.sv tests/cases/sram_io/sram_io.sv" HEADERS= PINS=tests/cases/sram_io/pins.csv \
    CLOCKS=tests/cases/sram_io/clocks.csv LPF=$(SRAM_IO_BUILD)/sram_io.lpf INTERFACE= PINPLAN= \
    REGISTERED_PINS='$(SRAM_IO_PINS)'

# nextpnr's ECP5 model gives IOLOGIC data inputs 0.1 ns of setup, which its report shows only on a critical path
IOLOGIC_SETUP ?= 0.1

.PHONY: sram-io

sram-io:
	@status=0; $(MAKE) --no-print-directory -k pins netlist pack-check pnr $(SRAM_IO_SETTINGS) || status=1; \
	$(PYTHON) scripts/pin_timing.py --routed $(SRAM_IO_BUILD)/sram_io.routed.json \
	    --report $(SRAM_IO_BUILD)/sram_io.report.json --ports '$(SRAM_IO_PINS)' --clock '^clk_sram$$' \
	    --iologic-setup $(IOLOGIC_SETUP) --output $(SRAM_IO_BUILD)/sram_io.pin_timing.txt || status=1; \
	exit $$status

# Full-length rate runs at the pins, outside CI
RATE_JOBS ?= 6

.PHONY: rate

rate:
	$(MAKE) --no-print-directory -f tb/rate/Makefile -j $(RATE_JOBS)

# Fault injection at the pins: every triplicated flop of the netlist and every bit of every ram72 instance
INJECT_BUILD       ?= build/inject
INJECT_JOBS        ?= 8
INJECT_SAMPLE      ?= 300
INJECT_SAMPLE_JOBS ?= 4
INJECT_SEED        ?= 1
INJECT_PLANT       ?=
INJECT_FLAGS       ?=
INJECT              = $(PYTHON) scripts/inject.py $(SYNTH).json --build $(INJECT_BUILD) \
                      $(if $(INJECT_PLANT),--plant $(INJECT_PLANT)) $(INJECT_FLAGS)

.PHONY: inject inject-sample

inject: netlist
	@$(INJECT) --jobs $(INJECT_JOBS)

inject-sample: netlist
	@$(INJECT) --jobs $(INJECT_SAMPLE_JOBS) --chunks 8 --sample $(INJECT_SAMPLE) --seed $(INJECT_SEED) \
	    --parts flops,rams,sram
