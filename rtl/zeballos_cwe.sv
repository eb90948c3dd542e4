// Zeballos-CWE noise-decorrelation and SNR-combining weight engine
module zeballos_cwe #(
    parameter int LANES = 4,
    parameter bit REGION_GATES = 1'b1
) (
    // Clocks and resets
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hclk,
    input  logic         hresetn,

    // Test
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [9:0]   scan_in,
    output logic [9:0]   scan_out,

    // Samples
    input  logic [511:0] smp_data,
    input  logic         smp_valid,
    output logic         smp_ready,

    // Weights and inverse factor
    output logic [511:0] wgt_data,
    output logic         wgt_valid,
    input  logic         wgt_ready,
    output logic         wgt_factor,
    output logic         wgt_last,

    // Sensitivity stream
    input  logic [127:0] sens_tdata,
    input  logic         sens_tvalid,
    output logic         sens_tready,
    input  logic         sens_tlast,

    // Register bus
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic         hready,
    input  logic [31:0]  hwdata,
    output logic         hreadyout,
    output logic         hresp,
    output logic [31:0]  hrdata,
    output logic         irq
);

    // Two lanes cannot meet the 1,000-cycle factor latency (the schedule model
    // counts 1,210 cycles), and the row ownership, banks and slot tables are
    // written for four, so any other value stops the build here.
    if (LANES != 4) begin : lanes_check
        $error("zeballos_cwe supports LANES = 4 only");
    end

    // Chains are stitched in the flow
    assign scan_out = '0;

    // Resets and their flags in the other domain
    logic engine_reset_n;
    logic engine_in_reset;
    logic host_in_reset;

    cwe_reset_sync reset_sync (
        .clock      (clk),
        .test_mode  (test_mode),
        .reset_in_n (rst_n),
        .reset_out_n(engine_reset_n)
    );

    cwe_sync engine_reset_flag (
        .clock   (hclk),
        .reset_n (1'b1),
        .data_in (!engine_reset_n),
        .data_out(engine_in_reset)
    );

    cwe_sync host_reset_flag (
        .clock   (clk),
        .reset_n (1'b1),
        .data_in (!hresetn),
        .data_out(host_in_reset)
    );

    // Register file and command crossing
    logic        host_start;
    logic [2:0]  host_code;
    logic [21:0] host_config;
    logic        host_done;
    logic        host_error;
    logic        host_busy;
    logic        command_valid;
    logic [2:0]  command_code;
    logic [21:0] command_config;

    logic [2:0]  phase;
    logic        factor_valid;
    logic        pivot_failed;
    logic [3:0]  pivot_column;
    logic        ovf;
    logic        fsat;
    logic        tlast_flag;
    logic [15:0] zero_norm_gray;
    logic        bist_done;
    logic [3:0]  bist_fail;

    logic [2:0]  host_phase;
    logic [9:0]  host_flags;
    logic [3:0]  host_bist_result;
    logic [15:0] host_zero_norm_gray;

    cwe_ahb_regs regs (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hready         (hready),
        .hwdata         (hwdata),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .hrdata         (hrdata),
        .irq            (irq),
        .command_start  (host_start),
        .command_code   (host_code),
        .command_config (host_config),
        .command_done   (host_done),
        .command_error  (host_error),
        .command_busy   (host_busy),
        .engine_in_reset(engine_in_reset),
        .phase          (host_phase),
        .factor_valid   (host_flags[0]),
        .pivot_failed   (host_flags[1]),
        .pivot_column   (host_flags[5:2]),
        .ovf            (host_flags[6]),
        .fsat           (host_flags[7]),
        .tlast_error    (host_flags[8]),
        .bist_done      (host_flags[9]),
        .bist_failed    (|host_bist_result),
        .bist_result    (host_bist_result),
        .zero_norm_gray (host_zero_norm_gray)
    );

    cwe_cdc_handshake command_crossing (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .engine_in_reset(engine_in_reset),
        .host_start     (host_start),
        .host_code      (host_code),
        .host_config    (host_config),
        .host_done      (host_done),
        .host_error     (host_error),
        .host_busy      (host_busy),
        .clk            (clk),
        .engine_reset_n (engine_reset_n),
        .host_in_reset  (host_in_reset),
        .command_valid  (command_valid),
        .command_code   (command_code),
        .command_config (command_config)
    );

    // Status into hclk, one synchroniser per bit. The zero-norm count crosses
    // as a Gray code, and a multi-bit field can read as a mix of old and new
    // in the one cycle where it moves. hresetn does not clear these stages, so
    // a level that is already high is not taken as a new event when it ends.
    cwe_sync #(
        .WIDTH(3)
    ) phase_sync (
        .clock   (hclk),
        .reset_n (1'b1),
        .data_in (phase),
        .data_out(host_phase)
    );

    cwe_sync #(
        .WIDTH(10)
    ) flag_sync (
        .clock   (hclk),
        .reset_n (1'b1),
        .data_in ({bist_done, tlast_flag, fsat, ovf, pivot_column, pivot_failed, factor_valid}),
        .data_out(host_flags)
    );

    cwe_sync #(
        .WIDTH(4)
    ) bist_result_sync (
        .clock   (hclk),
        .reset_n (1'b1),
        .data_in (bist_fail),
        .data_out(host_bist_result)
    );

    cwe_sync #(
        .WIDTH(16)
    ) zero_norm_sync (
        .clock   (hclk),
        .reset_n (1'b1),
        .data_in (zero_norm_gray),
        .data_out(host_zero_norm_gray)
    );

    // Sequencer
    logic         sample_accept;
    logic         sample_ready_next;
    logic [511:0] sample_vector;
    logic [2:0]   lane_phase;
    logic         lane_flush;
    logic [11:0]  lane_phase_copy;
    logic [3:0]   lane_flush_copy;
    logic [3:0]   lane_cancel_copy;
    logic         walk_start;
    logic         walk_first;
    logic [3:0]   product_shift;
    logic         exponent_start;
    logic [4:0]   exponent_offset;
    logic         column_start;
    logic [3:0]   column;
    logic [7:0]   column_shift;
    logic         scale_valid;
    logic         row_swap;
    logic         slot_active;
    logic [3:0]   slot_valid;
    logic [15:0]  slot_row;
    logic [3:0]   slot_column;
    logic         slot_first;
    logic         slot_last;
    logic [31:0]  slot_shift;
    logic [7:0]   slot_exponent;

    logic [3:0]   overflow;
    logic [3:0]   saturated;
    logic [3:0]   exponent_valid;
    logic [15:0]  exponent_row;
    logic [23:0]  exponent_bits;
    logic [3:0]   pivot_valid;
    logic [3:0]   pivot_accepted;
    logic [191:0] pivot_value;
    logic [3:0]   report_valid;
    logic [15:0]  report_row;
    logic [19:0]  report_magnitude;
    logic [3:0]   column_done;
    logic [3:0]   sample_request;
    logic [15:0]  sample_index;
    logic [127:0] sample_bus;
    logic [127:0] pixel_bus;
    logic [3:0]   row_read;
    logic [15:0]  row_index;
    logic [143:0] row_data;
    logic [3:0]   fill_valid;
    logic [15:0]  fill_index;
    logic [143:0] fill_data;
    logic [3:0]   result_valid;
    logic [15:0]  result_index;
    logic [287:0] result_data;
    logic [3:0]   lane_bist_done;
    logic [3:0]   lane_bist_fail;

    logic         rsqrt_in_valid;
    logic [39:0]  rsqrt_in_value;
    logic         rsqrt_out_valid;
    logic [16:0]  rsqrt_out_mantissa;
    logic [6:0]   rsqrt_out_shift;
    logic         norm_rsqrt_valid;
    logic [39:0]  norm_rsqrt_value;
    logic         norm_rsqrt_out_valid;

    logic         pixel_ready;
    logic         weight_valid;
    logic [3:0]   weight_index;
    logic [31:0]  weight_data;
    logic         weight_zero_norm;
    logic         weight_ready;
    logic [127:0] row_exponent;
    logic [7:0]   exponent_min;
    logic [5:0]   weight_shift;

    logic         stream_enable;
    logic         stream_abort;
    logic         tile_done;
    logic         tile_valid;
    logic         tile_buffer;
    logic         tlast_error;
    logic         read_enable;
    logic         read_buffer;
    logic [7:0]   read_address;
    logic [255:0] read_data;
    logic [1:0]   pixel_load;
    logic         write_enable;
    logic         write_buffer;
    logic         write_half;
    logic [7:0]   write_address;
    logic [127:0] write_data;

    logic         emit_start;
    logic         imaging_start;
    logic         weight_discard;
    logic         emitting;
    logic         imaging;
    logic         emit_row_end;
    logic [3:0]   emit_row;
    logic         emit_resume;
    logic         emit_drop;
    logic         emit_held;
    logic [3:0]   emit_resume_row;
    logic         factor_taken;

    logic         phase_move;
    logic         walk_active;
    logic         column_running;
    logic         pixel_busy;
    logic [1:0]   pixel_tail;
    logic         norm_busy;

    logic         bist_start;
    logic         lane_collar_start;
    logic         lane_collar_member;
    logic         tile_collar_start;
    logic         tile_collar_member;
    logic [3:0]   tile_collar_done;
    logic [3:0]   tile_collar_fail;

    cwe_sequencer sequencer (
        .clk                 (clk),
        .reset_n             (engine_reset_n),
        .command_valid       (command_valid),
        .command_code        (command_code),
        .command_config      (command_config),
        .phase               (phase),
        .factor_valid        (factor_valid),
        .pivot_failed        (pivot_failed),
        .pivot_column        (pivot_column),
        .ovf                 (ovf),
        .fsat                (fsat),
        .tlast_flag          (tlast_flag),
        .zero_norm_gray      (zero_norm_gray),
        .sample_accept       (sample_accept),
        .sample_ready_next   (sample_ready_next),
        .lane_phase          (lane_phase),
        .lane_flush          (lane_flush),
        .lane_phase_copy     (lane_phase_copy),
        .lane_flush_copy     (lane_flush_copy),
        .lane_cancel_copy    (lane_cancel_copy),
        .walk_start          (walk_start),
        .walk_first          (walk_first),
        .product_shift       (product_shift),
        .exponent_start      (exponent_start),
        .exponent_offset     (exponent_offset),
        .column_start        (column_start),
        .column              (column),
        .column_shift        (column_shift),
        .scale_valid         (scale_valid),
        .row_swap            (row_swap),
        .slot_active         (slot_active),
        .slot_valid          (slot_valid),
        .slot_row            (slot_row),
        .slot_column         (slot_column),
        .slot_first          (slot_first),
        .slot_last           (slot_last),
        .slot_shift          (slot_shift),
        .slot_exponent       (slot_exponent),
        .overflow            (overflow),
        .saturated           (saturated),
        .exponent_valid      (exponent_valid),
        .exponent_row        (exponent_row),
        .exponent_bits       (exponent_bits),
        .pivot_valid         (pivot_valid),
        .pivot_accepted      (pivot_accepted),
        .pivot_value         (pivot_value),
        .report_valid        (report_valid),
        .report_row          (report_row),
        .report_magnitude    (report_magnitude),
        .column_done         (column_done),
        .rsqrt_in_valid      (rsqrt_in_valid),
        .rsqrt_in_value      (rsqrt_in_value),
        .rsqrt_out_valid     (rsqrt_out_valid),
        .rsqrt_out_shift     (rsqrt_out_shift),
        .norm_rsqrt_valid    (norm_rsqrt_valid),
        .norm_rsqrt_value    (norm_rsqrt_value),
        .norm_rsqrt_out_valid(norm_rsqrt_out_valid),
        .pixel_ready         (pixel_ready),
        .weight_valid        (weight_valid),
        .weight_index        (weight_index),
        .weight_ready        (weight_ready),
        .weight_zero_norm    (weight_zero_norm),
        .row_exponent        (row_exponent),
        .exponent_min        (exponent_min),
        .weight_shift        (weight_shift),
        .stream_enable       (stream_enable),
        .stream_abort        (stream_abort),
        .tile_done           (tile_done),
        .tile_valid          (tile_valid),
        .tile_buffer         (tile_buffer),
        .tlast_error         (tlast_error),
        .read_enable         (read_enable),
        .read_buffer         (read_buffer),
        .read_address        (read_address),
        .pixel_load          (pixel_load),
        .emit_start          (emit_start),
        .imaging_start       (imaging_start),
        .weight_discard      (weight_discard),
        .emitting            (emitting),
        .imaging             (imaging),
        .emit_row_end        (emit_row_end),
        .emit_row            (emit_row),
        .emit_resume         (emit_resume),
        .emit_drop           (emit_drop),
        .emit_held           (emit_held),
        .emit_resume_row     (emit_resume_row),
        .factor_taken        (factor_taken),
        .bist_start          (bist_start),
        .bist_done           (bist_done),
        .phase_move          (phase_move),
        .walk_active         (walk_active),
        .column_running      (column_running),
        .pixel_busy          (pixel_busy),
        .pixel_tail          (pixel_tail)
    );

    // Region gates
    // Each lane, each tile pair channel, the pixel datapath and the weight
    // staging register run on a gated copy of clk. The SRAM clocks, the port
    // registers, the crossings and the reset synchroniser stay on clk.
    logic       lane_open_next;
    logic       tile_open_next;
    logic       pixel_open_next;
    logic [3:0] lane_clock;
    logic [3:0] tile_clock;
    logic       pixel_clock;
    logic       staging_clock;

    cwe_region_control region_control (
        .clk            (clk),
        .reset_n        (engine_reset_n),
        .phase          (phase),
        .phase_move     (phase_move),
        .command_valid  (command_valid),
        .lane_flush     (lane_flush),
        .walk_active    (walk_active),
        .column_running (column_running),
        .column         (column),
        .pixel_busy     (pixel_busy),
        .pixel_tail     (pixel_tail),
        .write_enable   (write_enable),
        .tile_valid     (tile_valid),
        .norm_busy      (norm_busy),
        .lane_open_next (lane_open_next),
        .tile_open_next (tile_open_next),
        .pixel_open_next(pixel_open_next)
    );

    for (genvar lane = 0; lane < 4; lane++) begin : lane_region
        cwe_region_gate #(
            .GATED(REGION_GATES)
        ) region_gate (
            .clk         (clk),
            .reset_n     (engine_reset_n),
            .test_mode   (test_mode),
            .open_next   (lane_open_next),
            .wake        (walk_start),
            .region_clock(lane_clock[lane])
        );
    end

    for (genvar pair = 0; pair < 4; pair++) begin : tile_region
        cwe_region_gate #(
            .GATED(REGION_GATES)
        ) region_gate (
            .clk         (clk),
            .reset_n     (engine_reset_n),
            .test_mode   (test_mode),
            .open_next   (tile_open_next),
            .wake        (write_enable),
            .region_clock(tile_clock[pair])
        );
    end

    cwe_region_gate #(
        .GATED(REGION_GATES)
    ) pixel_gate (
        .clk         (clk),
        .reset_n     (engine_reset_n),
        .test_mode   (test_mode),
        .open_next   (pixel_open_next),
        .wake        (1'b0),
        .region_clock(pixel_clock)
    );

    cwe_region_gate #(
        .GATED(REGION_GATES)
    ) staging_gate (
        .clk         (clk),
        .reset_n     (engine_reset_n),
        .test_mode   (test_mode),
        .open_next   (pixel_open_next),
        .wake        (1'b0),
        .region_clock(staging_clock)
    );

    // Sample port and operand buses
    localparam logic [2:0] PHASE_PRESCAN = 3'd1;
    localparam logic [2:0] PHASE_IMAGING = 3'd4;

    logic [3:0] inverse_active;
    logic       tile_bank_active;

    logic imaging_slot;

    assign imaging_slot = slot_active && lane_phase == PHASE_IMAGING;

    cwe_sample_port sample_port (
        .clk       (clk),
        .reset_n   (engine_reset_n),
        .smp_data  (smp_data),
        .smp_valid (smp_valid),
        .smp_ready (smp_ready),
        .ready_next(sample_ready_next),
        .accept    (sample_accept),
        .vector    (sample_vector)
    );

    cwe_operands operands (
        .clk           (clk),
        .pixel_clock   (pixel_clock),
        .reset_n       (engine_reset_n),
        .sample_vector (sample_vector),
        .sample_request(sample_request),
        .sample_index  (sample_index),
        .flush         (lane_flush),
        .sample_bus    (sample_bus),
        .pixel_load    (pixel_load),
        .tile_data     (read_data),
        .pixel_request (slot_valid & {4{imaging_slot}}),
        .pixel_index   (slot_row),
        .pixel_bus     (pixel_bus)
    );

    cwe_row_buffer row_buffer (
        .clk       (clk),
        .fill_valid(fill_valid),
        .fill_index(fill_index),
        .fill_data (fill_data),
        .swap      (row_swap),
        .read_valid(row_read),
        .read_index(row_index),
        .read_data (row_data)
    );

    // Lanes
    cwe_lane #(
        .LANE(0)
    ) lane_0 (
        .clk             (clk),
        .region_clock    (lane_clock[0]),
        .reset_n         (engine_reset_n),
        .phase           (lane_phase_copy[2:0]),
        .flush           (lane_flush_copy[0]),
        .cancel          (lane_cancel_copy[0]),
        .walk_start      (walk_start),
        .walk_first      (walk_first),
        .product_shift   (product_shift),
        .sample_request  (sample_request[0]),
        .sample_index    (sample_index[3:0]),
        .sample_bus      (sample_bus[31:0]),
        .overflow        (overflow[0]),
        .exponent_start  (exponent_start),
        .exponent_offset (exponent_offset),
        .exponent_valid  (exponent_valid[0]),
        .exponent_row    (exponent_row[3:0]),
        .exponent_bits   (exponent_bits[5:0]),
        .column_start    (column_start),
        .column          (column),
        .column_shift    (column_shift),
        .scale_valid     (scale_valid),
        .scale_mantissa  (rsqrt_out_mantissa),
        .scale_shift     (rsqrt_out_shift),
        .pivot_valid     (pivot_valid[0]),
        .pivot_accepted  (pivot_accepted[0]),
        .pivot_value     (pivot_value[47:0]),
        .row_read        (row_read[0]),
        .row_index       (row_index[3:0]),
        .row_data        (row_data[35:0]),
        .fill_valid      (fill_valid[0]),
        .fill_index      (fill_index[3:0]),
        .fill_data       (fill_data[35:0]),
        .report_valid    (report_valid[0]),
        .report_row      (report_row[3:0]),
        .report_magnitude(report_magnitude[4:0]),
        .column_done     (column_done[0]),
        .saturated       (saturated[0]),
        .slot_active     (slot_active),
        .slot_valid      (slot_valid[0]),
        .slot_row        (slot_row[3:0]),
        .slot_column     (slot_column),
        .slot_first      (slot_first),
        .slot_last       (slot_last),
        .slot_shift      (slot_shift[7:0]),
        .slot_exponent   (slot_exponent),
        .pixel_bus       (pixel_bus[31:0]),
        .result_valid    (result_valid[0]),
        .result_index    (result_index[3:0]),
        .result_data     (result_data[71:0]),
        .inverse_active  (inverse_active[0]),
        .bist_start      (lane_collar_start),
        .bist_member     (lane_collar_member),
        .bist_done       (lane_bist_done[0]),
        .bist_fail       (lane_bist_fail[0])
    );

    cwe_lane #(
        .LANE(1)
    ) lane_1 (
        .clk             (clk),
        .region_clock    (lane_clock[1]),
        .reset_n         (engine_reset_n),
        .phase           (lane_phase_copy[5:3]),
        .flush           (lane_flush_copy[1]),
        .cancel          (lane_cancel_copy[1]),
        .walk_start      (walk_start),
        .walk_first      (walk_first),
        .product_shift   (product_shift),
        .sample_request  (sample_request[1]),
        .sample_index    (sample_index[7:4]),
        .sample_bus      (sample_bus[63:32]),
        .overflow        (overflow[1]),
        .exponent_start  (exponent_start),
        .exponent_offset (exponent_offset),
        .exponent_valid  (exponent_valid[1]),
        .exponent_row    (exponent_row[7:4]),
        .exponent_bits   (exponent_bits[11:6]),
        .column_start    (column_start),
        .column          (column),
        .column_shift    (column_shift),
        .scale_valid     (scale_valid),
        .scale_mantissa  (rsqrt_out_mantissa),
        .scale_shift     (rsqrt_out_shift),
        .pivot_valid     (pivot_valid[1]),
        .pivot_accepted  (pivot_accepted[1]),
        .pivot_value     (pivot_value[95:48]),
        .row_read        (row_read[1]),
        .row_index       (row_index[7:4]),
        .row_data        (row_data[71:36]),
        .fill_valid      (fill_valid[1]),
        .fill_index      (fill_index[7:4]),
        .fill_data       (fill_data[71:36]),
        .report_valid    (report_valid[1]),
        .report_row      (report_row[7:4]),
        .report_magnitude(report_magnitude[9:5]),
        .column_done     (column_done[1]),
        .saturated       (saturated[1]),
        .slot_active     (slot_active),
        .slot_valid      (slot_valid[1]),
        .slot_row        (slot_row[7:4]),
        .slot_column     (slot_column),
        .slot_first      (slot_first),
        .slot_last       (slot_last),
        .slot_shift      (slot_shift[15:8]),
        .slot_exponent   (slot_exponent),
        .pixel_bus       (pixel_bus[63:32]),
        .result_valid    (result_valid[1]),
        .result_index    (result_index[7:4]),
        .result_data     (result_data[143:72]),
        .inverse_active  (inverse_active[1]),
        .bist_start      (lane_collar_start),
        .bist_member     (lane_collar_member),
        .bist_done       (lane_bist_done[1]),
        .bist_fail       (lane_bist_fail[1])
    );

    cwe_lane #(
        .LANE(2)
    ) lane_2 (
        .clk             (clk),
        .region_clock    (lane_clock[2]),
        .reset_n         (engine_reset_n),
        .phase           (lane_phase_copy[8:6]),
        .flush           (lane_flush_copy[2]),
        .cancel          (lane_cancel_copy[2]),
        .walk_start      (walk_start),
        .walk_first      (walk_first),
        .product_shift   (product_shift),
        .sample_request  (sample_request[2]),
        .sample_index    (sample_index[11:8]),
        .sample_bus      (sample_bus[95:64]),
        .overflow        (overflow[2]),
        .exponent_start  (exponent_start),
        .exponent_offset (exponent_offset),
        .exponent_valid  (exponent_valid[2]),
        .exponent_row    (exponent_row[11:8]),
        .exponent_bits   (exponent_bits[17:12]),
        .column_start    (column_start),
        .column          (column),
        .column_shift    (column_shift),
        .scale_valid     (scale_valid),
        .scale_mantissa  (rsqrt_out_mantissa),
        .scale_shift     (rsqrt_out_shift),
        .pivot_valid     (pivot_valid[2]),
        .pivot_accepted  (pivot_accepted[2]),
        .pivot_value     (pivot_value[143:96]),
        .row_read        (row_read[2]),
        .row_index       (row_index[11:8]),
        .row_data        (row_data[107:72]),
        .fill_valid      (fill_valid[2]),
        .fill_index      (fill_index[11:8]),
        .fill_data       (fill_data[107:72]),
        .report_valid    (report_valid[2]),
        .report_row      (report_row[11:8]),
        .report_magnitude(report_magnitude[14:10]),
        .column_done     (column_done[2]),
        .saturated       (saturated[2]),
        .slot_active     (slot_active),
        .slot_valid      (slot_valid[2]),
        .slot_row        (slot_row[11:8]),
        .slot_column     (slot_column),
        .slot_first      (slot_first),
        .slot_last       (slot_last),
        .slot_shift      (slot_shift[23:16]),
        .slot_exponent   (slot_exponent),
        .pixel_bus       (pixel_bus[95:64]),
        .result_valid    (result_valid[2]),
        .result_index    (result_index[11:8]),
        .result_data     (result_data[215:144]),
        .inverse_active  (inverse_active[2]),
        .bist_start      (lane_collar_start),
        .bist_member     (lane_collar_member),
        .bist_done       (lane_bist_done[2]),
        .bist_fail       (lane_bist_fail[2])
    );

    cwe_lane #(
        .LANE(3)
    ) lane_3 (
        .clk             (clk),
        .region_clock    (lane_clock[3]),
        .reset_n         (engine_reset_n),
        .phase           (lane_phase_copy[11:9]),
        .flush           (lane_flush_copy[3]),
        .cancel          (lane_cancel_copy[3]),
        .walk_start      (walk_start),
        .walk_first      (walk_first),
        .product_shift   (product_shift),
        .sample_request  (sample_request[3]),
        .sample_index    (sample_index[15:12]),
        .sample_bus      (sample_bus[127:96]),
        .overflow        (overflow[3]),
        .exponent_start  (exponent_start),
        .exponent_offset (exponent_offset),
        .exponent_valid  (exponent_valid[3]),
        .exponent_row    (exponent_row[15:12]),
        .exponent_bits   (exponent_bits[23:18]),
        .column_start    (column_start),
        .column          (column),
        .column_shift    (column_shift),
        .scale_valid     (scale_valid),
        .scale_mantissa  (rsqrt_out_mantissa),
        .scale_shift     (rsqrt_out_shift),
        .pivot_valid     (pivot_valid[3]),
        .pivot_accepted  (pivot_accepted[3]),
        .pivot_value     (pivot_value[191:144]),
        .row_read        (row_read[3]),
        .row_index       (row_index[15:12]),
        .row_data        (row_data[143:108]),
        .fill_valid      (fill_valid[3]),
        .fill_index      (fill_index[15:12]),
        .fill_data       (fill_data[143:108]),
        .report_valid    (report_valid[3]),
        .report_row      (report_row[15:12]),
        .report_magnitude(report_magnitude[19:15]),
        .column_done     (column_done[3]),
        .saturated       (saturated[3]),
        .slot_active     (slot_active),
        .slot_valid      (slot_valid[3]),
        .slot_row        (slot_row[15:12]),
        .slot_column     (slot_column),
        .slot_first      (slot_first),
        .slot_last       (slot_last),
        .slot_shift      (slot_shift[31:24]),
        .slot_exponent   (slot_exponent),
        .pixel_bus       (pixel_bus[127:96]),
        .result_valid    (result_valid[3]),
        .result_index    (result_index[15:12]),
        .result_data     (result_data[287:216]),
        .inverse_active  (inverse_active[3]),
        .bist_start      (lane_collar_start),
        .bist_member     (lane_collar_member),
        .bist_done       (lane_bist_done[3]),
        .bist_fail       (lane_bist_fail[3])
    );

    // Shared reciprocal square root and the pixel norm
    cwe_rsqrt rsqrt (
        .clock       (clk),
        .reset_n     (engine_reset_n),
        .in_valid    (rsqrt_in_valid),
        .in_value    (rsqrt_in_value),
        .out_valid   (rsqrt_out_valid),
        .out_mantissa(rsqrt_out_mantissa),
        .out_shift   (rsqrt_out_shift)
    );

    cwe_pixel_norm pixel_norm (
        .clock           (pixel_clock),
        .reset_n         (engine_reset_n),
        .part_valid      (result_valid[0] && lane_phase == PHASE_IMAGING),
        .part_index      (result_index[3:0]),
        .part_data       (result_data),
        .pixel_ready     (pixel_ready),
        .row_exponent    (row_exponent),
        .exponent_min    (exponent_min),
        .weight_shift    (weight_shift),
        .rsqrt_valid     (norm_rsqrt_valid),
        .rsqrt_value     (norm_rsqrt_value),
        .rsqrt_out_valid (norm_rsqrt_out_valid),
        .rsqrt_mantissa  (rsqrt_out_mantissa),
        .rsqrt_shift     (rsqrt_out_shift),
        .weight_valid    (weight_valid),
        .weight_index    (weight_index),
        .weight_data     (weight_data),
        .weight_zero_norm(weight_zero_norm),
        .weight_ready    (weight_ready),
        .busy            (norm_busy)
    );

    // Sensitivity stream and tile store
    cwe_stream_port stream_port (
        .clk          (clk),
        .reset_n      (engine_reset_n),
        .sens_tdata   (sens_tdata),
        .sens_tvalid  (sens_tvalid),
        .sens_tready  (sens_tready),
        .sens_tlast   (sens_tlast),
        .stream_enable(stream_enable),
        .stream_abort (stream_abort),
        .tile_done    (tile_done),
        .tile_valid   (tile_valid),
        .tile_buffer  (tile_buffer),
        .tlast_error  (tlast_error),
        .write_enable (write_enable),
        .write_buffer (write_buffer),
        .write_half   (write_half),
        .write_address(write_address),
        .write_data   (write_data)
    );

    cwe_tile_store tile_store (
        .clk          (clk),
        .pair_clock   (tile_clock),
        .reset_n      (engine_reset_n),
        .write_cancel (stream_abort),
        .write_enable (write_enable),
        .write_buffer (write_buffer),
        .write_half   (write_half),
        .write_address(write_address),
        .write_data   (write_data),
        .read_enable  (read_enable),
        .read_buffer  (read_buffer),
        .read_address (read_address),
        .read_data    (read_data),
        .bank_active  (tile_bank_active),
        .bist_start   (tile_collar_start),
        .bist_member  (tile_collar_member),
        .bist_done    (tile_collar_done),
        .bist_fail    (tile_collar_fail)
    );

    // The prescan power budget rests on the inverse and tile banks staying off
    // Written without |-> so that Icarus can parse it for the four-state run
    prescan_banks_off: assert property (@(posedge clk) disable iff (!engine_reset_n)
        phase != PHASE_PRESCAN || (inverse_active == 4'b0000 && !tile_bank_active));

    // Weight port
    cwe_weight_port weight_port (
        .clk            (clk),
        .staging_clock  (staging_clock),
        .reset_n        (engine_reset_n),
        .wgt_data       (wgt_data),
        .wgt_valid      (wgt_valid),
        .wgt_ready      (wgt_ready),
        .wgt_factor     (wgt_factor),
        .wgt_last       (wgt_last),
        .emit_start     (emit_start),
        .imaging_start  (imaging_start),
        .discard        (weight_discard),
        .emitting       (emitting),
        .imaging        (imaging),
        .emit_row_end   (emit_row_end),
        .emit_row       (emit_row),
        .emit_resume    (emit_resume),
        .emit_drop      (emit_drop),
        .emit_held      (emit_held),
        .emit_resume_row(emit_resume_row),
        .factor_taken   (factor_taken),
        .lane_valid     (result_valid & {4{emitting}}),
        .lane_index     (result_index),
        .lane_data      ({result_data[247:216], result_data[175:144], result_data[103:72], result_data[31:0]}),
        .weight_valid   (weight_valid),
        .weight_index   (weight_index),
        .weight_data    (weight_data),
        .weight_ready   (weight_ready)
    );

    // Memory BIST
    cwe_mbist mbist (
        .clk               (clk),
        .reset_n           (engine_reset_n),
        .start             (bist_start),
        .done              (bist_done),
        .fail              (bist_fail),
        .lane_collar_start (lane_collar_start),
        .lane_collar_member(lane_collar_member),
        .lane_collar_done  (lane_bist_done),
        .lane_collar_fail  (lane_bist_fail),
        .tile_collar_start (tile_collar_start),
        .tile_collar_member(tile_collar_member),
        .tile_collar_done  (tile_collar_done),
        .tile_collar_fail  (tile_collar_fail)
    );

endmodule
