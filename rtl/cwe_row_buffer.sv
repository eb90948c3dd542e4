// Row k of L' for the four lanes, double-buffered so that the owner of row k+1
// can fill the next row while the lanes read the current one
module cwe_row_buffer (
    input  logic         clk,

    // Fill from the owner of the next row
    input  logic [3:0]   fill_valid,
    input  logic [15:0]  fill_index,
    input  logic [143:0] fill_data,

    // Next row becomes current
    input  logic         swap,

    // One read port per lane, registered
    input  logic [3:0]   read_valid,
    input  logic [15:0]  read_index,
    output logic [143:0] read_data
);

    logic [35:0] next_row    [16];
    logic [35:0] current_row [16];
    logic        write_valid;
    logic [3:0]  write_index;
    logic [35:0] write_data;

    // Only the owner of row k+1 fills in a column
    always_comb begin
        write_valid = 1'b0;
        write_index = '0;
        write_data = '0;
        for (int lane = 0; lane < 4; lane++) begin
            if (fill_valid[lane]) begin
                write_valid = 1'b1;
                write_index = fill_index[4*lane+:4];
                write_data = fill_data[36*lane+:36];
            end
        end
    end

    // The last entry of a row may arrive in the cycle of the swap. The bypass
    // is written as AND-OR rather than as the same mux that loads next_row,
    // because synthesis would share that mux and then give next_row no enable.
    always_ff @(posedge clk) begin
        for (int p = 0; p < 16; p++) begin
            if (write_valid && write_index == 4'(p)) begin
                next_row[p] <= write_data;
            end
            if (swap) begin
                current_row[p] <= ({36{write_valid && write_index == 4'(p)}} & write_data)
                    | ({36{!(write_valid && write_index == 4'(p))}} & next_row[p]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (read_valid[lane]) begin
                read_data[36*lane+:36] <= current_row[read_index[4*lane+:4]];
            end
        end
    end

endmodule
