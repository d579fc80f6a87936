#!/bin/sh
# Break one rule at a time in a copy of the building blocks and expect the unit testbench to catch it

set -u
out=$1
rtl=rtl/common
tb=tb/unit/common
caught=0
missed=0
params=""

# mutant name, file, testbench, sed expression, other sources
run_mutant() {
    name=$1 file=$2 bench=$3 edit=$4
    shift 4
    dir=$out/$name
    mkdir -p "$dir"
    cp "$rtl/$file.sv" "$dir/$file.sv"
    sed -i "$edit" "$dir/$file.sv"
    if cmp -s "$rtl/$file.sv" "$dir/$file.sv"; then
        echo "mutant $name: edit did not apply, counted as missed"
        missed=$((missed + 1))
        return
    fi
    sources=""
    for s in "$@"; do sources="$sources $rtl/$s.sv"; done
    if ! verilator --binary --timing -Wno-fatal -j 1 -I$tb -Mdir "$dir/obj" -o tb $params "$tb/$bench.sv" "$dir/$file.sv" \
            $sources --top-module "$bench" > "$dir/build.log" 2>&1; then
        echo "mutant $name: does not build, counted as missed"
        missed=$((missed + 1))
        return
    fi
    if "$dir/obj/tb" > "$dir/run.log" 2>&1; then
        echo "mutant $name: MISSED, $bench passed"
        missed=$((missed + 1))
    else
        echo "mutant $name: caught, $(grep -m1 FAIL "$dir/run.log")"
        caught=$((caught + 1))
    fi
}

ram_sources="secded_enc secded_dec tmr_reg tmr_copy tmr_vote"
fifo_sources="reset_sync sync_copy sync_bit tmr_sync tmr_reg tmr_copy tmr_vote"

# Scrubber and corrector rules
run_mutant no_void ram72 tb_ram72 's/scrub_check \&\& !scrub_void \&\& !scrub_hit);/scrub_check);/' $ram_sources
run_mutant no_cancel ram72 tb_ram72 's/= state == WRITE \&\& !scrub_void \&\& !wr_en\[b\]$/= state == WRITE \&\& !wr_en[b]/' $ram_sources
run_mutant no_wait ram72 tb_ram72 "s/assign write_wait = !scrub_void \&\& bank_conflict(scrub_bank);/assign write_wait = 1'b0;/" $ram_sources
run_mutant no_stall ram72 tb_ram72 's/assign rd_ready    = run \&\& !rst;/assign rd_ready    = !rst;/' $ram_sources
run_mutant read_write_back ram72 tb_ram72 's/state_next = scrub_last \&\& !found_uncorrectable/state_next = !found_uncorrectable/' $ram_sources
params="-GDEPTH=256 -GAW=8 -GBANKS=8"
run_mutant no_gather_hold ram72 tb_ram72 's/if (run) group_reg <= group_code;/group_reg <= group_code;/' $ram_sources
params="-GDEPTH=1024 -GAW=10 -GWORDS=2"
run_mutant no_cancel_second_port ram72 tb_ram72 \
    's/assign bank_write_back = state == WRITE \&\& !scrub_void \&\& !(wr_en/assign bank_write_back = state == WRITE \&\& !(wr_en/' \
    $ram_sources
run_mutant no_hit_second_port ram72 tb_ram72 's/ \&\& !(wr_en\[b\] \&\& wr_addr\[b\]\[0\] == scrub_addr\[0\])$//' $ram_sources
run_mutant no_wait_second_port ram72 tb_ram72 \
    "s/assign write_wait = !scrub_void \&\& bank_conflict(scrub_bank);/assign write_wait = 1'b0;/" $ram_sources
params=""

# FIFO reset rules
run_mutant write_side_async_reset fifo_async tb_fifo_async \
    's/assign wr_side_rst = wr_own_rst || rd_rst_seen;/assign wr_side_rst = wr_own_rst || rd_rst;/' $fifo_sources
run_mutant read_side_async_reset fifo_async tb_fifo_async \
    's/assign rd_side_rst = rd_own_rst || wr_rst_seen;/assign rd_side_rst = rd_own_rst || wr_rst;/' $fifo_sources
run_mutant read_side_ignores_write_reset fifo_async tb_fifo_async \
    's/assign rd_side_rst = rd_own_rst || wr_rst_seen;/assign rd_side_rst = rd_own_rst;/' $fifo_sources
run_mutant ready_in_reset fifo_async tb_fifo_async 's/assign wr_ready       = !wr_side_rst \&\& !full;/assign wr_ready       = !full;/' $fifo_sources
run_mutant write_side_ignores_read_reset fifo_async tb_fifo_async \
    's/assign wr_side_rst = wr_own_rst || rd_rst_seen;/assign wr_side_rst = wr_own_rst;/' $fifo_sources

# Code tables
run_mutant secded_column secded_dec tb_secded "s/wanted = (position < 56) ? 3 : 5;/wanted = (position < 55) ? 3 : 5;/" secded_enc
run_mutant code6_entry enc8b10b tb_8b10b "s/5'd19: return 6'b110010;/5'd19: return 6'b110001;/" dec8b10b dec8b10b_lookup dec8b10b_check
run_mutant crc_poly crc32_d64 tb_crc32 "s/32'hEDB88320/32'hEDB88321/"

echo "$caught caught, $missed missed"
test "$missed" -eq 0
