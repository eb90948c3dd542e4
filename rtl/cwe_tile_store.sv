// Double-buffered sensitivity tile in eight 256x64 banks, buffer A in T0-T3 and
// buffer B in T4-T7. Tk and Tk+4 face each other across a channel that holds the
// pair's write register, its A/B read mux and capture register, and its BIST
// collar. A read in cycle t is in read_data from cycle t+2 until the next read,
// and a write is taken by the bank two cycles after it arrives. The collars
// compare BIST reads from the capture registers, so read_data also follows the
// BIST. Each channel runs on its own region clock and keeps its own copy of the
// read select and pending flag, and the banks run on clk.
module cwe_tile_store (
    input  logic         clk,
    input  logic [3:0]   pair_clock,
    input  logic         reset_n,

    // Write side
    input  logic         write_cancel,
    input  logic         write_enable,
    input  logic         write_buffer,
    input  logic         write_half,
    input  logic [7:0]   write_address,
    input  logic [127:0] write_data,

    // Read side
    input  logic         read_enable,
    input  logic         read_buffer,
    input  logic [7:0]   read_address,
    output logic [255:0] read_data,
    output logic         bank_active,

    // BIST collars
    input  logic         bist_start,
    input  logic         bist_member,
    output logic [3:0]   bist_done,
    output logic [3:0]   bist_fail
);

    logic [3:0]       pair_write;
    logic [3:0]       pair_buffer;
    logic [7:0]       pair_address       [4];
    logic [63:0]      pair_data          [4];

    logic [7:0]       bank_enable;
    logic [7:0]       bank_write;
    logic [7:0]       bank_address       [8];
    logic [63:0]      bank_read_data     [8];

    logic [7:0]       bist_enable;
    logic [3:0]       bist_enable_memory;
    logic [3:0]       bist_write;
    logic [3:0]       bist_read;
    logic [7:0]       bist_address       [4];
    logic [63:0]      bist_write_data    [4];
    logic [1:0]       bist_capture       [4];

    // Pair channels. The buffer bit loads only with a write, so that a ready
    // cycle without a beat changes nothing here.
    for (genvar pair = 0; pair < 4; pair++) begin : channel
        logic        write;
        logic        buffer;
        logic [7:0]  address;
        logic [63:0] data;
        logic        pending;
        logic        select;
        logic [63:0] capture;

        always_ff @(posedge pair_clock[pair] or negedge reset_n) begin
            if (!reset_n) begin
                write <= 1'b0;
                buffer <= 1'b0;
            end else begin
                write <= write_enable && write_half == pair[1] && !write_cancel;
                if (write_enable && write_half == pair[1]) begin
                    buffer <= write_buffer;
                end
            end
        end

        always_ff @(posedge pair_clock[pair]) begin
            if (write_enable && write_half == pair[1]) begin
                address <= write_address;
                data <= write_data[64*pair[0]+:64];
            end
        end

        // Read capture after the A/B mux, the only load of A_DOUT. In BIST
        // the select holds the member under test from the start of the run.
        always_ff @(posedge pair_clock[pair] or negedge reset_n) begin
            if (!reset_n) begin
                pending <= 1'b0;
                select <= 1'b0;
            end else begin
                pending <= read_enable;
                if (bist_start) begin
                    select <= bist_member;
                end else if (read_enable) begin
                    select <= read_buffer;
                end
            end
        end

        always_ff @(posedge pair_clock[pair]) begin
            if (pending || bist_capture[pair] != '0) begin
                capture <= select ? bank_read_data[pair+4] : bank_read_data[pair];
            end
        end

        assign pair_write[pair] = write;
        assign pair_buffer[pair] = buffer;
        assign pair_address[pair] = address;
        assign pair_data[pair] = data;
        assign read_data[64*pair+:64] = capture;
    end

    // Bank selection. A bank is enabled only in a cycle in which it is used.
    // The words still in the pair registers when the stream port drops its
    // tiles belong to a dropped tile, so the cancel drops them rather than
    // writing them in the new phase. Words in flight when the stream closes
    // for any other reason are written.
    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            bank_write[bank] = !write_cancel && pair_write[bank%4] && pair_buffer[bank%4] == bank[2];
            bank_enable[bank] = bank_write[bank] || (read_enable && read_buffer == bank[2]);
            bank_address[bank] = bank_write[bank] ? pair_address[bank%4] : read_address;
        end
    end

    assign bank_active = |bank_enable;

    // Banks
    cwe_sram_256x64 tile_bank_0 (
        .clock             (clk),
        .enable            (bank_enable[0]),
        .write             (bank_write[0]),
        .address           (bank_address[0]),
        .write_data        (pair_data[0]),
        .read_data         (bank_read_data[0]),
        .bist_enable       (bist_enable[0]),
        .bist_enable_memory(bist_enable_memory[0]),
        .bist_write        (bist_write[0]),
        .bist_read         (bist_read[0]),
        .bist_address      (bist_address[0]),
        .bist_write_data   (bist_write_data[0])
    );

    cwe_sram_256x64 tile_bank_1 (
        .clock             (clk),
        .enable            (bank_enable[1]),
        .write             (bank_write[1]),
        .address           (bank_address[1]),
        .write_data        (pair_data[1]),
        .read_data         (bank_read_data[1]),
        .bist_enable       (bist_enable[1]),
        .bist_enable_memory(bist_enable_memory[1]),
        .bist_write        (bist_write[1]),
        .bist_read         (bist_read[1]),
        .bist_address      (bist_address[1]),
        .bist_write_data   (bist_write_data[1])
    );

    cwe_sram_256x64 tile_bank_2 (
        .clock             (clk),
        .enable            (bank_enable[2]),
        .write             (bank_write[2]),
        .address           (bank_address[2]),
        .write_data        (pair_data[2]),
        .read_data         (bank_read_data[2]),
        .bist_enable       (bist_enable[2]),
        .bist_enable_memory(bist_enable_memory[2]),
        .bist_write        (bist_write[2]),
        .bist_read         (bist_read[2]),
        .bist_address      (bist_address[2]),
        .bist_write_data   (bist_write_data[2])
    );

    cwe_sram_256x64 tile_bank_3 (
        .clock             (clk),
        .enable            (bank_enable[3]),
        .write             (bank_write[3]),
        .address           (bank_address[3]),
        .write_data        (pair_data[3]),
        .read_data         (bank_read_data[3]),
        .bist_enable       (bist_enable[3]),
        .bist_enable_memory(bist_enable_memory[3]),
        .bist_write        (bist_write[3]),
        .bist_read         (bist_read[3]),
        .bist_address      (bist_address[3]),
        .bist_write_data   (bist_write_data[3])
    );

    cwe_sram_256x64 tile_bank_4 (
        .clock             (clk),
        .enable            (bank_enable[4]),
        .write             (bank_write[4]),
        .address           (bank_address[4]),
        .write_data        (pair_data[0]),
        .read_data         (bank_read_data[4]),
        .bist_enable       (bist_enable[4]),
        .bist_enable_memory(bist_enable_memory[0]),
        .bist_write        (bist_write[0]),
        .bist_read         (bist_read[0]),
        .bist_address      (bist_address[0]),
        .bist_write_data   (bist_write_data[0])
    );

    cwe_sram_256x64 tile_bank_5 (
        .clock             (clk),
        .enable            (bank_enable[5]),
        .write             (bank_write[5]),
        .address           (bank_address[5]),
        .write_data        (pair_data[1]),
        .read_data         (bank_read_data[5]),
        .bist_enable       (bist_enable[5]),
        .bist_enable_memory(bist_enable_memory[1]),
        .bist_write        (bist_write[1]),
        .bist_read         (bist_read[1]),
        .bist_address      (bist_address[1]),
        .bist_write_data   (bist_write_data[1])
    );

    cwe_sram_256x64 tile_bank_6 (
        .clock             (clk),
        .enable            (bank_enable[6]),
        .write             (bank_write[6]),
        .address           (bank_address[6]),
        .write_data        (pair_data[2]),
        .read_data         (bank_read_data[6]),
        .bist_enable       (bist_enable[6]),
        .bist_enable_memory(bist_enable_memory[2]),
        .bist_write        (bist_write[2]),
        .bist_read         (bist_read[2]),
        .bist_address      (bist_address[2]),
        .bist_write_data   (bist_write_data[2])
    );

    cwe_sram_256x64 tile_bank_7 (
        .clock             (clk),
        .enable            (bank_enable[7]),
        .write             (bank_write[7]),
        .address           (bank_address[7]),
        .write_data        (pair_data[3]),
        .read_data         (bank_read_data[7]),
        .bist_enable       (bist_enable[7]),
        .bist_enable_memory(bist_enable_memory[3]),
        .bist_write        (bist_write[3]),
        .bist_read         (bist_read[3]),
        .bist_address      (bist_address[3]),
        .bist_write_data   (bist_write_data[3])
    );

    // BIST collars, one per pair: Tk is member 0 and Tk+4 member 1
    for (genvar pair = 0; pair < 4; pair++) begin : pair_bist
        cwe_mbist_collar #(
            .ADDRESS_WIDTH(8)
        ) collar (
            .clk               (pair_clock[pair]),
            .reset_n           (reset_n),
            .start             (bist_start),
            .member            (bist_member),
            .done              (bist_done[pair]),
            .fail              (bist_fail[pair]),
            .bist_enable       ({bist_enable[pair+4], bist_enable[pair]}),
            .bist_enable_memory(bist_enable_memory[pair]),
            .bist_write        (bist_write[pair]),
            .bist_read         (bist_read[pair]),
            .bist_address      (bist_address[pair]),
            .bist_write_data   (bist_write_data[pair]),
            .bist_capture      (bist_capture[pair]),
            .capture_data_0    (read_data[64*pair+:64]),
            .capture_data_1    (read_data[64*pair+:64])
        );
    end

endmodule
