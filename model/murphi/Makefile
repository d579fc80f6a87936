# Protocol models

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

BUILD := $(abspath $(CURDIR)/../../build/murphi)
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

RUMUR_FLAGS := --threads $(THREADS) --pack-state off --deadlock-detection stuttering
CFLAGS := -std=c11 -O2 -mcx16
LDLIBS := -lpthread

FRAME_CONFIGS := frames loads
PIECE_CONFIGS := b1q2 b2q2s b1q3 b2q3 b2q3s

.PHONY: all frame_handoff piece_order planted tools deps clean

all: frame_handoff piece_order

# Configurations

$(BUILD)/frame_handoff_frames.m: SETTINGS := GLYPH_LOADS=false SRAM_RESETS=false TX_RESETS=true LIST_WORDS=2
$(BUILD)/frame_handoff_loads.m: SETTINGS := GLYPH_LOADS=true SRAM_RESETS=true TX_RESETS=false LIST_WORDS=1
$(BUILD)/piece_order_b1q2.m: SETTINGS := BUFFER_DEPTH=1 QUEUE_DEPTH=2 MAX_CHORDS=1
$(BUILD)/piece_order_b2q2s.m: SETTINGS := BUFFER_DEPTH=2 QUEUE_DEPTH=2 MAX_CHORDS=2 SPECULATIVE_MERGE=true
$(BUILD)/piece_order_b1q3.m: SETTINGS := BUFFER_DEPTH=1 QUEUE_DEPTH=3 MAX_CHORDS=1 CHORD_STALLS=false
$(BUILD)/piece_order_b2q3.m: SETTINGS := BUFFER_DEPTH=2 QUEUE_DEPTH=3 MAX_CHORDS=2 CHORD_STALLS=false SUBPATHS=false RANGES=false
$(BUILD)/piece_order_b2q3s.m: SETTINGS := BUFFER_DEPTH=2 QUEUE_DEPTH=3 MAX_CHORDS=2 CHORD_STALLS=false SUBPATHS=false RANGES=false SPECULATIVE_MERGE=true

# Set each constant named in SETTINGS, failing when one is missing.
define configure
	@mkdir -p $(BUILD)
	@cp $< $@.tmp
	@for setting in $(SETTINGS); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $@.tmp || { echo "$<: no constant $$name"; rm -f $@.tmp; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@.tmp; \
	done
	@mv $@.tmp $@
endef

$(BUILD)/frame_handoff_%.m: frame_handoff.m Makefile | tools
	$(configure)

$(BUILD)/piece_order_%.m: piece_order.m Makefile | tools
	$(configure)

# Verifiers

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --quiet --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found; make -C model/murphi deps installs it"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "C compiler $(CC) not found"; exit 1; }

# Run every configuration of a model, print its line and fail on an error,
# a missing result line or a configuration over the time limit.
define run_model
	@start=$$(date +%s); failed=0; \
	for config in $(2); do \
	  name=$(1)_$$config; log=$(BUILD)/$$name.log; \
	  echo "checking $(1) $$config"; \
	  config_start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(BUILD)/$$name.verifier > $$log 2>&1; status=$$?; \
	  config_time=$$(( $$(date +%s) - config_start )); \
	  result=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in' $$log | tr -s ' \t' ' '); \
	  if [ $$status -eq 124 ]; then \
	    echo "  FAIL: over the limit of $(MODEL_TIME_LIMIT) s (log $$log)"; failed=1; \
	  elif [ $$status -eq 0 ] && grep -q 'No error found' $$log && [ -n "$$result" ]; then \
	    echo "  pass:$$result ($$config_time s)"; \
	  else \
	    echo "  FAIL (exit $$status, log $$log)"; \
	    grep -E 'failed|violated|not hit|rror|deadlock' $$log | grep -v '^The following' | head -5 | sed 's/^/  /'; \
	    failed=1; \
	  fi; \
	done; \
	elapsed=$$(( $$(date +%s) - start )); \
	echo "$(1): $$elapsed s for $(words $(2)) configurations"; \
	exit $$failed
endef

frame_handoff: $(FRAME_CONFIGS:%=$(BUILD)/frame_handoff_%.verifier)
	$(call run_model,frame_handoff,$(FRAME_CONFIGS))

piece_order: $(PIECE_CONFIGS:%=$(BUILD)/piece_order_%.verifier)
	$(call run_model,piece_order,$(PIECE_CONFIGS))

# Planted bugs: each must make its model fail.

PLANTS := grant_waiting glyph_during_frame stroke_without_start merge_no_stall dropped_read_frees \
	range_counted_twice start_before_lengths tail_without_room

grant_waiting.model := frame_handoff_frames
grant_waiting.sed := s/(buffers\[b\] = FREE | buffers\[b\] = WRITING | buffers\[b\] = POISONED)/(buffers[b] = FREE | buffers[b] = WRITING | buffers[b] = POISONED | buffers[b] = WAITING)/

glyph_during_frame.model := frame_handoff_loads
glyph_during_frame.sed := s/^  if engine = ENGINE_IDLE then$$/  if true then/

stroke_without_start.model := piece_order_b1q2
stroke_without_start.sed := s/^          next.waiting_start := chord_record.dashed;$$/          next.waiting_start := false;/

merge_no_stall.model := piece_order_b2q3
merge_no_stall.sed := s/^       !(now.check_full [&] now.check.last) then$$/       true then/

dropped_read_frees.model := piece_order_b2q3s
dropped_read_frees.sed := s/^      -- drop a read issued past an end record$$/      popped[now.check_lane] := true;/

range_counted_twice.model := piece_order_b1q2
range_counted_twice.sed := s/^            chord_record.length := lane.flatten_piece.counted ? 1 : 0;$$/            chord_record.length := 1;/

start_before_lengths.model := piece_order_b1q2
start_before_lengths.sed := s/^    if (entry.first | now.ahead = 0) & !now.lanes\[entry.lane\].start_full then$$/    if !now.lanes[entry.lane].start_full then/

tail_without_room.model := piece_order_b1q3
tail_without_room.sed := s/^        elsif !lane.flatten_piece.dashed | !lane.length_full then$$/        elsif true then/

planted: $(PLANTS:%=$(BUILD)/planted_%.verifier)
	@failed=0; \
	for plant in $(PLANTS); do \
	  log=$(BUILD)/planted_$$plant.log; \
	  echo "planting $$plant"; \
	  timeout $(MODEL_TIME_LIMIT) $(BUILD)/planted_$$plant.verifier > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -qE 'failed|violated|rror\(s\) found' $$log; then \
	    echo "  caught:$$(awk '/Progress Report/ { seen = 1; next } seen && NF && !/states explored|cover|error trace/ { print; exit }' $$log | sed 's|/[^ ]*\.m:[0-9.-]*: ||' | tr -s ' \t' ' ')"; \
	  else \
	    echo "  NOT CAUGHT (exit $$status, log $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

$(BUILD)/planted_%.m: $(BUILD)/$$($$*.model).m Makefile
	@sed -e '$($*.sed)' $< > $@.tmp
	@if cmp -s $< $@.tmp; then echo "planted bug $* matched no line"; rm -f $@.tmp; exit 1; fi
	@mv $@.tmp $@

# Install rumur from the Debian archive when it is missing.
deps:
	@if ! command -v rumur > /dev/null; then \
	  apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y --no-install-recommends rumur; \
	fi
	@rumur --version

clean:
	rm -rf $(BUILD)
