// Top-level testbench of zeballos_cwe
`timescale 1ns/1ps

module zeballos_cwe_tb;

  // engine and bus constants
  localparam int COILS = 16;
  localparam int FACTOR_ROWS = 16;
  localparam int TILE_PIXELS = 128;
  localparam int TILE_BEATS = 512;
  localparam int MAX_VECTORS = 1024;
  localparam int MAX_TILES = 4;
  localparam int LANES = 4;
  localparam int SAMPLE_INTERVAL = 72;
  localparam int PIXEL_LANE_CYCLES = 192;
  localparam int PIXEL_INTERVAL = PIXEL_LANE_CYCLES / LANES;
  localparam int LATENCY_BOUND = 1000;
  localparam real HCLK_PERIOD_NS = 20.0;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_ZERO_NORM = 12'h018;
  localparam logic [11:0] REG_BIST_RESULT = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h5A43_0100;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0005;
  localparam logic [31:0] CONFIG_MASK = 32'h003F_0F0F;

  localparam int COMMAND_PRESCAN = 1;
  localparam int COMMAND_IMAGE = 2;
  localparam int COMMAND_STOP = 3;
  localparam int COMMAND_BIST = 4;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_PRESCAN = 1;
  localparam int PHASE_FACTOR = 2;
  localparam int PHASE_EMIT = 3;
  localparam int PHASE_IMAGING = 4;
  localparam int PHASE_BIST = 5;

  localparam int IRQ_FACTOR_DONE = 0;
  localparam int IRQ_PIVOT_FAILED = 1;
  localparam int IRQ_BIST_DONE = 2;
  localparam int IRQ_TLAST_ERROR = 3;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ABANDONED = 2;

  // engine ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;
  logic [511:0] smp_data = '0;
  logic smp_valid = 1'b0;
  wire smp_ready;
  logic [127:0] sens_tdata = '0;
  logic sens_tvalid = 1'b0;
  wire sens_tready;
  logic sens_tlast = 1'b0;
  wire [511:0] wgt_data;
  wire wgt_valid;
  logic wgt_ready = 1'b0;
  wire wgt_factor;
  wire wgt_last;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  wire hready;
  logic [31:0] hwdata = '0;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;

  zeballos_cwe dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .sens_tdata(sens_tdata),
    .sens_tvalid(sens_tvalid),
    .sens_tready(sens_tready),
    .sens_tlast(sens_tlast),
    .wgt_data(wgt_data),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_factor(wgt_factor),
    .wgt_last(wgt_last),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq)
  );

  // run control
  string test_name = "";
  int unsigned seed = 1;
  int error_count = 0;
  real clk_period_ns = 7.35;
  real hclk_phase_ns = 0.0;
  real watchdog_ns = 0.0;
  bit run_started = 1'b0;
  bit run_finished = 1'b0;
  event never;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    else if (error_count == 41)
      $display("ERROR %0.3f ns: further errors are counted but not printed", $realtime);
    // a monitor can still fail in the time step of the final line
    if (run_finished)
      $display("BENCH FAIL (%0d errors)", error_count);
  endtask

  task automatic note(input string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endtask

  // $finish lets the calling process run on to its next wait, so the process is parked here
  task automatic finish_run();
    if (!run_finished) begin
      run_finished = 1'b1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
    @(never);
  endtask

  // xorshift, so a run repeats exactly for a given test and seed
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic bit random_percent(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = random_word();
    return value;
  endfunction

  function automatic void seed_random(input string name, input int unsigned value);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'h0000_0100_0000_01B3);
    for (int i = 0; i < name.len(); i++)
      random_state = (random_state ^ 64'(name[i])) * 64'h0000_0100_0000_01B3;
    if (random_state == 0)
      random_state = 1;
    void'(random_word());
  endfunction

  `include "cwe_tb_bus.svh"
  `include "cwe_tb_checks.svh"
  `include "cwe_tb_cases.svh"
  `include "cwe_tb_tests.svh"

  // time limit of each run, in ns
  function automatic real run_limit_ns(input string name);
    case (name)
      "workload":         return 400_000.0;
      "nominal":          return 300_000.0;
      "low_noise":        return 900_000.0;
      "full_scale":       return 200_000.0;
      "pivot":            return 200_000.0;
      "zero_sensitivity": return 200_000.0;
      "noise_spread":     return 400_000.0;
      "abort":            return 400_000.0;
      "tlast":            return 400_000.0;
      "resets":           return 500_000.0;
      "bist":             return 400_000.0;
      "slow_source":      return 2_000_000.0;
      "idle_commands":    return 400_000.0;
      "abort_sweep":      return 8_000_000.0;
      "resets_short":     return 8_000_000.0;
      "prescan_in_pixels": return 2_000_000.0;
      "prescan_in_emit":  return 600_000.0;
      "failed_pivot_stream": return 1_600_000.0;
      "bist_kept_tiles":  return 700_000.0;
      "zero_norm_hresetn": return 200_000.0;
      default:            return 0.0;
    endcase
  endfunction

  // +test takes one run or several joined by "+", which then follow each other after one power-up; the
  // sign-off bench is limited to twelve runs
  string run_names[$];
  int run_turn = 0;

  function automatic void split_run_names(input string list);
    int start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == "+") begin
        run_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    seed_random(test_name, seed);
    hclk_phase_ns = real'(random_below(20_000)) / 1000.0;
    split_run_names(test_name);
    foreach (run_names[i]) begin
      if (run_limit_ns(run_names[i]) == 0.0) begin
        fail($sformatf("unknown test %s", run_names[i]));
        finish_run();
      end
      watchdog_ns += run_limit_ns(run_names[i]);
    end
    $display("NOTE run %s seed %0d clk %0.3f ns hclk phase %0.3f ns", test_name, seed, clk_period_ns,
             hclk_phase_ns);

    // both resets fall at 1 ns, before any clock edge, so that asynchronous resets see an edge
    fork
      begin
        #(1.0);
        rst_n = 1'b0;
        hresetn = 1'b0;
      end
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(hclk_phase_ns);
        forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    run_started = 1'b1;
  end

  task automatic end_of_run();
    end_of_run_checks();
    finish_run();
  endtask

  task automatic take_turn(input int index);
    wait (run_turn == index);
    if (run_names.size() > 1)
      note($sformatf("run %s starts", run_names[index]));
  endtask

  task automatic end_turn();
    run_turn++;
    if (run_turn == run_names.size())
      end_of_run();
  endtask

  // one process for each run, which keeps every generated function small
  initial begin : workload_run
    wait (run_started);
    foreach (run_names[i]) begin
      if (run_names[i] == "workload") begin
        take_turn(i);
        test_workload();
        end_turn();
      end
    end
  end

  initial begin : nominal_run
    wait (run_started);
    foreach (run_names[i]) begin
      if (run_names[i] == "nominal") begin
        take_turn(i);
        test_nominal();
        end_turn();
      end
    end
  end

  initial begin : single_case_run
    wait (run_started);
    foreach (run_names[i]) begin
      if (run_names[i] inside {"low_noise", "full_scale", "zero_sensitivity", "noise_spread"}) begin
        take_turn(i);
        test_single_case(run_names[i]);
        end_turn();
      end
    end
  end

  initial begin : pivot_run
    wait (run_started);
    foreach (run_names[i]) begin
      if (run_names[i] == "pivot") begin
        take_turn(i);
        test_pivot();
        end_turn();
      end
    end
  end

  initial begin : abort_run
    wait (run_started);
    foreach (run_names[i]) begin
      if (run_names[i] == "abort") begin
        take_turn(i);
        test_abort();
        end_turn();
      end
    end
  end

  initial begin : tlast_run
    wait (run_started);
    foreach (run_names[i]) begin
      if (run_names[i] == "tlast") begin
        take_turn(i);
        test_tlast();
        end_turn();
      end
    end
  end

  initial begin : resets_run
    wait (run_started);
    foreach (run_names[i]) begin
      if (run_names[i] == "resets") begin
        take_turn(i);
        test_resets();
        end_turn();
      end
    end
  end

  initial begin : bist_run
    wait (run_started);
    foreach (run_names[i]) begin
      if (run_names[i] == "bist") begin
        take_turn(i);
        test_bist();
        end_turn();
      end
    end
  end

  initial begin : region_runs
    wait (run_started);
    foreach (run_names[i]) begin
      if (run_names[i] inside {"slow_source", "idle_commands", "abort_sweep", "resets_short"}) begin
        take_turn(i);
        if (run_names[i] == "slow_source")
          test_slow_source();
        else if (run_names[i] == "idle_commands")
          test_idle_commands();
        else if (run_names[i] == "abort_sweep")
          test_abort_sweep();
        else
          test_resets_short();
        end_turn();
      end
    end
  end

  initial begin : prescan_runs
    wait (run_started);
    foreach (run_names[i]) begin
      if (run_names[i] inside {"prescan_in_pixels", "prescan_in_emit"}) begin
        take_turn(i);
        if (run_names[i] == "prescan_in_pixels")
          test_prescan_in_pixels();
        else
          test_prescan_in_emit();
        end_turn();
      end
    end
  end

  initial begin : kept_tile_runs
    wait (run_started);
    foreach (run_names[i]) begin
      if (run_names[i] inside {"failed_pivot_stream", "bist_kept_tiles", "zero_norm_hresetn"}) begin
        take_turn(i);
        if (run_names[i] == "failed_pivot_stream")
          test_failed_pivot_stream();
        else if (run_names[i] == "bist_kept_tiles")
          test_bist_kept_tiles();
        else
          test_zero_norm_hresetn();
        end_turn();
      end
    end
  end

endmodule
