// Unit bench of cwe_cdc_handshake
//
// The reset flags are built as in the top: rst_n goes through cwe_reset_sync,
// and each domain sees the other's reset through a cwe_sync without reset. For
// each trial a command is started and rst_n, hresetn or both are asserted at an
// offset from -6 to +40 clk cycles of the start, at the minimum length or longer,
// with the clock phase drawn at random. Afterwards a second command must pass
// exactly once. The outcome of the first is checked against the rules of the
// interface specification for resets.
`timescale 1ns/1ps
module cwe_cdc_handshake_tb;

    localparam realtime CLK_HALF = 3.675;
    localparam realtime HCLK_HALF = 10.0;
    localparam realtime RESET_MINIMUM = 80.0;

    typedef enum int {
        ENGINE,
        HOST,
        BOTH
    } kind_t;

    typedef enum int {
        NONE,
        OKAY,
        ERROR
    } response_t;

    logic        hclk = 1'b0;
    logic        clk = 1'b0;
    logic        hresetn = 1'b0;
    logic        rst_n = 1'b0;
    logic        engine_reset_n;
    logic        engine_in_reset;
    logic        host_in_reset;
    logic        host_start = 1'b0;
    logic [2:0]  host_code = '0;
    logic [21:0] host_config = '0;
    logic        host_done;
    logic        host_error;
    logic        host_busy;
    logic        command_valid;
    logic [2:0]  command_code;
    logic [21:0] command_config;

    // Reset flags as in the top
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

    cwe_cdc_handshake dut (.*);

    // Clocks at a random phase
    initial begin
        #($urandom_range(0, 7349) * 1ps);
        forever begin
            #CLK_HALF clk = !clk;
        end
    end

    always #HCLK_HALF hclk = !hclk;

    // Logs of both sides
    realtime     valid_time [$];
    logic [24:0] valid_word [$];
    response_t   response = NONE;
    realtime     response_time = 0;
    realtime     engine_reset_fall = 0;
    int          errors = 0;
    int          trials = 0;
    int          counts [3][3];
    int          probes [2];

    // The engine takes a command at the edge that raises command_valid. An
    // engine reset in the same cycle may clear it before the next edge, and then
    // it counts as taken and wiped by the reset.
    always @(posedge command_valid) begin
        #0.01;
        valid_time.push_back($realtime);
        valid_word.push_back({command_code, command_config});
    end

    always @(negedge hclk) begin
        if (host_done && host_error) begin
            error("done and error together");
        end
        if (host_done) begin
            response = OKAY;
            response_time = $realtime;
        end
        if (host_error) begin
            response = ERROR;
            response_time = $realtime;
        end
    end

    always @(negedge engine_reset_n) begin
        engine_reset_fall = $realtime;
    end

    task automatic error(input string text);
        $display("ERROR %0t: %s", $realtime, text);
        errors++;
    endtask

    // Start one command as the register file does, in the cycle after an edge
    task automatic start_command(input logic [24:0] word);
        host_code = word[24:22];
        host_config = word[21:0];
        host_start = 1'b1;
        @(posedge hclk);
        #1;
        host_start = 1'b0;
        // The register file drives the code from hwdata, which moves on
        host_code = 3'($urandom);
        host_config = 22'($urandom);
    endtask

    task automatic wait_settled();
        int cycles;
        cycles = 0;
        do begin
            @(posedge hclk);
            #1;
            cycles++;
        end while ((!hresetn || !rst_n || engine_in_reset || host_in_reset || host_busy) && cycles < 100);
        if (cycles >= 100) begin
            error("handshake did not settle");
        end
    endtask

    function automatic int executions(input logic [24:0] word, input realtime after);
        int count;
        count = 0;
        for (int index = 0; index < valid_word.size(); index++) begin
            if (valid_word[index] == word && valid_time[index] >= after) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic realtime execution_time(input logic [24:0] word, input realtime after);
        for (int index = 0; index < valid_word.size(); index++) begin
            if (valid_word[index] == word && valid_time[index] >= after) begin
                return valid_time[index];
            end
        end
        return 0;
    endfunction

    task automatic trial(input kind_t kind, input int offset_cycles);
        logic [24:0] first;
        logic [24:0] second;
        logic [24:0] probe;
        logic        probe_in_reset;
        int          probe_count;
        realtime     reference;
        realtime     reset_time;
        logic        first_written;
        logic        minimum;
        response_t   first_response;
        realtime     first_response_time;
        int          first_count;
        realtime     first_executed;
        int          second_count;

        wait_settled();
        #($urandom_range(0, 7349) * 1ps);
        @(posedge hclk);
        #1;
        reference = $realtime;
        valid_time.delete();
        valid_word.delete();
        response = NONE;
        engine_reset_fall = 0;
        first = {3'($urandom), 22'($urandom)};
        second = first ^ 25'h1555555;
        probe = first ^ 25'h0aaaaaa;
        minimum = $urandom_range(0, 1) == 1;
        first_written = 1'b0;
        reset_time = reference + 3 * 2 * HCLK_HALF + offset_cycles * 2 * CLK_HALF + $urandom_range(0, 7349) * 1ps;

        fork
            // Register file side
            begin
                repeat (3) @(posedge hclk);
                #1;
                if (hresetn) begin
                    first_written = 1'b1;
                    start_command(first);
                end
            end

            // Resets
            begin
                #(reset_time - $realtime);
                if (kind != HOST) begin
                    rst_n = 1'b0;
                end
                if (kind != ENGINE) begin
                    hresetn = 1'b0;
                end
                fork
                    begin
                        if (kind != HOST) begin
                            #(minimum ? RESET_MINIMUM : RESET_MINIMUM + $urandom_range(0, 80000) * 1ps);
                            rst_n = 1'b1;
                        end
                    end
                    begin
                        if (kind != ENGINE) begin
                            #(RESET_MINIMUM);
                            repeat (minimum ? 0 : $urandom_range(0, 2)) @(posedge hclk);
                            // AHB-Lite releases hresetn on an edge of hclk
                            @(posedge hclk);
                            #0.5;
                            hresetn = 1'b1;
                        end
                    end
                join
            end
        join

        // Responses after hresetn cannot belong to the first command
        if (kind == ENGINE) begin
            repeat (12) @(posedge hclk);
            #1;
        end
        first_response = response;
        first_response_time = response_time;

        // A command in the first cycle after hresetn rises gets ERROR exactly
        // when the engine is still seen in reset
        if (kind == BOTH) begin
            probe_in_reset = engine_in_reset;
            response = NONE;
            start_command(probe);
            repeat (8) @(posedge hclk);
            if (response != (probe_in_reset ? ERROR : OKAY)) begin
                error($sformatf("BOTH offset %0d: command after hresetn got %s with the engine %s", offset_cycles,
                                response.name(), probe_in_reset ? "in reset" : "running"));
            end
            probe_count = executions(probe, reference);
            if (probe_count != (response == OKAY ? 1 : 0)) begin
                error($sformatf("BOTH offset %0d: command after hresetn executed %0d times", offset_cycles, probe_count));
            end
            probes[probe_in_reset]++;
        end

        // Second command, in the first cycle after hresetn when only hresetn acted
        if (kind != HOST) begin
            wait_settled();
        end
        response = NONE;
        start_command(second);
        repeat (20) @(posedge hclk);
        if (response != OKAY) begin
            error($sformatf("%s offset %0d: second command got %s", kind.name(), offset_cycles, response.name()));
        end

        // Rules for the first command
        first_count = executions(first, reference);
        first_executed = execution_time(first, reference);
        second_count = executions(second, reference);
        for (int index = 0; index < valid_word.size(); index++) begin
            if (valid_word[index] != first && valid_word[index] != second && valid_word[index] != probe) begin
                error($sformatf("%s offset %0d: command %h was never written", kind.name(), offset_cycles, valid_word[index]));
            end
        end
        if (second_count != 1) begin
            error($sformatf("%s offset %0d: second command executed %0d times", kind.name(), offset_cycles, second_count));
        end
        if (first_count > 1) begin
            error($sformatf("%s offset %0d: first command executed %0d times", kind.name(), offset_cycles, first_count));
        end
        if (!first_written && first_count != 0) begin
            error($sformatf("%s offset %0d: command executed without a write", kind.name(), offset_cycles));
        end
        if (first_response == OKAY && (first_count != 1 || first_executed > first_response_time)) begin
            error($sformatf("%s offset %0d: OKAY before the engine took the command", kind.name(), offset_cycles));
        end
        if (first_response == ERROR && first_count == 1 &&
            (first_executed > first_response_time || engine_reset_fall < first_executed)) begin
            error($sformatf("%s offset %0d: ERROR for a command that the engine kept", kind.name(), offset_cycles));
        end
        if (kind == ENGINE && first_response == NONE) begin
            error($sformatf("ENGINE offset %0d: no response", offset_cycles));
        end
        if (kind == ENGINE && first_count == 0 && first_response != ERROR) begin
            error($sformatf("ENGINE offset %0d: command lost without ERROR", offset_cycles));
        end
        counts[kind][first_response]++;
        trials++;
    endtask

    initial begin
        #100;
        @(posedge hclk);
        #0.5;
        hresetn = 1'b1;
        rst_n = 1'b1;
        for (int round = 0; round < 3; round++) begin
            for (int offset = -6; offset <= 40; offset++) begin
                trial(ENGINE, offset);
                trial(HOST, offset);
                trial(BOTH, offset);
            end
        end

        for (int kind = 0; kind < 3; kind++) begin
            kind_t name;
            name = kind_t'(kind);
            $display("%s alone or first: %0d no response, %0d OKAY, %0d ERROR", name.name(), counts[kind][NONE], counts[kind][OKAY], counts[kind][ERROR]);
        end
        $display("commands in the first cycle after hresetn: %0d with the engine running, %0d with it in reset", probes[0], probes[1]);
        if (errors == 0) begin
            $display("UNIT PASS cwe_cdc_handshake (%0d trials)", trials);
        end else begin
            $display("UNIT FAIL cwe_cdc_handshake %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #10ms;
        $display("UNIT FAIL cwe_cdc_handshake watchdog");
        $finish;
    end

endmodule
