// Unit bench of cwe_sram_256x64 on the kit's functional model
`timescale 1ns/1ps
module cwe_sram_256x64_tb;

    localparam int WORDS = 256;

    logic        clock = 1'b0;
    logic        enable = 1'b0;
    logic        write = 1'b0;
    logic [7:0]  address = '0;
    logic [63:0] write_data = '0;
    logic [63:0] read_data;
    logic        bist_enable = 1'b0;
    logic        bist_enable_memory = 1'b0;
    logic        bist_write = 1'b0;
    logic        bist_read = 1'b0;
    logic [7:0]  bist_address = '0;
    logic [63:0] bist_write_data = '0;

    logic [63:0] reference [WORDS];
    logic [63:0] last_read;
    logic        read_seen = 1'b0;
    int          errors = 0;
    int          reads = 0;

    cwe_sram_256x64 dut (.*);

    always #3.675 clock = !clock;

    initial begin
        for (int cycle = 0; cycle < 4000; cycle++) begin
            // Drive one operation on each port
            @(negedge clock);
            bist_enable = (cycle / 500) % 2 == 1;
            enable = $urandom_range(0, 2) != 0;
            write = $urandom_range(0, 1) == 1 || cycle < 100;
            address = 8'($urandom);
            write_data = {$urandom, $urandom};
            bist_enable_memory = $urandom_range(0, 2) != 0;
            bist_write = $urandom_range(0, 1) == 1;
            bist_read = !bist_write;
            bist_address = 8'($urandom);
            bist_write_data = {$urandom, $urandom};

            // Expected effect of the edge
            @(posedge clock);
            if (bist_enable && bist_enable_memory && bist_write) begin
                reference[bist_address] = bist_write_data;
            end else if (bist_enable && bist_enable_memory && bist_read) begin
                last_read = reference[bist_address];
                read_seen = 1'b1;
                reads++;
            end else if (!bist_enable && enable && write) begin
                reference[address] = write_data;
            end else if (!bist_enable && enable) begin
                last_read = reference[address];
                read_seen = 1'b1;
                reads++;
            end

            // Data after the edge, held until the next read
            #1;
            if (read_seen && read_data !== last_read) begin
                $display("ERROR cycle %0d read_data %h expected %h", cycle, read_data, last_read);
                errors++;
            end
        end

        if (reads < 1000) begin
            $display("ERROR only %0d reads", reads);
            errors++;
        end
        if (errors == 0) begin
            $display("UNIT PASS cwe_sram_256x64 (%0d reads)", reads);
        end else begin
            $display("UNIT FAIL cwe_sram_256x64 %0d errors", errors);
        end
        $finish;
    end

endmodule
