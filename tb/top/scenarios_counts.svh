// Event and poison counts across domain resets

    task automatic scenario_crc_count_rx_reset();
        begin_test("crc_count_rx_reset");
        check(1'b0, "not written");
        end_test();
    endtask

    task automatic scenario_gap_count_pll_loss();
        begin_test("gap_count_pll_loss");
        check(1'b0, "not written");
        end_test();
    endtask

    task automatic scenario_buffer_count_tx_reset();
        begin_test("buffer_count_tx_reset");
        check(1'b0, "not written");
        end_test();
    endtask

    task automatic scenario_poison_at_sram_reset();
        begin_test("poison_at_sram_reset");
        check(1'b0, "not written");
        end_test();
    endtask

    task automatic scenario_poison_bad_headers();
        begin_test("poison_bad_headers");
        check(1'b0, "not written");
        end_test();
    endtask
