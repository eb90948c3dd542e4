// Four-phase command handshake from hclk to clk. The bus side holds the command
// and raises request, and the engine side takes the held words on the
// synchronised rising edge of request, pulses command_valid and raises
// acknowledge. Each side is cleared asynchronously by its own reset and
// synchronously while the synchronised flag of the other side's reset is high,
// so the engine takes a command at most once and the bus sees done only after it.
module cwe_cdc_handshake (
    // Register bus side
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        engine_in_reset,
    input  logic        host_start,
    input  logic [2:0]  host_code,
    input  logic [21:0] host_config,
    output logic        host_done,
    output logic        host_error,
    output logic        host_busy,

    // Engine side
    input  logic        clk,
    input  logic        engine_reset_n,
    input  logic        host_in_reset,
    output logic        command_valid,
    output logic [2:0]  command_code,
    output logic [21:0] command_config
);

    typedef enum logic [1:0] {
        HOST_IDLE,
        HOST_WAIT,
        HOST_RELEASE
    } host_state_t;

    host_state_t host_state;
    logic        request;
    logic [2:0]  held_code;
    logic [21:0] held_config;
    logic        acknowledge;
    logic        acknowledge_sync;
    logic        request_sync;

    // Register bus side
    cwe_sync acknowledge_crossing (
        .clock   (hclk),
        .reset_n (hresetn),
        .data_in (acknowledge),
        .data_out(acknowledge_sync)
    );

    // An engine reset wins over an acknowledge seen in the same cycle, because
    // the reset has already cleared whatever the command started.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            host_state <= HOST_IDLE;
            request <= 1'b0;
            host_done <= 1'b0;
            host_error <= 1'b0;
        end else begin
            host_done <= 1'b0;
            host_error <= 1'b0;
            case (host_state)
                HOST_IDLE: begin
                    if (host_start && engine_in_reset) begin
                        host_error <= 1'b1;
                    end else if (host_start) begin
                        request <= 1'b1;
                        host_state <= HOST_WAIT;
                    end
                end
                HOST_WAIT: begin
                    if (engine_in_reset) begin
                        request <= 1'b0;
                        host_error <= 1'b1;
                        host_state <= HOST_RELEASE;
                    end else if (acknowledge_sync) begin
                        request <= 1'b0;
                        host_done <= 1'b1;
                        host_state <= HOST_RELEASE;
                    end
                end
                HOST_RELEASE: begin
                    if (!acknowledge_sync) begin
                        host_state <= HOST_IDLE;
                    end
                end
                default: begin
                    request <= 1'b0;
                    host_state <= HOST_IDLE;
                end
            endcase
        end
    end

    // The held words have no reset. The engine side may be taking them when
    // hresetn falls, and clearing them then could hand it a command nobody wrote.
    always_ff @(posedge hclk) begin
        if (host_state == HOST_IDLE && host_start && !engine_in_reset) begin
            held_code <= host_code;
            held_config <= host_config;
        end
    end

    assign host_busy = host_state != HOST_IDLE;

    // Engine side
    cwe_sync request_crossing (
        .clock   (clk),
        .reset_n (engine_reset_n),
        .data_in (request),
        .data_out(request_sync)
    );

    always_ff @(posedge clk or negedge engine_reset_n) begin
        if (!engine_reset_n) begin
            acknowledge <= 1'b0;
            command_valid <= 1'b0;
            command_code <= '0;
            command_config <= '0;
        end else begin
            command_valid <= 1'b0;
            if (host_in_reset) begin
                acknowledge <= 1'b0;
            end else if (request_sync && !acknowledge) begin
                acknowledge <= 1'b1;
                command_valid <= 1'b1;
                command_code <= held_code;
                command_config <= held_config;
            end else if (!request_sync) begin
                acknowledge <= 1'b0;
            end
        end
    end

endmodule
