#!/bin/sh
# Break one rule at a time in a copy of the link RTL and expect a link testbench or the synthesis check to catch it

set -u
out=$1
caught=0
missed=0

# mutant name, file, check (a testbench name or synth), sed expression
run_mutant() {
    name=$1 file=$2 bench=$3 edit=$4
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir/rtl/link"
    cp -r rtl/common "$dir/rtl/common"
    cp rtl/link/*.sv "$dir/rtl/link/"
    sed -i "$edit" "$dir/rtl/link/$file.sv"
    if cmp -s "rtl/link/$file.sv" "$dir/rtl/link/$file.sv"; then
        echo "mutant $name: edit did not apply, counted as missed"
        missed=$((missed + 1))
        return
    fi
    if [ "$bench" = synth ]; then
        if (cd "$dir" && python3 "$OLDPWD/scripts/unit_common/link_synth_check.py" synth > check.log 2>&1); then
            echo "mutant $name: MISSED, synthesis check passed"
            missed=$((missed + 1))
        else
            echo "mutant $name: caught, $(grep -m1 FAIL "$dir/check.log")"
            caught=$((caught + 1))
        fi
        return
    fi
    if ! verilator --binary --timing --assert -Wno-fatal -j 1 --timescale 1ns/1ps -Itb/unit/common \
            -y "$dir/rtl/common" -y "$dir/rtl/link" -y tb/ecp5 -y tb/unit/link \
            -Mdir "$dir/obj" -o tb "tb/unit/link/$bench.sv" --top-module "$bench" > "$dir/build.log" 2>&1; then
        echo "mutant $name: does not build, counted as missed"
        missed=$((missed + 1))
        return
    fi
    if "$dir/obj/tb" > "$dir/run.log" 2>&1; then
        echo "mutant $name: MISSED, $bench passed"
        missed=$((missed + 1))
    else
        echo "mutant $name: caught, $(grep -m1 -E 'FAIL|Error' "$dir/run.log")"
        caught=$((caught + 1))
    fi
}

# Input link
run_mutant crc_ignored link_rx_parser tb_link_rx "s/crc_good_next = column_data\[31:0\] == ~crc/crc_good_next = 1'b1 || column_data[31:0] == ~crc/"
run_mutant sequence_ignored link_rx_parser tb_link_rx "s/end else if (sequence_known \&\& !sequence_match) begin/end else if (1'b0) begin/"
run_mutant no_sram_reset_poison link_rx_parser tb_link_rx "s/ || !link_up || sram_in_reset || overflow);/ || !link_up || overflow);/"
run_mutant deskew_ignores_align link_rx_deskew tb_link_rx "s/assign push\[i\] = lane_valid\[i\] \&\& (deskewed || armed\[i\] || lane_align\[i\]);/assign push[i] = lane_valid[i];/"
run_mutant event_toggle_domain_reset link_event tb_link_rx "s/toggle_reg (.clk, .rst(rst_device),/toggle_reg (.clk, .rst,/"
run_mutant no_sram_reset_hold link_rx_core tb_link_rx "s/sram_reset_seen ? 5'd16 :/sram_reset_seen ? 5'd0 :/"

# Output link
run_mutant synced_after_reset link_tx_packer tb_link_tx "s/synced_next       = synced;/synced_next       = 1'b1;/"
run_mutant status_late link_tx_sender tb_link_tx "s/STATUS_DUE = 8'd160;/STATUS_DUE = 8'd200;/"
run_mutant edge_count_off link_tx_sender tb_link_tx "s/(kind == EDGE) ? {1'b0, edges} : 8'd0/(kind == EDGE) ? {1'b0, edges - 7'd1} : 8'd0/"
run_mutant ram_error_ignored link_tx_sender tb_link_tx "s/spoiled_next      = spoiled || (ram_rd_valid \&\& ram_rd_uncorrectable);/spoiled_next      = spoiled;/"
run_mutant buffer_toggle_domain_reset link_tx_core tb_link_tx "s/        .clk, .rst(rst_device),/        .clk, .rst,/"
run_mutant status_not_due_after_reset link_tx_sender tb_link_tx "s/16'd0, STATUS_DUE, 1'b0}/16'd0, 8'd0, 1'b0}/"

# Clocking, caught by the synthesis check
run_mutant sclk_from_pll link_rx synth "s/\.SCLK(clk), \.ECLK(edge_clk), \.RST(rst), \.ALIGNWD/.SCLK(pll_clkop), .ECLK(edge_clk), .RST(rst), .ALIGNWD/"

echo "$caught caught, $missed missed"
test "$missed" -eq 0
