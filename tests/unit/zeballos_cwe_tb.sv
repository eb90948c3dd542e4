// Smoke bench of the whole engine: one prescan, the factor rows and the pixels
// of one case from tests/cases, compared word for word.
`timescale 1ns/1ps
module zeballos_cwe_tb;

    localparam real CLK_PERIOD = 7.35;
    localparam real HCLK_PERIOD = 20.0;

    logic         clk = 1'b0;
    logic         hclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         hresetn = 1'b0;
    logic [511:0] smp_data = '0;
    logic         smp_valid = 1'b0;
    logic         smp_ready;
    logic [511:0] wgt_data;
    logic         wgt_valid;
    logic         wgt_ready = 1'b1;
    logic         wgt_factor;
    logic         wgt_last;
    logic [127:0] sens_tdata = '0;
    logic         sens_tvalid = 1'b0;
    logic         sens_tready;
    logic         sens_tlast = 1'b0;
    logic         hsel = 1'b0;
    logic [11:0]  haddr = '0;
    logic [1:0]   htrans = '0;
    logic         hwrite = 1'b0;
    logic [31:0]  hwdata = '0;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic         irq;
    logic [9:0]   scan_out;

    zeballos_cwe dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .hclk       (hclk),
        .hresetn    (hresetn),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (10'd0),
        .scan_out   (scan_out),
        .smp_data   (smp_data),
        .smp_valid  (smp_valid),
        .smp_ready  (smp_ready),
        .wgt_data   (wgt_data),
        .wgt_valid  (wgt_valid),
        .wgt_ready  (wgt_ready),
        .wgt_factor (wgt_factor),
        .wgt_last   (wgt_last),
        .sens_tdata (sens_tdata),
        .sens_tvalid(sens_tvalid),
        .sens_tready(sens_tready),
        .sens_tlast (sens_tlast),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (3'd2),
        .hready     (hreadyout),
        .hwdata     (hwdata),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .hrdata     (hrdata),
        .irq        (irq)
    );

    always #(CLK_PERIOD / 2) clk = !clk;
    always #(HCLK_PERIOD / 2) hclk = !hclk;

    // Case files
    string        case_name;
    logic [31:0]  config_words [16];
    logic [511:0] samples      [1024];
    logic [511:0] factor_rows  [16];
    logic [127:0] beats        [2048];
    logic [511:0] weights      [512];
    int           vectors;
    int           tiles;
    int           pixel_limit;
    int           ready_percent;
    int           seed;
    int           restart_after;
    int           represcan;
    int           restart_state = 0;
    int           tile_offset = 0;

    // Results
    int  errors = 0;
    int  cycle = 0;
    int  last_sample_cycle = 0;
    int  factor_cycle = -1;
    int  factor_seen = 0;
    int  pixels_seen = 0;
    int  pixel_first_cycle = 0;
    int  pixel_last_cycle = 0;
    logic [31:0] status;

    // Everything on the bench side moves and samples on the falling edge, so a
    // handshake seen there is taken on the next rising edge.
    always @(negedge clk) begin
        cycle <= cycle + 1;
    end

    // AHB-Lite single transfers
    task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
        @(negedge hclk);
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = 1'b1;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = data;
        while (!hreadyout) begin
            @(negedge hclk);
        end
        if (hresp) begin
            $display("BENCH FAIL write %h got ERROR", address);
            errors++;
        end
    endtask

    task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
        @(negedge hclk);
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = 1'b0;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        while (!hreadyout) begin
            @(negedge hclk);
        end
        data = hrdata;
    endtask

    // Samples, offered back to back
    task automatic send_samples();
        int v;
        v = 0;
        @(negedge clk);
        smp_valid = 1'b1;
        smp_data = samples[0];
        while (v < vectors) begin
            if (smp_ready) begin
                last_sample_cycle = cycle;
                v++;
                @(negedge clk);
                if (v < vectors) begin
                    smp_data = samples[v];
                end else begin
                    smp_valid = 1'b0;
                end
            end else begin
                @(negedge clk);
            end
        end
    endtask

    // Stream beats, offered back to back
    task automatic send_stream();
        int b;
        int limit;
        b = 0;
        limit = restart_after > 0 ? 512 * 64 : 512 * tiles;
        @(negedge clk);
        sens_tvalid = 1'b1;
        sens_tdata = beats[0];
        sens_tlast = 1'b0;
        while (b < limit) begin
            if (sens_tready) begin
                b++;
                @(negedge clk);
                sens_tdata = beats[b % (512 * tiles)];
                sens_tlast = b % 512 == 511;
                sens_tvalid = b < limit;
            end else begin
                @(negedge clk);
            end
        end
    endtask

    // Weight bus monitor, with the combiner's back-pressure
    always @(negedge clk) begin
        wgt_ready = ready_percent >= 100 || int'($urandom_range(99)) < ready_percent;
        if (wgt_valid && wgt_ready) begin
            if (wgt_factor) begin
                if (factor_seen >= 32 || wgt_data !== factor_rows[factor_seen % 16]) begin
                    $display("BENCH FAIL factor row %0d", factor_seen);
                    $display("  got      %h", wgt_data);
                    $display("  expected %h", factor_rows[factor_seen % 16]);
                    errors++;
                end
                if (wgt_last != (factor_seen % 16 == 15)) begin
                    $display("BENCH FAIL wgt_last on factor row %0d", factor_seen);
                    errors++;
                end
                if (wgt_last) begin
                    factor_cycle = cycle;
                end
                factor_seen++;
            end else begin
                // After a STOP and IMAGE the next beat must open one of the tiles
                if (restart_state == 2) begin
                    restart_state = 3;
                    tile_offset = -1;
                    for (int t = 0; t < tiles; t++) begin
                        if (wgt_data === weights[128 * t]) begin
                            tile_offset = 128 * t - pixels_seen;
                        end
                    end
                    if (tile_offset < 0 && pixels_seen > 0) begin
                        $display("BENCH FAIL beat after the restart opens no tile");
                        errors++;
                        tile_offset = 0;
                    end
                end
                if (pixels_seen >= pixel_limit || wgt_data !== weights[(pixels_seen + tile_offset) % (128 * tiles)]) begin
                    $display("BENCH FAIL pixel %0d", pixels_seen);
                    $display("  got      %h", wgt_data);
                    if (pixels_seen < pixel_limit) begin
                        $display("  expected %h", weights[(pixels_seen + tile_offset) % (128 * tiles)]);
                    end
                    errors++;
                end
                if (wgt_last != ((pixels_seen + tile_offset) % 128 == 127)) begin
                    $display("BENCH FAIL wgt_last on pixel %0d", pixels_seen);
                    errors++;
                end
                if (pixels_seen == 0) begin
                    pixel_first_cycle = cycle;
                end
                pixel_last_cycle = cycle;
                pixels_seen++;
            end
        end
    end

    initial begin
        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = "nominal";
        end
        if (!$value$plusargs("pixels=%d", pixel_limit)) begin
            pixel_limit = 128;
        end
        if (!$value$plusargs("ready=%d", ready_percent)) begin
            ready_percent = 100;
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        $readmemh({"tests/cases/", case_name, "/config.hex"}, config_words);
        $readmemh({"tests/cases/", case_name, "/samples.hex"}, samples);
        $readmemh({"tests/cases/", case_name, "/factor.hex"}, factor_rows);
        if ($isunknown(config_words[4]) || config_words[4] == 0) begin
            $display("BENCH FAIL no case files in tests/cases/%s", case_name);
            $finish;
        end
        vectors = int'(config_words[4]);
        tiles = int'(config_words[5]);
        if (tiles > 0) begin
            $readmemh({"tests/cases/", case_name, "/sens.hex"}, beats);
            $readmemh({"tests/cases/", case_name, "/weights.hex"}, weights);
        end
        if (!$value$plusargs("restart=%d", restart_after)) begin
            restart_after = 0;
        end
        if (tiles > 1 && restart_after == 0) begin
            tiles = 1;
        end
        if (restart_after > 0) begin
            pixel_limit = restart_after + 128;
        end
        if (tiles == 0) begin
            pixel_limit = 0;
        end

        #100;
        hresetn = 1'b1;
        #100;
        rst_n = 1'b1;
        #200;

        bus_write(12'h004, config_words[3]);
        bus_write(12'h008, 32'd1);

        fork
            send_samples();
            if (tiles > 0) begin
                send_stream();
            end
        join_none

        // A STOP and IMAGE, or a new PRESCAN, after some pixels of a tile
        if (!$value$plusargs("represcan=%d", represcan)) begin
            represcan = 0;
        end
        if (restart_after > 0) begin
            fork
                begin
                    wait (pixels_seen == restart_after);
                    restart_state = 1;
                    if (represcan != 0) begin
                        bus_write(12'h008, 32'd1);
                        restart_state = 2;
                        send_samples();
                    end else begin
                        bus_write(12'h008, 32'd3);
                        bus_write(12'h008, 32'd2);
                        restart_state = 2;
                    end
                end
            join_none
        end

        fork
            begin
                wait (factor_seen == (represcan != 0 ? 32 : 16) && pixels_seen == pixel_limit);
            end
            begin
                if (config_words[6] != 0) begin
                    do begin
                        bus_read(12'h00C, status);
                    end while (!status[4]);
                end else begin
                    wait (0);
                end
            end
            begin
                repeat (200000) @(posedge clk);
                $display("BENCH FAIL watchdog: factor rows %0d, pixels %0d", factor_seen, pixels_seen);
                errors++;
            end
        join_any
        disable fork;
        repeat (20) @(posedge clk);

        bus_read(12'h00C, status);
        if (config_words[6] != 0) begin
            if (!status[4] || status[15:12] != config_words[7][3:0] || factor_seen != 0) begin
                $display("BENCH FAIL pivot flag %0d column %0d, factor rows %0d", status[4], status[15:12], factor_seen);
                errors++;
            end
        end else begin
            $display("FIGURE factor_latency_cycles %0d", factor_cycle - last_sample_cycle);
        end
        if (status[5] != config_words[8][0]) begin
            $display("BENCH FAIL ovf %0d", status[5]);
            errors++;
        end
        if (config_words[9] != 2 && status[6] != config_words[9][0]) begin
            $display("BENCH FAIL fsat %0d", status[6]);
            errors++;
        end
        if (pixels_seen > 1) begin
            $display("FIGURE pixel_interval_cycles %0d", (pixel_last_cycle - pixel_first_cycle) / (pixels_seen - 1));
        end
        $display("case %s: %0d factor rows, %0d pixels, %0d errors", case_name, factor_seen, pixels_seen, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
