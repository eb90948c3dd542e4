// Unit bench of cwe_ahb_regs, with the real command handshake behind it
//
// A pipelined AHB-Lite master runs directed transfers against the register map,
// checks every response and read value, and counts wait states. COMMAND writes
// go through cwe_cdc_handshake to an engine side that logs them, with rst_n and
// hresetn applied as in the top.
`timescale 1ns/1ps
module cwe_ahb_regs_tb;

    typedef struct packed {
        logic        select;
        logic [1:0]  trans;
        logic        write;
        logic [2:0]  size;
        logic [11:0] address;
        logic [31:0] data;
        logic        check;
        logic        expect_error;
    } request_t;

    logic        hclk = 1'b0;
    logic        clk = 1'b0;
    logic        hresetn = 1'b0;
    logic        rst_n = 1'b0;
    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0]  htrans = '0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic        hready;
    logic [31:0] hwdata = '0;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        irq;

    logic        command_start;
    logic [2:0]  command_code;
    logic [21:0] command_config;
    logic        command_done;
    logic        command_error;
    logic        command_busy;

    logic        engine_reset_n;
    logic        engine_in_reset;
    logic        host_in_reset;
    logic        command_valid;
    logic [2:0]  engine_code;
    logic [21:0] engine_config;

    logic [2:0]  phase = '0;
    logic        factor_valid = 1'b0;
    logic        pivot_failed = 1'b0;
    logic [3:0]  pivot_column = '0;
    logic        ovf = 1'b0;
    logic        fsat = 1'b0;
    logic        tlast_error = 1'b0;
    logic        bist_done = 1'b0;
    logic        bist_failed = 1'b0;
    logic [3:0]  bist_result = '0;
    logic [15:0] zero_norm_gray = '0;

    assign hready = hreadyout;

    cwe_ahb_regs dut (.*);

    cwe_cdc_handshake handshake (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .engine_in_reset(engine_in_reset),
        .host_start     (command_start),
        .host_code      (command_code),
        .host_config    (command_config),
        .host_done      (command_done),
        .host_error     (command_error),
        .host_busy      (command_busy),
        .clk            (clk),
        .engine_reset_n (engine_reset_n),
        .host_in_reset  (host_in_reset),
        .command_valid  (command_valid),
        .command_code   (engine_code),
        .command_config (engine_config)
    );

    cwe_reset_sync engine_reset (
        .clock      (clk),
        .test_mode  (1'b0),
        .reset_in_n (rst_n),
        .reset_out_n(engine_reset_n)
    );

    cwe_sync engine_flag (
        .clock   (hclk),
        .reset_n (1'b1),
        .data_in (!engine_reset_n),
        .data_out(engine_in_reset)
    );

    cwe_sync host_flag (
        .clock   (clk),
        .reset_n (1'b1),
        .data_in (!hresetn),
        .data_out(host_in_reset)
    );

    always #10 hclk = !hclk;

    initial begin
        #1.3;
        forever begin
            #3.675 clk = !clk;
        end
    end

    logic [24:0] executed [$];
    int          errors = 0;
    int          last_waits = 0;
    int          command_waits_max = 0;
    int          command_waits_min = 1000;

    always @(posedge command_valid) begin
        #0.01;
        executed.push_back({engine_code, engine_config});
    end

    task automatic error(input string text);
        $display("ERROR %0t: %s", $realtime, text);
        errors++;
    endtask

    // Protocol checks on every cycle
    logic hresp_previous = 1'b0;
    logic hreadyout_previous = 1'b1;
    always @(posedge hclk) begin
        if (hresetn) begin
            if (hresp && hreadyout && !(hresp_previous && !hreadyout_previous)) begin
                error("ERROR response without its first cycle");
            end
            if (hresp_previous && !hreadyout_previous && !(hresp && hreadyout)) begin
                error("ERROR response without its second cycle");
            end
            if (irq !== |(dut.irq_status & dut.irq_enable)) begin
                error("irq does not match IRQ_STATUS and IRQ_ENABLE");
            end
        end
        hresp_previous = hresp;
        hreadyout_previous = hreadyout;
    end

    function automatic request_t write_word(input logic [11:0] address, input logic [31:0] data, input logic expect_error = 1'b0);
        return '{select: 1'b1, trans: 2'b10, write: 1'b1, size: 3'd2, address: address, data: data, check: 1'b0, expect_error: expect_error};
    endfunction

    function automatic request_t read_word(input logic [11:0] address, input logic [31:0] data);
        return '{select: 1'b1, trans: 2'b10, write: 1'b0, size: 3'd2, address: address, data: data, check: 1'b1, expect_error: 1'b0};
    endfunction

    function automatic request_t idle_cycle();
        return '{select: 1'b0, trans: 2'b00, write: 1'b0, size: 3'd2, address: 12'd0, data: 32'd0, check: 1'b0, expect_error: 1'b0};
    endfunction

    // Pipelined master: the next address phase overlaps the current data phase.
    // Call it just after a rising edge of hclk.
    task automatic transfers(input request_t requests [$]);
        request_t data_phase;
        logic     data_active;
        int       index;
        int       waits;
        data_active = 1'b0;
        index = 0;
        waits = 0;
        while (index < requests.size() || data_active) begin
            logic address_active;
            address_active = index < requests.size() && requests[index].select && requests[index].trans[1];
            if (index < requests.size()) begin
                hsel = requests[index].select;
                htrans = requests[index].trans;
                hwrite = requests[index].write;
                hsize = requests[index].size;
                haddr = requests[index].address;
            end else begin
                hsel = 1'b0;
                htrans = 2'b00;
            end
            if (data_active && data_phase.write) begin
                hwdata = data_phase.data;
            end
            #18;
            if (data_active && hreadyout) begin
                if (hresp !== data_phase.expect_error) begin
                    error($sformatf("address %h: response %b expected %b", data_phase.address, hresp, data_phase.expect_error));
                end
                if (data_phase.check && hrdata !== data_phase.data) begin
                    error($sformatf("read %h: %h expected %h", data_phase.address, hrdata, data_phase.data));
                end
                if (data_phase.address[11:2] != 10'd2 && waits != 0) begin
                    error($sformatf("address %h: %0d wait states", data_phase.address, waits));
                end
                last_waits = waits;
                data_active = 1'b0;
                waits = 0;
            end else if (data_active) begin
                waits++;
                if (waits > 50) begin
                    error("transfer never completed");
                    data_active = 1'b0;
                end
            end
            if (hreadyout && index < requests.size()) begin
                if (address_active) begin
                    data_phase = requests[index];
                    data_active = 1'b1;
                end
                index++;
            end
            @(posedge hclk);
            #1;
        end
        hsel = 1'b0;
        htrans = 2'b00;
    endtask

    task automatic single(input request_t request);
        request_t list [$];
        list.push_back(request);
        transfers(list);
    endtask

    function automatic logic [15:0] gray(input logic [15:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    task automatic command(input logic [2:0] code, input logic [21:0] configuration, input logic expect_error);
        int count_before;
        count_before = executed.size();
        single(write_word(12'h008, {29'd0, code}, expect_error));
        repeat (20) @(posedge hclk);
        #1;
        if (!expect_error && (executed.size() != count_before + 1 || executed[count_before] != {code, configuration})) begin
            error($sformatf("command %0d not executed once with its configuration", code));
        end
        if (expect_error && executed.size() != count_before) begin
            error($sformatf("command %0d executed after ERROR", code));
        end
        if (!expect_error) begin
            command_waits_max = last_waits > command_waits_max ? last_waits : command_waits_max;
            command_waits_min = last_waits < command_waits_min ? last_waits : command_waits_min;
        end
    endtask

    initial begin
        request_t list [$];

        // Transfers in the first cycle after hresetn rises
        rst_n = 1'b1;
        repeat (6) @(posedge hclk);
        #0.5;
        hresetn = 1'b1;
        #0.5;
        list = '{write_word(12'h014, 32'h0000_000f), read_word(12'h014, 32'h0000_000f), read_word(12'h000, 32'h5A43_0100)};
        transfers(list);

        // Identity, reset values, unmapped addresses
        list = '{read_word(12'h004, 32'h0000_0005), read_word(12'h008, 32'd0), read_word(12'h010, 32'd0),
                 read_word(12'h018, 32'd0), read_word(12'h01c, 32'd0), read_word(12'h020, 32'd0),
                 read_word(12'h800, 32'd0), read_word(12'hffc, 32'd0), write_word(12'h020, 32'hffff_ffff),
                 read_word(12'h020, 32'd0), read_word(12'h001, 32'h5A43_0100)};
        transfers(list);

        // CONFIG fields and clamping, each read right behind its write
        for (int count = 0; count < 16; count++) begin
            logic [3:0] clamped;
            clamped = count < 5 ? 4'd5 : count > 10 ? 4'd10 : 4'(count);
            list = '{write_word(12'h004, ($urandom & 32'hffc0_f0f0) | 32'h002a_0300 | 32'(count)),
                     read_word(12'h004, {10'd0, 6'h2a, 4'd0, 4'h3, 4'd0, clamped})};
            transfers(list);
        end

        // Byte size is ignored
        list = '{'{select: 1'b1, trans: 2'b10, write: 1'b1, size: 3'd0, address: 12'h006, data: 32'h0015_0407, check: 1'b0, expect_error: 1'b0},
                 read_word(12'h004, 32'h0015_0407)};
        transfers(list);

        // IDLE, BUSY and unselected transfers do nothing
        list = '{'{select: 1'b1, trans: 2'b00, write: 1'b1, size: 3'd2, address: 12'h004, data: 32'h0, check: 1'b0, expect_error: 1'b0},
                 '{select: 1'b1, trans: 2'b01, write: 1'b1, size: 3'd2, address: 12'h004, data: 32'h0, check: 1'b0, expect_error: 1'b0},
                 '{select: 1'b0, trans: 2'b10, write: 1'b1, size: 3'd2, address: 12'h004, data: 32'h0, check: 1'b0, expect_error: 1'b0},
                 read_word(12'h004, 32'h0015_0407)};
        transfers(list);

        // Commands carry CONFIG to the engine, and a read of COMMAND gives 0
        command(3'd1, 22'h15_0407, 1'b0);
        command(3'd4, 22'h15_0407, 1'b0);
        command(3'd0, 22'h15_0407, 1'b0);
        list = '{write_word(12'h004, 32'h003f_0f0a), write_word(12'h008, 32'd2), read_word(12'h008, 32'd0), write_word(12'h008, 32'd3),
                 read_word(12'h004, 32'h003f_0f0a)};
        transfers(list);
        repeat (20) @(posedge hclk);
        if (executed.size() < 5 || executed[3] != {3'd2, 22'h3f_0f0a} || executed[4] != {3'd3, 22'h3f_0f0a}) begin
            error("back-to-back commands not executed in order");
        end

        // Engine in reset: ERROR, and nothing reaches the engine
        @(posedge hclk);
        #1;
        rst_n = 1'b0;
        repeat (4) @(posedge hclk);
        #1;
        command(3'd1, 22'h3f_0f0a, 1'b1);
        list = '{read_word(12'h00c, 32'h0000_0400), read_word(12'h004, 32'h003f_0f0a)};
        transfers(list);
        rst_n = 1'b1;
        repeat (6) @(posedge hclk);
        #1;
        command(3'd1, 22'h3f_0f0a, 1'b0);

        // Engine enters reset while the command waits
        fork
            command(3'd2, 22'h3f_0f0a, 1'b1);
            begin
                @(posedge hclk);
                #1;
                rst_n = 1'b0;
                #100;
                rst_n = 1'b1;
            end
        join
        repeat (6) @(posedge hclk);
        #1;

        // STATUS fields
        phase = 3'd4;
        factor_valid = 1'b1;
        pivot_failed = 1'b1;
        pivot_column = 4'hb;
        ovf = 1'b1;
        fsat = 1'b0;
        tlast_error = 1'b1;
        bist_done = 1'b0;
        bist_failed = 1'b1;
        bist_result = 4'b1010;
        repeat (2) @(posedge hclk);
        #1;
        list = '{read_word(12'h00c, 32'h0000_b2bc), read_word(12'h01c, 32'h0000_000a), read_word(12'h010, 32'h0000_000b)};
        transfers(list);
        phase = 3'd3;
        factor_valid = 1'b0;
        pivot_failed = 1'b0;
        ovf = 1'b0;
        fsat = 1'b1;
        tlast_error = 1'b0;
        bist_done = 1'b1;
        bist_failed = 1'b0;
        repeat (2) @(posedge hclk);
        #1;
        list = '{read_word(12'h00c, 32'h0000_b143), read_word(12'h010, 32'h0000_000f)};
        transfers(list);

        // IRQ_STATUS: write 1 to clear, irq follows IRQ_ENABLE
        list = '{write_word(12'h010, 32'h0000_0005), read_word(12'h010, 32'h0000_000a), write_word(12'h014, 32'h0000_0002)};
        transfers(list);
        @(posedge hclk);
        #1;
        if (irq !== 1'b1) begin
            error("irq low with pivot failed pending and enabled");
        end
        list = '{write_word(12'h014, 32'h0000_0001), read_word(12'h014, 32'h0000_0001)};
        transfers(list);
        @(posedge hclk);
        #1;
        if (irq !== 1'b0) begin
            error("irq high with no enabled bit pending");
        end

        // An event in the cycle of its clear wins
        fork
            single(write_word(12'h010, 32'h0000_000f));
            begin
                @(posedge hclk);
                #1;
                factor_valid = 1'b1;
            end
        join
        list = '{read_word(12'h010, 32'h0000_0001)};
        transfers(list);
        @(posedge hclk);
        #1;
        if (irq !== 1'b1) begin
            error("irq low after factor done");
        end
        list = '{write_word(12'h010, 32'h0000_0001), read_word(12'h010, 32'h0000_0000)};
        transfers(list);

        // Each event bit on its own
        for (int event_index = 0; event_index < 4; event_index++) begin
            factor_valid = 1'b0;
            pivot_failed = 1'b0;
            bist_done = 1'b0;
            tlast_error = 1'b0;
            repeat (2) @(posedge hclk);
            #1;
            case (event_index)
                0: factor_valid = 1'b1;
                1: pivot_failed = 1'b1;
                2: bist_done = 1'b1;
                default: tlast_error = 1'b1;
            endcase
            repeat (2) @(posedge hclk);
            #1;
            list = '{read_word(12'h010, 32'(1 << event_index)), write_word(12'h010, 32'(1 << event_index)), read_word(12'h010, 32'h0)};
            transfers(list);
        end

        // Zero-norm count arrives in Gray code
        for (int trial = 0; trial < 20; trial++) begin
            logic [15:0] count;
            count = trial == 0 ? 16'hffff : 16'($urandom);
            zero_norm_gray = gray(count);
            repeat (2) @(posedge hclk);
            #1;
            list = '{read_word(12'h018, {16'd0, count})};
            transfers(list);
        end

        // hresetn in mid-traffic, then a transfer in the first cycle after it
        list = '{write_word(12'h014, 32'h0000_000f), write_word(12'h004, 32'h0000_0a08)};
        transfers(list);
        @(posedge hclk);
        #3;
        hresetn = 1'b0;
        #1;
        if (irq !== 1'b0 || hreadyout !== 1'b1 || hresp !== 1'b0) begin
            error("outputs not reset by hresetn");
        end
        repeat (4) @(posedge hclk);
        #0.5;
        hresetn = 1'b1;
        #0.5;
        list = '{read_word(12'h004, 32'h0000_0005), read_word(12'h014, 32'h0), read_word(12'h010, 32'h0)};
        transfers(list);
        command(3'd3, 22'h00_0005, 1'b0);

        // Commands in a row, with no idle cycle between them
        for (int trial = 0; trial < 6; trial++) begin
            command(3'($urandom), 22'h00_0005, 1'b0);
        end

        $display("COMMAND writes took %0d to %0d wait states", command_waits_min, command_waits_max);
        if (errors == 0) begin
            $display("UNIT PASS cwe_ahb_regs");
        end else begin
            $display("UNIT FAIL cwe_ahb_regs %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("UNIT FAIL cwe_ahb_regs watchdog");
        $finish;
    end

endmodule
