// Status spacing, SRAM pin registers and the reset pin

    task automatic scenario_status_spacing_tx_reset();
        begin_test("status_spacing_tx_reset");
        check(1'b0, "not written");
        end_test();
    endtask

    task automatic scenario_sram_io_registers();
        begin_test("sram_io_registers");
        check(1'b0, "not written");
        end_test();
    endtask

    task automatic scenario_reset_n_undriven();
        begin_test("reset_n_undriven");
        check(1'b0, "not written");
        end_test();
    endtask
