// Unit bench of cwe_tile_store on the kit's functional SRAM model
//
// Random writes and reads go to opposite buffers, as the stream port and the
// sequencer use them. The bench checks read data and its timing, that a bank is
// enabled only in a cycle in which it is used, and then runs the collars on
// both buffers, once clean and once with a word corrupted in one bank.
`timescale 1ns/1ps
module cwe_tile_store_tb;

    logic         clk = 1'b0;
    logic         reset_n = 1'b0;
    logic         write_cancel = 1'b0;
    logic         write_enable = 1'b0;
    logic         write_buffer = 1'b0;
    logic         write_half = 1'b0;
    logic [7:0]   write_address = '0;
    logic [127:0] write_data = '0;
    logic         read_enable = 1'b0;
    logic         read_buffer = 1'b0;
    logic [7:0]   read_address = '0;
    logic [255:0] read_data;
    logic         bank_active;
    logic         bist_start = 1'b0;
    logic         bist_member = 1'b0;
    logic [3:0]   bist_done;
    logic [3:0]   bist_fail;
    logic [3:0]   pair_clock;

    // every channel on the free-running clock
    assign pair_clock = {4{clk}};

    cwe_tile_store dut (.*);

    always #3.675 clk = !clk;

    logic [63:0]  reference [8][256];
    logic [255:0] captured_data;
    logic [255:0] macro_data;
    logic         macro_read = 1'b0;
    logic         read_seen = 1'b0;
    logic         pending_write = 1'b0;
    logic         pending_buffer;
    logic         pending_half;
    logic [7:0]   pending_address;
    logic [127:0] pending_word;
    logic [7:0]   expected_enable;
    logic [7:0]   macro_enable;
    logic [7:0]   macro_bist_enable;
    int           reads = 0;
    int           errors = 0;
    int           cycle = 0;

    task automatic error(input string text);
        $display("ERROR cycle %0d: %s", cycle, text);
        errors++;
    endtask

    assign macro_enable = {dut.tile_bank_7.enable, dut.tile_bank_6.enable, dut.tile_bank_5.enable, dut.tile_bank_4.enable,
                           dut.tile_bank_3.enable, dut.tile_bank_2.enable, dut.tile_bank_1.enable, dut.tile_bank_0.enable};
    assign macro_bist_enable = {dut.tile_bank_7.bist_enable, dut.tile_bank_6.bist_enable, dut.tile_bank_5.bist_enable, dut.tile_bank_4.bist_enable,
                                dut.tile_bank_3.bist_enable, dut.tile_bank_2.bist_enable, dut.tile_bank_1.bist_enable, dut.tile_bank_0.bist_enable};

    task automatic run_bist(input logic member, input int corrupt_bank, output logic [3:0] fail);
        int cycles;
        @(negedge clk);
        bist_member = member;
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        cycles = 1;
        while (bist_done != 4'hf && cycles < 20000) begin
            @(negedge clk);
            cycles++;
            // Flip one bit of a word after the first March element has written it
            if (corrupt_bank >= 0 && cycles == 400) begin
                case (corrupt_bank)
                    2: dut.tile_bank_2.memory.i_SRAM_1P_behavioral_bm_bist.memory[37][5] = !dut.tile_bank_2.memory.i_SRAM_1P_behavioral_bm_bist.memory[37][5];
                    6: dut.tile_bank_6.memory.i_SRAM_1P_behavioral_bm_bist.memory[37][60] = !dut.tile_bank_6.memory.i_SRAM_1P_behavioral_bm_bist.memory[37][60];
                    default: error("no such bank to corrupt");
                endcase
            end
            for (int bank = 0; bank < 8; bank++) begin
                if (macro_bist_enable[bank] && bank / 4 != int'(member)) begin
                    error($sformatf("BIST enable on bank %0d while testing member %0d", bank, member));
                end
            end
        end
        if (cycles >= 20000) begin
            error("BIST did not finish");
        end
        if (cycles < 5120) begin
            error($sformatf("BIST finished after only %0d cycles", cycles));
        end
        @(negedge clk);
        if (macro_bist_enable != '0) begin
            error("BIST enable still high after done");
        end
        fail = bist_fail;
        $display("BIST member %0d took %0d cycles, fail %b", member, cycles, fail);
    endtask

    initial begin
        logic [3:0] fail;

        repeat (3) @(negedge clk);
        reset_n = 1'b1;

        // Fill both buffers first, then mix reads and writes. Inputs change at
        // the falling edge and the checks run just before the rising edge.
        for (cycle = 0; cycle < 20000; cycle++) begin
            @(negedge clk);
            write_enable = cycle < 1024 || $urandom_range(0, 3) != 0;
            if (cycle < 1024) begin
                write_buffer = cycle >= 512;
                write_half = cycle[0];
                write_address = 8'(cycle / 2);
            end else begin
                if (cycle % 700 == 0) begin
                    write_buffer = !write_buffer;
                end
                write_half = 1'($urandom);
                write_address = 8'($urandom);
            end
            write_data = {$urandom, $urandom, $urandom, $urandom};
            read_buffer = !write_buffer;
            read_enable = cycle >= 1024 && $urandom_range(0, 2) != 0 && !(pending_write && pending_buffer == read_buffer);
            read_address = 8'($urandom);

            #3;
            if (read_seen && read_data !== captured_data) begin
                error($sformatf("read_data %h expected %h", read_data, captured_data));
            end
            expected_enable = '0;
            if (pending_write) begin
                expected_enable[4*pending_buffer+2*pending_half] = 1'b1;
                expected_enable[4*pending_buffer+2*pending_half+1] = 1'b1;
            end
            if (read_enable) begin
                expected_enable[4*read_buffer+:4] = 4'hf;
            end
            if (macro_enable !== expected_enable) begin
                error($sformatf("bank enables %b expected %b", macro_enable, expected_enable));
            end
            if (macro_bist_enable !== '0) begin
                error("BIST enable outside BIST");
            end

            // The coming edge
            if (macro_read) begin
                captured_data = macro_data;
                read_seen = 1'b1;
            end
            macro_read = read_enable;
            if (read_enable) begin
                for (int bank = 0; bank < 4; bank++) begin
                    macro_data[64*bank+:64] = reference[4*read_buffer+bank][read_address];
                end
                reads++;
            end
            if (pending_write) begin
                reference[4*pending_buffer+2*pending_half][pending_address] = pending_word[63:0];
                reference[4*pending_buffer+2*pending_half+1][pending_address] = pending_word[127:64];
            end
            pending_write = write_enable;
            pending_buffer = write_buffer;
            pending_half = write_half;
            pending_address = write_address;
            pending_word = write_data;
        end

        // BIST on both buffers, clean
        @(negedge clk);
        write_enable = 1'b0;
        read_enable = 1'b0;
        repeat (4) @(negedge clk);
        run_bist(1'b0, -1, fail);
        if (fail !== 4'b0000) begin
            error($sformatf("clean buffer A failed BIST: %b", fail));
        end
        run_bist(1'b1, -1, fail);
        if (fail !== 4'b0000) begin
            error($sformatf("clean buffer B failed BIST: %b", fail));
        end

        // BIST with one bad bit in T2, then in T6
        run_bist(1'b0, 2, fail);
        if (fail !== 4'b0100) begin
            error($sformatf("corrupted T2 gave fail %b", fail));
        end
        run_bist(1'b1, 6, fail);
        if (fail !== 4'b0100) begin
            error($sformatf("corrupted T6 gave fail %b", fail));
        end

        // Functional use after BIST
        @(negedge clk);
        write_enable = 1'b1;
        write_buffer = 1'b0;
        write_half = 1'b1;
        write_address = 8'd200;
        write_data = {64'h0123_4567_89ab_cdef, 64'hfedc_ba98_7654_3210};
        @(negedge clk);
        write_enable = 1'b0;
        repeat (2) @(negedge clk);
        read_enable = 1'b1;
        read_buffer = 1'b0;
        read_address = 8'd200;
        @(negedge clk);
        read_enable = 1'b0;
        @(negedge clk);
        if (read_data[255:128] !== {64'h0123_4567_89ab_cdef, 64'hfedc_ba98_7654_3210}) begin
            error($sformatf("read after BIST %h", read_data[255:128]));
        end

        if (errors == 0) begin
            $display("UNIT PASS cwe_tile_store (%0d reads)", reads);
        end else begin
            $display("UNIT FAIL cwe_tile_store %0d errors", errors);
        end
        $finish;
    end

endmodule
