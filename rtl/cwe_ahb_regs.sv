// AHB-Lite register file on hclk. Every register but COMMAND is read and written
// with no wait state, and hrdata, hreadyout and hresp come from registers. A
// COMMAND write holds hreadyout low in its data phase until the command handshake
// reports that the engine took the command (OKAY) or that the engine is or went
// into reset (two-cycle ERROR).
module cwe_ahb_regs (
    input  logic        hclk,
    input  logic        hresetn,

    // AHB-Lite slave
    // Byte lanes and hsize are ignored and every access is taken as a word, so
    // haddr[1:0], hsize, the SEQ bit of htrans and unused field bits go unread.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic        hready,
    input  logic [31:0] hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic        irq,

    // Command handshake
    output logic        command_start,
    output logic [2:0]  command_code,
    output logic [21:0] command_config,
    input  logic        command_done,
    input  logic        command_error,
    input  logic        command_busy,

    // Engine state, synchronised into hclk
    input  logic        engine_in_reset,
    input  logic [2:0]  phase,
    input  logic        factor_valid,
    input  logic        pivot_failed,
    input  logic [3:0]  pivot_column,
    input  logic        ovf,
    input  logic        fsat,
    input  logic        tlast_error,
    input  logic        bist_done,
    input  logic        bist_failed,
    input  logic [3:0]  bist_result,
    input  logic [15:0] zero_norm_gray
);

    localparam logic [2:0] ID = 3'd0;
    localparam logic [2:0] CONFIG = 3'd1;
    localparam logic [2:0] COMMAND = 3'd2;
    localparam logic [2:0] STATUS = 3'd3;
    localparam logic [2:0] IRQ_STATUS = 3'd4;
    localparam logic [2:0] IRQ_ENABLE = 3'd5;
    localparam logic [2:0] ZERO_NORM = 3'd6;
    localparam logic [2:0] BIST_RESULT = 3'd7;

    typedef enum logic [1:0] {
        BUS_IDLE,
        BUS_COMMAND_WAIT,
        BUS_COMMAND_SENT,
        BUS_ERROR
    } bus_state_t;

    bus_state_t  bus_state;
    logic        write_pending;
    logic [2:0]  write_index;
    logic [3:0]  config_count;
    logic [3:0]  config_shift;
    logic [5:0]  config_weight_shift;
    logic [3:0]  irq_status;
    logic [3:0]  irq_enable;
    logic [3:0]  event_previous;
    logic [15:0] zero_norm_count;

    logic        transfer;
    logic        mapped;
    logic [2:0]  index;
    logic        write_config;
    logic        write_irq_status;
    logic        write_irq_enable;
    logic [3:0]  config_count_next;
    logic [3:0]  config_shift_next;
    logic [5:0]  config_weight_shift_next;
    logic [3:0]  event_level;
    logic [3:0]  irq_status_next;
    logic [3:0]  irq_enable_next;
    logic [15:0] zero_norm_binary;
    logic [31:0] read_value;

    // Address phase
    assign transfer = hsel && hready && htrans[1];
    assign mapped = haddr[11:5] == '0;
    assign index = haddr[4:2];

    // Data phase writes
    assign write_config = write_pending && write_index == CONFIG;
    assign write_irq_status = write_pending && write_index == IRQ_STATUS;
    assign write_irq_enable = write_pending && write_index == IRQ_ENABLE;

    always_comb begin
        config_count_next = config_count;
        config_shift_next = config_shift;
        config_weight_shift_next = config_weight_shift;
        if (write_config) begin
            if (hwdata[3:0] < 4'd5) begin
                config_count_next = 4'd5;
            end else if (hwdata[3:0] > 4'd10) begin
                config_count_next = 4'd10;
            end else begin
                config_count_next = hwdata[3:0];
            end
            config_shift_next = hwdata[11:8];
            config_weight_shift_next = hwdata[21:16];
        end
    end

    // Interrupt events are rising edges of the synchronised levels, and an event
    // wins over a clear in the same cycle.
    assign event_level = {tlast_error, bist_done, pivot_failed, factor_valid};
    assign irq_status_next = (irq_status & ~(write_irq_status ? hwdata[3:0] : 4'b0000)) | (event_level & ~event_previous);
    assign irq_enable_next = write_irq_enable ? hwdata[3:0] : irq_enable;

    // Gray to binary
    always_comb begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            zero_norm_binary[bit_index] = ^(zero_norm_gray >> bit_index);
        end
    end

    // Read values take this cycle's write, so a read right after a write sees it
    always_comb begin
        read_value = '0;
        case (index)
            ID: read_value = 32'h5A43_0100;
            CONFIG: read_value = {10'd0, config_weight_shift_next, 4'd0, config_shift_next, 4'd0, config_count_next};
            STATUS: read_value = {16'd0, pivot_column, 1'b0, engine_in_reset, bist_failed, bist_done, tlast_error, fsat, ovf, pivot_failed, factor_valid, phase};
            IRQ_STATUS: read_value = {28'd0, irq_status_next};
            IRQ_ENABLE: read_value = {28'd0, irq_enable_next};
            ZERO_NORM: read_value = {16'd0, zero_norm_count};
            BIST_RESULT: read_value = {28'd0, bist_result};
            default: read_value = '0;
        endcase
    end

    // Registers
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            config_count <= 4'd5;
            config_shift <= '0;
            config_weight_shift <= '0;
            irq_status <= '0;
            irq_enable <= '0;
            event_previous <= '1;
            irq <= 1'b0;
        end else begin
            config_count <= config_count_next;
            config_shift <= config_shift_next;
            config_weight_shift <= config_weight_shift_next;
            irq_status <= irq_status_next;
            irq_enable <= irq_enable_next;
            event_previous <= event_level;
            irq <= |(irq_status_next & irq_enable_next);
        end
    end

    // The count follows its synchroniser, which hresetn does not clear, so a
    // read right after hresetn sees the engine's count.
    always_ff @(posedge hclk) begin
        zero_norm_count <= zero_norm_binary;
    end

    // Bus response
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            bus_state <= BUS_IDLE;
            write_pending <= 1'b0;
            write_index <= '0;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= '0;
        end else begin
            write_pending <= 1'b0;
            case (bus_state)
                BUS_IDLE: begin
                    hresp <= 1'b0;
                    if (transfer && mapped && hwrite && index == COMMAND) begin
                        bus_state <= BUS_COMMAND_WAIT;
                        hreadyout <= 1'b0;
                    end else if (transfer && mapped && hwrite) begin
                        write_pending <= 1'b1;
                        write_index <= index;
                    end else if (transfer && !hwrite) begin
                        hrdata <= mapped ? read_value : '0;
                    end
                end
                BUS_COMMAND_WAIT: begin
                    if (!command_busy) begin
                        bus_state <= BUS_COMMAND_SENT;
                    end
                end
                BUS_COMMAND_SENT: begin
                    if (command_error) begin
                        bus_state <= BUS_ERROR;
                        hresp <= 1'b1;
                    end else if (command_done) begin
                        bus_state <= BUS_IDLE;
                        hreadyout <= 1'b1;
                    end
                end
                BUS_ERROR: begin
                    bus_state <= BUS_IDLE;
                    hreadyout <= 1'b1;
                end
                default: begin
                    bus_state <= BUS_IDLE;
                    hreadyout <= 1'b1;
                    hresp <= 1'b0;
                end
            endcase
        end
    end

    // Command handshake
    assign command_start = bus_state == BUS_COMMAND_WAIT && !command_busy;
    assign command_code = hwdata[2:0];
    assign command_config = {config_weight_shift, 4'd0, config_shift, 4'd0, config_count};

endmodule
