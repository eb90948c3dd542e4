// Unit bench of cwe_mbist with every collar and macro of the block
//
// Four collars serve the covariance and inverse banks as they would beside the
// lanes, each bank with its capture register, and the tile store brings its own. The bench checks that the groups run
// one after the other in the planned order, that only the macros of the running
// group have their BIST port enabled, and that a bit flipped in one macro during
// its group shows up in the fail bit of that group alone.
`timescale 1ns/1ps
module cwe_mbist_tb;

    logic         clk = 1'b0;
    logic         reset_n = 1'b0;
    logic         start = 1'b0;
    logic         done;
    logic [3:0]   fail;
    logic         lane_collar_start;
    logic         lane_collar_member;
    logic [3:0]   lane_collar_done;
    logic [3:0]   lane_collar_fail;
    logic         tile_collar_start;
    logic         tile_collar_member;
    logic [3:0]   tile_collar_done;
    logic [3:0]   tile_collar_fail;
    logic [255:0] tile_read_data;

    logic [1:0]   lane_bist_enable [4];
    logic [3:0]   lane_bist_enable_memory;
    logic [3:0]   lane_bist_write;
    logic [3:0]   lane_bist_read;
    logic [5:0]   lane_bist_address [4];
    logic [63:0]  lane_bist_write_data [4];
    logic [63:0]  covariance_read_data [4];
    logic [63:0]  inverse_read_data [4];

    cwe_mbist dut (.*);

    for (genvar lane = 0; lane < 4; lane++) begin : lane_slot
        logic [1:0]  bist_capture;
        logic [63:0] covariance_capture;
        logic [63:0] inverse_capture;

        always_ff @(posedge clk) begin
            if (bist_capture[0]) begin
                covariance_capture <= covariance_read_data[lane];
            end
            if (bist_capture[1]) begin
                inverse_capture <= inverse_read_data[lane];
            end
        end

        cwe_mbist_collar #(
            .ADDRESS_WIDTH(6)
        ) collar (
            .clk               (clk),
            .reset_n           (reset_n),
            .start             (lane_collar_start),
            .member            (lane_collar_member),
            .done              (lane_collar_done[lane]),
            .fail              (lane_collar_fail[lane]),
            .bist_enable       (lane_bist_enable[lane]),
            .bist_enable_memory(lane_bist_enable_memory[lane]),
            .bist_write        (lane_bist_write[lane]),
            .bist_read         (lane_bist_read[lane]),
            .bist_address      (lane_bist_address[lane]),
            .bist_write_data   (lane_bist_write_data[lane]),
            .bist_capture      (bist_capture),
            .capture_data_0    (covariance_capture),
            .capture_data_1    (inverse_capture)
        );

        cwe_sram_64x64 covariance_bank (
            .clock             (clk),
            .enable            (1'b0),
            .write             (1'b0),
            .address           (6'd0),
            .write_data        (64'd0),
            .read_data         (covariance_read_data[lane]),
            .bist_enable       (lane_bist_enable[lane][0]),
            .bist_enable_memory(lane_bist_enable_memory[lane]),
            .bist_write        (lane_bist_write[lane]),
            .bist_read         (lane_bist_read[lane]),
            .bist_address      (lane_bist_address[lane]),
            .bist_write_data   (lane_bist_write_data[lane])
        );

        cwe_sram_64x64 inverse_bank (
            .clock             (clk),
            .enable            (1'b0),
            .write             (1'b0),
            .address           (6'd0),
            .write_data        (64'd0),
            .read_data         (inverse_read_data[lane]),
            .bist_enable       (lane_bist_enable[lane][1]),
            .bist_enable_memory(lane_bist_enable_memory[lane]),
            .bist_write        (lane_bist_write[lane]),
            .bist_read         (lane_bist_read[lane]),
            .bist_address      (lane_bist_address[lane]),
            .bist_write_data   (lane_bist_write_data[lane])
        );
    end

    cwe_tile_store tile_store (
        .clk          (clk),
        .reset_n      (reset_n),
        .write_enable (1'b0),
        .write_buffer (1'b0),
        .write_half   (1'b0),
        .write_address(8'd0),
        .write_data   (128'd0),
        .read_enable  (1'b0),
        .read_buffer  (1'b0),
        .read_address (8'd0),
        .read_data    (tile_read_data),
        .bist_start   (tile_collar_start),
        .bist_member  (tile_collar_member),
        .bist_done    (tile_collar_done),
        .bist_fail    (tile_collar_fail)
    );

    always #3.675 clk = !clk;

    // BIST enable of every macro, by group: cov 0-3, inv 0-3, T0-T3, T4-T7
    logic [15:0] macro_bist_enable;
    assign macro_bist_enable = {tile_store.tile_bank_7.bist_enable, tile_store.tile_bank_6.bist_enable,
                                tile_store.tile_bank_5.bist_enable, tile_store.tile_bank_4.bist_enable,
                                tile_store.tile_bank_3.bist_enable, tile_store.tile_bank_2.bist_enable,
                                tile_store.tile_bank_1.bist_enable, tile_store.tile_bank_0.bist_enable,
                                lane_bist_enable[3][1], lane_bist_enable[2][1], lane_bist_enable[1][1], lane_bist_enable[0][1],
                                lane_bist_enable[3][0], lane_bist_enable[2][0], lane_bist_enable[1][0], lane_bist_enable[0][0]};

    int errors = 0;
    int cycle = 0;

    task automatic error(input string text);
        $display("ERROR cycle %0d: %s", cycle, text);
        errors++;
    endtask

    // Group order: once a group has been seen, no earlier group may run again
    int highest_group = -1;
    int group_start [4];
    always @(negedge clk) begin
        cycle++;
        for (int group = 0; group < 4 && reset_n; group++) begin
            logic [3:0] enables;
            enables = macro_bist_enable[4*group+:4];
            if (enables != 4'h0 && enables != 4'hf) begin
                error($sformatf("group %0d partly enabled: %b", group, enables));
            end
            if (enables == 4'hf && group < highest_group) begin
                error($sformatf("group %0d runs after group %0d", group, highest_group));
            end
            if (enables == 4'hf && group > highest_group) begin
                highest_group = group;
                group_start[group] = cycle;
            end
        end
        if (reset_n && int'(|macro_bist_enable[3:0]) + int'(|macro_bist_enable[7:4]) + int'(|macro_bist_enable[11:8]) + int'(|macro_bist_enable[15:12]) > 1) begin
            error("two groups at once");
        end
    end

    task automatic flip(input int macro);
        case (macro)
            1: lane_slot[1].covariance_bank.memory.i_SRAM_1P_behavioral_bm_bist.memory[9][40] = !lane_slot[1].covariance_bank.memory.i_SRAM_1P_behavioral_bm_bist.memory[9][40];
            6: lane_slot[2].inverse_bank.memory.i_SRAM_1P_behavioral_bm_bist.memory[50][0] = !lane_slot[2].inverse_bank.memory.i_SRAM_1P_behavioral_bm_bist.memory[50][0];
            9: tile_store.tile_bank_1.memory.i_SRAM_1P_behavioral_bm_bist.memory[200][63] = !tile_store.tile_bank_1.memory.i_SRAM_1P_behavioral_bm_bist.memory[200][63];
            15: tile_store.tile_bank_7.memory.i_SRAM_1P_behavioral_bm_bist.memory[3][31] = !tile_store.tile_bank_7.memory.i_SRAM_1P_behavioral_bm_bist.memory[3][31];
            default: error("no such macro to corrupt");
        endcase
    endtask

    // One run, with bits flipped in the listed macros while their group runs
    task automatic run(input int corrupt_a, input int corrupt_b, input logic [3:0] expect_fail);
        int cycles;
        logic flipped_a;
        logic flipped_b;
        highest_group = -1;
        flipped_a = corrupt_a < 0;
        flipped_b = corrupt_b < 0;
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        if (done !== 1'b0 || fail !== 4'b0000) begin
            error("done or fail not cleared by start");
        end
        cycles = 1;
        while (!done && cycles < 13000) begin
            @(negedge clk);
            cycles++;
            if (!flipped_a && macro_bist_enable[corrupt_a] && cycle - group_start[corrupt_a / 4] == 300) begin
                flip(corrupt_a);
                flipped_a = 1'b1;
            end
            if (!flipped_b && macro_bist_enable[corrupt_b] && cycle - group_start[corrupt_b / 4] == 300) begin
                flip(corrupt_b);
                flipped_b = 1'b1;
            end
        end
        if (!done) begin
            error("no done");
        end
        if (highest_group != 3) begin
            error("not every group ran");
        end
        if (!flipped_a || !flipped_b) begin
            error("fault not injected");
        end
        if (fail !== expect_fail) begin
            error($sformatf("fail %b expected %b", fail, expect_fail));
        end
        if (macro_bist_enable !== '0) begin
            error("BIST enable high after done");
        end
        $display("run with faults in macros %0d and %0d: fail %b after %0d cycles, groups started at %0d %0d %0d %0d",
                 corrupt_a, corrupt_b, fail, cycles, group_start[0], group_start[1], group_start[2], group_start[3]);
        repeat (10) @(negedge clk);
        if (!done || fail !== expect_fail) begin
            error("done or fail did not hold");
        end
    endtask

    initial begin
        repeat (3) @(negedge clk);
        reset_n = 1'b1;
        repeat (3) @(negedge clk);
        if (done !== 1'b0 || fail !== 4'b0000 || macro_bist_enable !== '0) begin
            error("BIST active after reset");
        end

        run(-1, -1, 4'b0000);
        run(6, -1, 4'b0010);
        run(1, 15, 4'b1001);
        run(9, -1, 4'b0100);

        // A start in mid-run is ignored
        fork
            run(-1, -1, 4'b0000);
            begin
                repeat (3000) @(negedge clk);
                start = 1'b1;
                @(negedge clk);
                start = 1'b0;
            end
        join

        if (errors == 0) begin
            $display("UNIT PASS cwe_mbist");
        end else begin
            $display("UNIT FAIL cwe_mbist %0d errors", errors);
        end
        $finish;
    end

endmodule
