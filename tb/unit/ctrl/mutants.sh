#!/bin/bash
# Plant known bugs in copies of the control plane and check that its testbenches catch each one.
# Usage: tb/unit/ctrl/mutants.sh   (run from the repository root; output under build/ctrl/mutants)

set -u
root=$(pwd)
out=${MUTANT_DIR:-$root/build/ctrl/mutants}
missed=0

# name | file | testbench | text to find | replacement, with \n for a line break. Letting the message FIFO pop
# while sram_rst_evt is high is no longer planted: with resets of the documented length the FIFO holds no
# message then, so that edit changes no behaviour.
mutants=(
    "scrub_lock|sram_ctrl.sv|tb_sram_ctrl|scrub_phase == SCRUB_IDLE && write_ready|scrub_phase != SCRUB_WRITEBACK \&\& write_ready"
    "fill_flag_reset|sram_ctrl.sv|tb_sram_ctrl|filled_reg    (.clk, .rst(rst_device)|filled_reg    (.clk, .rst(rst)"
    "start_cycle_message|frame_ctrl.sv|tb_frame_ctrl|end else if (bufmsg_valid \&\& !start) begin|end else if (bufmsg_valid) begin"
    "copy_loses_race|reg_port.sv|tb_reg_port|withdraw_take \&\& !copy_req \&\& !consumed_match|withdraw_take \&\& !consumed_match"
    "early_launch|reg_qspi.sv|tb_reg_port|assign rise = sck_now \&\& !sck_before \&\& !cs_now;|assign rise = pin_sync.copy0.meta_async_reg[5] \&\& !sck_now \&\& !cs_now;"
    "pulse_counter_reset|reg_port.sv|tb_reg_port|.clk, .rst(rst_device), .d({pulse_active_next|.clk, .rst(rst), .d({pulse_active_next"
    "address_pins_from_one_copy|sram_ctrl.sv|tb_sram_ctrl|.D(last_addr[i]), .Q(sram_a[i])|.D(last_cmd_reg.q0[i]), .Q(sram_a[i])"
    "event_lost_at_update|frame_counters.sv|tb_frame_ctrl|total      = (W + 1)'(taken[i] ? '0 : count) + (W + 1)'(increment[i]);|total      = taken[i] ? '0 : (W + 1)'(count) + (W + 1)'(increment[i]);"
    "fifo_loss_not_counted|frame_ctrl.sv|tb_frame_ctrl|if (fifo_rebase \&\& in_fifo > 5'sd0)     lost += 6'(in_fifo);|if (1'b0) lost += 6'(in_fifo);"
    "grant_not_returned|frame_ctrl.sv|tb_frame_ctrl|in_sram_all  = (engine_rebase|in_sram_all  = (1'b0"
    "counts_cleared_by_engine_reset|frame_ctrl.sv|tb_frame_ctrl|in_flight_reg (\n        .clk, .rst(rst_device),|in_flight_reg (\n        .clk, .rst(rst),"
    "header_taken_not_flipped|sram_ctrl.sv|tb_sram_ctrl|.d(header_taken_toggle ^ (word_load \&\&|.d(header_taken_toggle ^ (1'b0 \&\&"
    "header_left_on_every_pop|sram_ctrl.sv|tb_sram_ctrl|.d(head_pop \&\& head_full \&\& head_is_header)|.d(head_pop \&\& head_full)"
    "header_left_cleared_by_sram_reset|sram_ctrl.sv|tb_sram_ctrl|.clk, .rst(rst_device), .d(header_left_toggle ^ header_popped)|.clk, .rst(rst), .d(header_left_toggle ^ header_popped)"
    "loss_in_engine_reset_not_held|frame_ctrl.sv|tb_frame_ctrl|.d({lost, rst ? add_losses(lost_held, lost_late) : 6'd0})|.d({lost, 6'd0})"
    "grant_not_lost_in_engine_reset|frame_ctrl.sv|tb_frame_ctrl|(sram_rebase \&\& rst)) ? in_sram + granted|1'b0) ? in_sram + granted"
    "link_monitor_on_engine_reset|frame_ctrl.sv|tb_frame_ctrl|.clk, .rst(rst_lock), .rx_pll_locked|.clk, .rst, .rx_pll_locked"
    "waiting_kept_at_take|frame_ctrl.sv|tb_frame_ctrl|(waiting_found \&\& !take_now \&\& !(link_loss|(waiting_found \&\& !(link_loss"
)

for entry in "${mutants[@]}"; do
    IFS='|' read -r name file bench find replace <<< "$entry"
    dir=$out/$name
    mkdir -p "$dir"
    echo "mutant $name: $file, checked by $bench"

    # Copy the sources and plant the bug
    cp "$root"/rtl/ctrl/*.sv "$dir"/
    python3 - "$dir/$file" "$find" "$replace" <<'EOF'
import sys
path, find, replace = [argument.replace('\\&', '&').replace('\\n', '\n') for argument in sys.argv[1:4]]
text = open(path).read()
if text.count(find) != 1:
    sys.exit(f"text to mutate found {text.count(find)} times")
open(path, 'w').write(text.replace(find, replace))
EOF
    if [ $? -ne 0 ]; then
        echo "mutant $name: could not be planted"
        missed=$((missed + 1))
        continue
    fi

    # Build and run the testbench on the mutant
    sources=$(ls "$root"/rtl/common/*.sv)
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -I"$root/tb/unit/ctrl" -y "$root/tb/ecp5" \
            --top-module "$bench" --Mdir "$dir/obj" -o "V$bench" $sources "$dir"/*.sv \
            "$root/tb/unit/ctrl/sram_model.sv" "$root/tb/unit/ctrl/qspi_host.sv" "$root/tb/unit/ctrl/$bench.sv" \
            > "$dir/build.log" 2>&1; then
        echo "mutant $name: does not build"
        missed=$((missed + 1))
        continue
    fi
    if (cd "$dir" && "./obj/V$bench" > run.log 2>&1); then
        echo "mutant $name: MISSED, $(grep -E '^[0-9]+ passed' "$dir/run.log")"
        missed=$((missed + 1))
    else
        echo "mutant $name: caught, $(grep -E '^[0-9]+ passed' "$dir/run.log")"
        grep -m 3 FAIL "$dir/run.log" | sed 's/^/    /'
    fi
done

echo "$missed mutants missed"
[ $missed -eq 0 ]
