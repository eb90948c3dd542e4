// Unit bench of cwe_mbist_collar against two memory models with injected faults
//
// The bench logs every operation that reaches the tested member and compares the
// log with March C- written out in full (two passes, solid and alternatingboard). It
// then runs the collar against stuck-at, transition and coupling faults in the
// tested member, a flip that only the last read can see, and a fault in the
// other member, which must not count. Each member has a capture register, as
// beside its macro, which the collar must load in the cycle after each read of
// the tested member and in no other cycle, and which takes random words after
// a run as functional reads would.
`timescale 1ns/1ps
module cwe_mbist_collar_tb;

    localparam int WIDTH = 6;
    localparam int WORDS = 1 << WIDTH;

    typedef enum int {
        CLEAN,
        STUCK_AT_0,
        STUCK_AT_1,
        NO_RISE,
        COUPLING,
        LATE,
        OTHER_MEMBER
    } fault_t;

    logic             clk = 1'b0;
    logic             reset_n = 1'b0;
    logic             start = 1'b0;
    logic             member = 1'b0;
    logic             done;
    logic             fail;
    logic [1:0]       bist_enable;
    logic             bist_enable_memory;
    logic             bist_write;
    logic             bist_read;
    logic [WIDTH-1:0] bist_address;
    logic [63:0]      bist_write_data;
    logic [63:0]      read_data_0 = '0;
    logic [63:0]      read_data_1 = '0;
    logic [1:0]       bist_capture;
    logic [63:0]      capture_data_0 = '0;
    logic [63:0]      capture_data_1 = '0;
    logic             functional_reads = 1'b0;

    cwe_mbist_collar #(
        .ADDRESS_WIDTH(WIDTH)
    ) dut (.*);

    always #3.675 clk = !clk;

    logic [63:0]      memory [2][WORDS];
    fault_t           fault = CLEAN;
    int               fault_member = 0;
    int               fault_address = 0;
    int               fault_bit = 0;
    int               operation_kind [$];
    int               operation_address [$];
    logic [63:0]      operation_data [$];
    int               errors = 0;

    task automatic error(input string text);
        $display("ERROR %0t: %s", $time, text);
        errors++;
    endtask

    // Memory models with one fault
    always @(posedge clk) begin
        for (int index = 0; index < 2; index++) begin
            if (bist_enable[index] && bist_enable_memory && bist_write) begin
                logic [63:0] word;
                word = bist_write_data;
                if (index == fault_member && int'(bist_address) == fault_address) begin
                    case (fault)
                        STUCK_AT_0, OTHER_MEMBER: word[fault_bit] = 1'b0;
                        STUCK_AT_1: word[fault_bit] = 1'b1;
                        NO_RISE: word[fault_bit] = word[fault_bit] && memory[index][bist_address][fault_bit];
                        default: ;
                    endcase
                end
                memory[index][bist_address] <= word;
            end
            // A bit of the last word flips after its last write, so only the
            // very last read of the run can see it
            if (fault == LATE && index == fault_member && operation_kind.size() == 20 * WORDS - 16) begin
                memory[index][WORDS-1][fault_bit] <= !memory[index][WORDS-1][fault_bit];
            end
            if (bist_enable[index] && bist_enable_memory && bist_write) begin
                // A write to the fault address also inverts a bit of the next word
                if (fault == COUPLING && index == fault_member && int'(bist_address) == fault_address) begin
                    memory[index][(fault_address+1)%WORDS][fault_bit] <= !memory[index][(fault_address+1)%WORDS][fault_bit];
                end
            end else if (bist_enable[index] && bist_enable_memory && bist_read) begin
                if (index == 0) begin
                    read_data_0 <= memory[0][bist_address];
                end else begin
                    read_data_1 <= memory[1][bist_address];
                end
            end
        end
    end

    // Capture registers. The collar must raise bist_capture for the tested
    // member in the cycle after each of its reads, when A_DOUT holds the word.
    logic read_before = 1'b0;

    always @(posedge clk) begin
        if (reset_n && bist_capture !== (read_before ? (member ? 2'b10 : 2'b01) : 2'b00)) begin
            error($sformatf("bist_capture %b in the cycle after a read %b of member %0d", bist_capture, read_before, member));
        end
        read_before <= bist_enable[member] && bist_enable_memory && bist_read;
        if (functional_reads) begin
            capture_data_0 <= {$urandom, $urandom};
            capture_data_1 <= {$urandom, $urandom};
        end else begin
            if (bist_capture[0]) begin
                capture_data_0 <= read_data_0;
            end
            if (bist_capture[1]) begin
                capture_data_1 <= read_data_1;
            end
        end
    end

    // Operation log of the tested member
    always @(posedge clk) begin
        if (bist_enable[member] && bist_enable_memory) begin
            operation_kind.push_back(bist_write ? 1 : 0);
            operation_address.push_back(int'(bist_address));
            operation_data.push_back(bist_write_data);
        end
        if (bist_enable[!member]) begin
            error("BIST enable of the member not under test");
        end
        if (bist_enable_memory && bist_write && bist_read) begin
            error("read and write together");
        end
    end

    function automatic logic [63:0] pattern(input int pass, input int address, input logic value);
        logic [63:0] alternating;
        alternating = address % 2 == 0 ? {32{2'b10}} : {32{2'b01}};
        return {64{value}} ^ (pass == 1 ? alternating : 64'd0);
    endfunction

    // The loop bounds are variables so that the simulator does not unroll them
    int passes = 2;
    int elements = 6;
    int words = WORDS;

    task automatic check_log();
        int position;
        int mismatches;
        position = 0;
        mismatches = 0;
        for (int pass = 0; pass < passes; pass++) begin
            for (int element = 0; element < elements; element++) begin
                for (int step = 0; step < words; step++) begin
                    int address;
                    int kinds [2];
                    logic values [2];
                    int count;
                    address = element == 3 || element == 4 ? WORDS - 1 - step : step;
                    case (element)
                        0: begin count = 1; kinds[0] = 1; values[0] = 1'b0; end
                        1: begin count = 2; kinds = '{0, 1}; values = '{1'b0, 1'b1}; end
                        2: begin count = 2; kinds = '{0, 1}; values = '{1'b1, 1'b0}; end
                        3: begin count = 2; kinds = '{0, 1}; values = '{1'b0, 1'b1}; end
                        4: begin count = 2; kinds = '{0, 1}; values = '{1'b1, 1'b0}; end
                        default: begin count = 1; kinds[0] = 0; values[0] = 1'b0; end
                    endcase
                    for (int operation = 0; operation < count; operation++) begin
                        if (position >= operation_kind.size()) begin
                            mismatches++;
                        end else if (operation_kind[position] != kinds[operation] || operation_address[position] != address ||
                                     (kinds[operation] == 1 && operation_data[position] !== pattern(pass, address, values[operation]))) begin
                            if (mismatches < 5) begin
                                $display("ERROR operation %0d: kind %0d address %0d data %h, expected kind %0d address %0d",
                                         position, operation_kind[position], operation_address[position], operation_data[position], kinds[operation], address);
                            end
                            mismatches++;
                        end
                        position++;
                    end
                end
            end
        end
        if (position != operation_kind.size()) begin
            error($sformatf("%0d operations logged, %0d expected", operation_kind.size(), position));
        end
        if (mismatches != 0) begin
            error($sformatf("%0d operations differ from March C-", mismatches));
        end
    endtask

    task automatic run(input logic run_member, input fault_t run_fault, input logic expect_fail);
        int cycles;
        @(negedge clk);
        fault = run_fault;
        fault_member = run_fault == OTHER_MEMBER ? int'(!run_member) : int'(run_member);
        fault_address = run_fault == LATE ? WORDS - 1 : $urandom_range(0, WORDS - 1);
        fault_bit = $urandom_range(0, 63);
        operation_kind.delete();
        operation_address.delete();
        operation_data.delete();
        member = run_member;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        member = 1'bx;
        if (done !== 1'b0 || fail !== 1'b0) begin
            error("done or fail not cleared by start");
        end
        if (bist_enable[run_member] !== 1'b1) begin
            error("BIST enable not raised by start");
        end
        member = run_member;
        cycles = 1;
        while (!done && cycles < 5000) begin
            @(negedge clk);
            cycles++;
        end
        if (!done) begin
            error("no done");
        end
        if (bist_enable !== 2'b00) begin
            error("BIST enable high after done");
        end
        if (fail !== expect_fail) begin
            error($sformatf("member %0d fault %s: fail %b expected %b", run_member, run_fault.name(), fail, expect_fail));
        end
        check_log();
        $display("member %0d fault %s at word %0d bit %0d: fail %b after %0d cycles", run_member, run_fault.name(), fault_address, fault_bit, fail, cycles);

        // done and fail hold until the next start, while functional reads
        // load the capture registers
        functional_reads = 1'b1;
        repeat (20) @(negedge clk);
        functional_reads = 1'b0;
        if (!done || fail !== expect_fail || bist_enable_memory) begin
            error("done or fail did not hold");
        end
    endtask

    initial begin
        repeat (3) @(negedge clk);
        reset_n = 1'b1;
        repeat (3) @(negedge clk);
        if (done || fail || bist_enable != '0 || bist_enable_memory) begin
            error("collar active after reset");
        end

        run(1'b0, CLEAN, 1'b0);
        run(1'b1, CLEAN, 1'b0);
        for (int trial = 0; trial < 4; trial++) begin
            run(1'(trial), STUCK_AT_0, 1'b1);
            run(1'(trial), STUCK_AT_1, 1'b1);
            run(1'(trial), NO_RISE, 1'b1);
            run(1'(trial), COUPLING, 1'b1);
            run(1'(trial), LATE, 1'b1);
            run(1'(trial), OTHER_MEMBER, 1'b0);
        end

        if (errors == 0) begin
            $display("UNIT PASS cwe_mbist_collar");
        end else begin
            $display("UNIT FAIL cwe_mbist_collar %0d errors", errors);
        end
        $finish;
    end

endmodule
