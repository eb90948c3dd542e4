// Runs of the zeballos_cwe testbench, one task per +test name

  localparam int RESET_ENGINE = 0;
  localparam int RESET_BUS = 1;
  localparam int RESET_BOTH = 2;
  localparam real ENGINE_RESET_NS = 80.0;
  localparam real BUS_RESET_NS = 80.0;

  // waits with a limit

  task automatic wait_pixels(input int count, input int limit_cycles, input string label);
    int cycles = 0;
    while (pixel_beats_taken < count && cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
    end
    if (pixel_beats_taken < count)
      fail($sformatf("%s: %0d of %0d pixel beats after %0d cycles", label, pixel_beats_taken, count, cycles));
  endtask

  task automatic wait_stream_beats(input longint count, input int limit_cycles, input string label);
    int cycles = 0;
    while (stream_beats_accepted < count && cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
    end
    if (stream_beats_accepted < count)
      fail($sformatf("%s: %0d of %0d stream beats taken after %0d cycles", label, stream_beats_accepted, count,
                     cycles));
  endtask

  // a beat on the bus with wgt_ready already low, so that it stays there
  task automatic wait_weight_held(input int limit_cycles, input string label);
    int cycles = 0;
    while (!(wgt_valid === 1'b1 && wgt_ready === 1'b0) && cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
    end
    if (!(wgt_valid === 1'b1 && wgt_ready === 1'b0))
      fail($sformatf("%s: no weight beat held within %0d cycles", label, limit_cycles));
  endtask

  // resets

  task automatic check_first_access(input int id, input logic [31:0] value, input int status,
                                    input logic [31:0] expected, input string label);
    if (status != RESPONSE_OKAY)
      fail($sformatf("%s: response %0d", label, status));
    else if (value !== expected)
      fail($sformatf("%s: read %h, expected %h", label, value, expected));
    if (ahb_sample_time[id % AHB_SLOTS] - hresetn_release_time > HCLK_PERIOD_NS + 0.5)
      fail($sformatf("%s: address phase was not in the first cycle after hresetn", label));
  endtask

  // releases hresetn on the first rising edge at least the minimum length after it fell, with an access
  // in the first cycle after it
  task automatic bus_reset_release(input real start, input bit write_first);
    int id;
    int status;
    logic [31:0] value;
    logic [31:0] pattern;
    while ($realtime + HCLK_PERIOD_NS / 2.0 < start + BUS_RESET_NS)
      @(negedge hclk);
    pattern = 32'(1 + random_below(15));
    if (write_first)
      id = ahb_post(1'b1, REG_IRQ_ENABLE, pattern);
    else
      id = ahb_post(1'b0, REG_ID, '0);
    hresetn_release = 1'b1;
    ahb_wait(id, value, status);
    model_config = CONFIG_RESET;
    if (write_first) begin
      check_first_access(id, '0, status, '0, "IRQ_ENABLE write in the first cycle after hresetn");
      register_expect(REG_IRQ_ENABLE, pattern, 32'hF, "IRQ_ENABLE written in the first cycle after hresetn");
    end else begin
      check_first_access(id, value, status, ID_VALUE, "ID read in the first cycle after hresetn");
    end
  endtask

  task automatic bus_reset(input bit write_first);
    real start;
    clear_of_clock_edges();
    hresetn = 1'b0;
    start = $realtime;
    bus_reset_release(start, write_first);
  endtask

  // moves an asynchronous reset edge at least 0.5 ns away from every clock edge, so that the bench and the
  // engine see it in the same cycle
  task automatic clear_of_clock_edges();
    real half;
    real since_clk;
    real since_hclk;
    half = clk_period_ns / 2.0;
    forever begin
      since_clk = $realtime - half * $floor($realtime / half);
      since_hclk = ($realtime - hclk_phase_ns) - 10.0 * $floor(($realtime - hclk_phase_ns) / 10.0);
      if (since_clk >= 0.5 && half - since_clk >= 0.5 && since_hclk >= 0.5 && 10.0 - since_hclk >= 0.5)
        break;
      #(0.6);
    end
  endtask

  task automatic engine_reset(input real length_ns);
    clear_of_clock_edges();
    rst_n = 1'b0;
    #(length_ns);
    clear_of_clock_edges();
    rst_n = 1'b1;
  endtask

  bit powered_up = 1'b0;

  // both resets are low from 1 ns; ID is read in the first cycle after hresetn rises. Runs that follow
  // another in one simulation start from where it ended.
  task automatic power_on();
    int id;
    int status;
    logic [31:0] value;
    if (powered_up)
      return;
    powered_up = 1'b1;
    repeat (5) @(posedge hclk);
    @(negedge hclk);
    id = ahb_post(1'b0, REG_ID, '0);
    hresetn_release = 1'b1;
    fork
      begin
        #(real'(random_below(40_000)) / 1000.0);
        clear_of_clock_edges();
        rst_n = 1'b1;
      end
    join_none
    ahb_wait(id, value, status);
    check_first_access(id, value, status, ID_VALUE, "ID read in the first cycle after hresetn");
    wait (rst_n === 1'b1);
    wait_clk_cycles(4);
  endtask

  // common flow

  // The factor rows are expected only once the command has completed, because a PRESCAN that leaves IMAGING
  // drops every beat still expected.
  task automatic start_prescan(input int sample_gap);
    wgt_ready_mode = READY_HIGH;
    command_expect_okay(COMMAND_PRESCAN);
    expect_factor();
    sample_gap_percent = sample_gap;
    send_samples();
  endtask

  task automatic finish_factor(input int sample_gap);
    wait_prescan_done(case_vectors * SAMPLE_INTERVAL * (sample_gap > 0 ? 4 : 1) + 2000);
    wait_factor_outcome();
    check_factor_status();
  endtask

  function automatic int tile_limit_cycles(input int tiles);
    int stall_allowance;
    stall_allowance = (wgt_ready_mode == READY_STALLS) ? TILE_PIXELS * (wgt_stall_max + 48) : 0;
    return tiles * (TILE_PIXELS * 48 * 3 + 3 * TILE_BEATS + stall_allowance) + 4000;
  endfunction

  function automatic void set_weight_stalls(input int stall_max, input int open_max, input int ready_percent);
    wgt_ready_mode = READY_STALLS;
    wgt_stall_max = stall_max;
    wgt_open_max = open_max;
    wgt_ready_percent = ready_percent;
  endfunction

  task automatic enable_interrupts();
    register_write(REG_IRQ_ENABLE, 32'hF);
  endtask

  task automatic expect_status_bit(input int bit_index, input bit expected, input string label);
    logic [31:0] status;
    repeat (4) @(posedge hclk);
    read_status(status);
    if (status[bit_index] !== expected)
      fail($sformatf("%s: STATUS bit %0d is %b (STATUS %h)", label, bit_index, status[bit_index], status));
  endtask

  task automatic end_of_run_checks();
    if (expected_beats.size() > 0)
      fail($sformatf("%0d expected weight beats never came, next %s", expected_beats.size(),
                     beat_name(expected_beats[0])));
    if (hresetn && rst_n)
      expect_irq_line("end of run");
    $display("NOTE checked %0d factor rows and %0d pixel beats, %0d vectors and %0d stream beats taken, %0d clk cycles",
             factor_beats_taken, pixel_beats_taken, vectors_total, stream_beats_accepted, clk_cycle);
    if (factor_latency_max >= 0)
      $display("FIGURE factor_latency_cycles %0d", factor_latency_max);
  endtask

  // sustained workload: idle, prescan back to back, factor, tiles with no gaps

  task automatic test_workload();
    real idle_start;
    real idle_end;
    real full_start;
    real full_end;
    int first;
    int last;
    int loaded;
    int gap;
    int longest;
    int late;
    longint span;
    longint elapsed;
    power_on();
    load_case("workload");
    if (case_tiles < 3) begin
      fail("the workload case needs at least three tiles for a steady full-load window");
      return;
    end
    enable_interrupts();
    configure_case();
    wgt_ready_mode = READY_HIGH;

    wait_clk_cycles(8);
    idle_start = $realtime;
    #(6000.0);
    idle_end = $realtime;

    start_prescan(0);
    wait_prescan_done(case_vectors * SAMPLE_INTERVAL + 2000);
    stream_gap_percent = 0;
    for (int t = 0; t < case_tiles; t++)
      void'(send_tile(t, TILE_WHOLE, 0, 1'b1));
    wait_factor_outcome();
    check_factor_status();
    wait_weights_done(tile_limit_cycles(case_tiles));
    check_zero_norm(case_zero_norm);
    expect_status_bit(7, 1'b0, "workload tlast error");

    // the tiles between the first and the last have the lanes busy while the next one loads
    if (pixel_cycle.size() < case_tiles * TILE_PIXELS) begin
      fail("workload: pixel beats missing, no figures");
      return;
    end
    first = TILE_PIXELS;
    last = (case_tiles - 1) * TILE_PIXELS - 1;
    full_start = pixel_time[first];
    full_end = pixel_time[last];
    span = longint'(last - first);
    elapsed = pixel_cycle[last] - pixel_cycle[first];

    // We take the longest gap rather than the mean, because every pixel has its own slot and a mean hides a
    // late one.
    longest = 0;
    late = 0;
    for (int i = first + 1; i <= last; i++) begin
      gap = int'(pixel_cycle[i] - pixel_cycle[i - 1]);
      if (gap > longest)
        longest = gap;
      if (gap > PIXEL_INTERVAL)
        late++;
    end
    note($sformatf("full-load window: %0d pixel gaps in %0d cycles (mean %0.3f), longest %0d, %0d over %0d",
                   span, elapsed, real'(elapsed) / real'(span), longest, late, PIXEL_INTERVAL));

    loaded = 0;
    foreach (stream_time[i])
      if (stream_time[i] >= full_start && stream_time[i] <= full_end)
        loaded++;
    if (loaded < TILE_BEATS)
      fail($sformatf("workload: only %0d stream beats taken in the full-load window", loaded));

    // figures against their targets
    if (sample_interval_max == 0)
      fail("workload: no sample interval measured");
    else if (sample_interval_max > SAMPLE_INTERVAL)
      fail($sformatf("workload: vectors offered back to back were taken up to %0d cycles apart, target %0d",
                     sample_interval_max, SAMPLE_INTERVAL));
    if (longest > PIXEL_INTERVAL)
      fail($sformatf("workload: pixel interval up to %0d cycles, target %0d at %0d lanes", longest, PIXEL_INTERVAL,
                     LANES));
    if (factor_latency_max < 0)
      fail("workload: factor latency not measured");

    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE sample_interval_cycles %0d", sample_interval_max);
    $display("FIGURE pixel_interval_cycles %0d", longest);
    $display("FIGURE idle_start_ns %0d", int'(idle_start));
    $display("FIGURE idle_end_ns %0d", int'(idle_end));
    $display("FIGURE prescan_start_ns %0d", int'(first_vector_time));
    $display("FIGURE prescan_end_ns %0d", int'(last_vector_time));
    $display("FIGURE full_load_start_ns %0d", int'(full_start));
    $display("FIGURE full_load_end_ns %0d", int'(full_end));
  endtask

  // nominal case with stalls on every bus

  task automatic test_nominal();
    power_on();
    load_case("nominal");
    ahb_gap_max = 3;
    ahb_other_percent = 30;
    ahb_random_size = 1'b1;
    enable_interrupts();
    configure_case();
    stream_gap_percent = 40;
    // The next vector comes 0, 1, 2 and 3 cycles after the last cycle of a walk in turn, so a walk starts
    // while the last entries of the one before are still on their way to the bank.
    sample_late_sweep = 1'b1;
    start_prescan(0);
    for (int t = 0; t < case_tiles; t++)
      void'(send_tile(t, TILE_WHOLE, 0, 1'b1));
    // short stalls in EMIT, so that rows queue behind a held row many times; long ones in IMAGING
    set_weight_stalls(40, 10, 50);
    finish_factor(50);
    set_weight_stalls(240, 120, 60);
    wait_weights_done(tile_limit_cycles(case_tiles));
    check_zero_norm(case_zero_norm);
    expect_status_bit(7, 1'b0, "nominal tlast error");
    note($sformatf("vectors taken 72, 73, 74 and 75 cycles after the one before: %0d, %0d, %0d, %0d",
                   sample_late_taken[0], sample_late_taken[1], sample_late_taken[2], sample_late_taken[3]));
    for (int g = 0; g < 4; g++)
      if (sample_late_taken[g] == 0)
        fail($sformatf("no vector taken %0d cycles after the last cycle of a walk", g));
  endtask

  // one case through prescan, factor and its tiles, the stream offered from the start of the prescan

  task automatic single_case_pass(input string name);
    int sample_gap;
    load_case(name);
    configure_case();
    sample_gap = (case_vectors > 64) ? 0 : 20;
    stream_gap_percent = 20;
    start_prescan(sample_gap);
    for (int t = 0; t < case_tiles; t++)
      void'(send_tile(t, TILE_WHOLE, 0, 1'b1));
    finish_factor(sample_gap);
    wgt_ready_mode = READY_RANDOM;
    wgt_ready_percent = 80;
    wait_weights_done(tile_limit_cycles(case_tiles));
    check_zero_norm(case_zero_norm);
    expect_status_bit(7, 1'b0, {name, " tlast error"});
  endtask

  task automatic test_single_case(input string name);
    power_on();
    ahb_gap_max = 1;
    enable_interrupts();
    single_case_pass(name);
    // A second prescan, started from IMAGING, with coils 0 to 3 so quiet that rows 4 to 15 take their exponents
    // from entries whose halves are both below 8. In every other case that entry has 12 bits or more.
    if (name == "noise_spread")
      single_case_pass("quiet_coils");
  endtask

  // failed pivots: nothing may reach the weight bus, and IMAGE is ignored afterwards

  task automatic test_pivot();
    string names[2] = '{"rank_deficient", "zero_samples"};
    int case_count = $size(names);
    longint valid_before;
    stream_beat_t beat;
    power_on();
    enable_interrupts();
    // a loop with a run-time bound, so that its body is elaborated once
    for (int i = 0; i < case_count; i++) begin
      load_case(names[i]);
      if (!case_pivot_failed) begin
        fail($sformatf("case %s does not fail a pivot", names[i]));
        continue;
      end
      configure_case();
      valid_before = wgt_valid_cycles;
      start_prescan(0);
      // a row offered by mistake stays on the bus, so it cannot slip by
      wgt_ready_mode = READY_LOW;
      finish_factor(0);
      wait_clk_cycles(200);
      if (wgt_valid_cycles != valid_before)
        fail($sformatf("case %s: wgt_valid high for %0d cycles although the pivot of column %0d failed", names[i],
                       wgt_valid_cycles - valid_before, case_pivot_column));
    end

    while (stream_queue.size() < 64) begin
      beat.data = {random_word(), random_word(), random_word(), random_word()};
      beat.last = (stream_queue.size() == 63);
      stream_queue.push_back(beat);
    end
    command_expect_okay(COMMAND_IMAGE);
    expect_phase(PHASE_IDLE, "IMAGE without a valid factor");
    wait_clk_cycles(300);
    if (stream_queue.size() != 64)
      fail("stream beats taken although IMAGE was ignored");
    if (wgt_valid_cycles != valid_before)
      fail("wgt_valid high after IMAGE without a valid factor");
  endtask

  // R9 and R14: commands across EMIT and IMAGING with beats held on both buses

  task automatic test_abort();
    int resume_label;
    longint tile_start;
    longint valid_before;
    int pixels_before;
    power_on();
    load_case("nominal");
    if (case_tiles < 2) begin
      fail("the abort run needs two tiles of the nominal case");
      return;
    end
    enable_interrupts();
    configure_case();

    // STOP while the factor runs: no row may reach the bus
    start_prescan(0);
    wait_prescan_done(case_vectors * SAMPLE_INTERVAL + 2000);
    wait_clk_cycles(50 + random_below(400));
    valid_before = wgt_valid_cycles;
    command_expect_okay(COMMAND_STOP);
    wait_clk_cycles(LATENCY_BOUND + 200);
    if (wgt_valid_cycles != valid_before)
      fail("a factor row reached the bus after STOP in FACTOR");
    expect_phase(PHASE_IDLE, "STOP in FACTOR");
    expect_status_bit(3, 1'b0, "factor valid after STOP in FACTOR");

    // a factor row held on the bus while a PRESCAN command leaves EMIT
    start_prescan(0);
    wgt_ready_mode = READY_LOW;
    wait_prescan_done(case_vectors * SAMPLE_INTERVAL + 2000);
    wait_weight_held(LATENCY_BOUND + 200, "first factor row");
    if (wgt_factor !== 1'b1)
      fail("first beat after the prescan is not a factor row");
    wait_clk_cycles(20 + random_below(60));
    command_expect_okay(COMMAND_PRESCAN);
    wait_clk_cycles(10);
    if (wgt_valid !== 1'b1)
      fail("the offered factor row was withdrawn by a PRESCAN command");
    expect_phase(PHASE_PRESCAN, "PRESCAN command in EMIT");
    expect_status_bit(3, 1'b0, "factor valid after leaving EMIT");
    wgt_ready_mode = READY_HIGH;
    wait_clk_cycles(300);
    if (expected_beats.size() != 0)
      fail("the held factor row was not taken");

    // the restarted prescan gives the whole factor
    expect_factor();
    send_samples();
    finish_factor(0);

    // STOP in mid-tile: a pixel beat held with wgt_ready low, the stream cut inside a tile
    stream_gap_percent = 0;
    tile_start = stream_beats_accepted;
    void'(send_tile(0, TILE_WHOLE, 0, 1'b1));
    void'(send_tile(1, TILE_WHOLE, 0, 1'b1));
    wait_pixels(TILE_PIXELS + 16, tile_limit_cycles(2), "abort, before the STOP");
    stream_gap_percent = 90;
    void'(send_tile(0, TILE_WHOLE, 0, 1'b0));
    resume_label = send_tile(1, TILE_WHOLE, 0, 1'b0);
    wait_stream_beats(tile_start + 2 * TILE_BEATS + 100, 4 * TILE_PIXELS * 48, "abort, third tile");
    wgt_ready_mode = READY_LOW;
    wait_weight_held(200, "pixel beat before the STOP");
    wait_clk_cycles(5 + random_below(40));
    command_expect_okay(COMMAND_STOP);
    wait_clk_cycles(10);
    if (wgt_valid !== 1'b1)
      fail("the offered pixel beat was withdrawn by a STOP command");
    if (stream_beats_accepted >= tile_start + 3 * TILE_BEATS)
      fail("the third tile was complete before the STOP, so the abort was not in mid-tile");
    expect_phase(PHASE_IDLE, "STOP in IMAGING");
    expect_status_bit(3, 1'b1, "factor valid after STOP in IMAGING");
    wgt_ready_mode = READY_HIGH;
    wait_clk_cycles(300);
    if (expected_beats.size() != 0)
      fail("the held pixel beat was not taken");

    // the source goes on inside the cut tile; the port drops it through its tlast and takes the next
    expect_tile(1, resume_label);
    stream_gap_percent = 0;
    command_expect_okay(COMMAND_IMAGE);
    wait_weights_done(tile_limit_cycles(2));
    if (stream_queue.size() != 0)
      fail($sformatf("%0d stream beats left after the restart", stream_queue.size()));
    expect_status_bit(7, 1'b0, "tlast error after an abort");

    // STOP with a full tile waiting: that tile is dropped too, and the tile after it comes next
    pixels_before = pixel_beats_taken;
    tile_start = stream_beats_accepted;
    void'(send_tile(0, TILE_WHOLE, 0, 1'b1));
    void'(send_tile(1, TILE_WHOLE, 0, 1'b0));
    wait_stream_beats(tile_start + 2 * TILE_BEATS, 4 * TILE_BEATS, "abort, waiting tile");
    wait_pixels(pixels_before + 8, tile_limit_cycles(1), "abort, before the second STOP");
    if (pixel_beats_taken >= pixels_before + TILE_PIXELS)
      fail("the tile before the waiting one was done before the STOP");
    command_expect_okay(COMMAND_STOP);
    wait_clk_cycles(300);
    if (expected_beats.size() != 0)
      fail("pixel beats of the stopped tile were not dropped");
    void'(send_tile(0, TILE_WHOLE, 0, 1'b1));
    command_expect_okay(COMMAND_IMAGE);
    wait_weights_done(tile_limit_cycles(2));
  endtask

  // misplaced tlast, early and missing

  task automatic test_tlast();
    int early;
    power_on();
    load_case("nominal");
    if (case_tiles < 2) begin
      fail("the tlast run needs two tiles of the nominal case");
      return;
    end
    ahb_gap_max = 2;
    enable_interrupts();
    configure_case();
    start_prescan(20);
    set_weight_stalls(30, 3, 100);
    finish_factor(20);
    set_weight_stalls(400, 120, 80);
    stream_gap_percent = 20;
    early = random_below(TILE_BEATS - 1);
    note($sformatf("tlast on beat %0d of the first tile", early));
    void'(send_tile(0, TILE_EARLY_LAST, early, 1'b0));
    void'(send_tile(1, TILE_WHOLE, 0, 1'b1));
    void'(send_tile(0, TILE_NO_LAST, 0, 1'b0));
    void'(send_tile(1, TILE_WHOLE, 0, 1'b0));
    void'(send_tile(0, TILE_WHOLE, 0, 1'b1));
    wait_weights_done(tile_limit_cycles(4));
    if (stream_queue.size() != 0)
      fail($sformatf("%0d stream beats never taken", stream_queue.size()));
    expect_status_bit(7, 1'b1, "tlast error");
    expect_irq_status(4'b1000, 4'b1000, "tlast error");
  endtask

  // MBIST through the BIST command, and the register map

  task automatic register_checks();
    logic [31:0] status;
    int ignored_codes[4] = '{0, 5, 6, 7};
    int code_count = $size(ignored_codes);
    register_expect(REG_ID, ID_VALUE, '1, "ID");
    register_expect(REG_CONFIG, CONFIG_RESET, '1, "CONFIG after reset");
    register_write(REG_CONFIG, 32'h0000_0003);
    register_expect(REG_CONFIG, 32'h0000_0005, 32'hF, "CONFIG n written below the range");
    register_write(REG_CONFIG, 32'h0000_000C);
    register_expect(REG_CONFIG, 32'h0000_000A, 32'hF, "CONFIG n written above the range");
    register_write(REG_CONFIG, 32'hFFFF_FFFF);
    register_expect(REG_CONFIG, 32'h003F_0F0A, CONFIG_MASK, "CONFIG all ones");
    register_write(REG_CONFIG, CONFIG_RESET);
    register_expect(REG_COMMAND, 32'h0, '1, "COMMAND read");
    register_expect(REG_IRQ_ENABLE, 32'h0, 32'hF, "IRQ_ENABLE after reset");
    register_write(REG_IRQ_ENABLE, 32'h0000_000F);
    register_expect(REG_IRQ_ENABLE, 32'h0000_000F, 32'hF, "IRQ_ENABLE");
    register_write(REG_IRQ_ENABLE, 32'h0000_0000);
    register_expect(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after reset");
    register_expect(REG_ZERO_NORM, 32'h0, 32'hFFFF, "ZERO_NORM after reset");
    register_expect(REG_BIST_RESULT, 32'h0, 32'hF, "BIST_RESULT after reset");
    register_write(12'h020, 32'hFFFF_FFFF);
    register_expect(12'h020, 32'h0, '1, "unmapped 0x020");
    register_write(12'hFFC, 32'hFFFF_FFFF);
    register_expect(12'hFFC, 32'h0, '1, "unmapped 0xFFC");
    read_status(status);
    if (status[2:0] != 3'(PHASE_IDLE) || status[10:3] != '0)
      fail($sformatf("STATUS after reset %h", status));
    for (int i = 0; i < code_count; i++) begin
      command_expect_okay(ignored_codes[i]);
      expect_phase(PHASE_IDLE, $sformatf("COMMAND code %0d", ignored_codes[i]));
    end
  endtask

  // Engine run of 12,823 clk cycles plus 75 to 103 ns of crossings, rounded outwards
  localparam int BIST_EARLIEST_CYCLES = 12_833;
  localparam int BIST_LATEST_CYCLES = 12_837;

  task automatic test_bist();
    logic [31:0] status;
    int polls;
    int label;
    real bist_command_time;
    real previous_read_time;
    real done_cycles;
    real busy_cycles;
    power_on();
    register_checks();
    enable_interrupts();
    load_case("nominal");
    configure_case();
    start_prescan(0);
    finish_factor(0);

    command_expect_okay(COMMAND_BIST);
    bist_command_time = last_command_time;
    label = send_tile(0, TILE_WHOLE, 0, 1'b0);
    expect_phase(PHASE_BIST, "BIST command in IMAGING");
    command_expect_okay(COMMAND_PRESCAN);
    command_expect_okay(COMMAND_STOP);
    expect_phase(PHASE_BIST, "commands ignored in BIST");

    // poll sparsely at first, then back to back close to the stated end
    status = '0;
    polls = 0;
    previous_read_time = bist_command_time;
    while (!(status[8] && status[2:0] == 3'(PHASE_IDLE)) && polls < 4000) begin
      if (($realtime - bist_command_time) / clk_period_ns < real'(BIST_EARLIEST_CYCLES - 60))
        repeat (8) @(posedge hclk);
      if (polls > 0)
        previous_read_time = last_status_time;
      read_status(status);
      polls++;
    end
    if (!(status[8] && status[2:0] == 3'(PHASE_IDLE)))
      fail($sformatf("BIST not done after %0d status reads (STATUS %h)", polls, status));
    model_phase = PHASE_IDLE;

    // BIST duration, from the COMMAND address phase to the first STATUS read that shows it done
    done_cycles = (last_status_time - bist_command_time) / clk_period_ns;
    busy_cycles = (previous_read_time - bist_command_time) / clk_period_ns;
    note($sformatf("BIST done within %0d status reads, done seen at %0.1f cycles, busy at %0.1f cycles",
                   polls, done_cycles, busy_cycles));
    if (done_cycles < real'(BIST_EARLIEST_CYCLES))
      fail($sformatf("BIST done seen %0.1f clk cycles after the command, before %0d", done_cycles,
                     BIST_EARLIEST_CYCLES));
    if (busy_cycles > real'(BIST_LATEST_CYCLES))
      fail($sformatf("BIST still running %0.1f clk cycles after the command, past %0d", busy_cycles,
                     BIST_LATEST_CYCLES));
    if (status[9] !== 1'b0)
      fail("STATUS BIST failed");
    if (status[3] !== 1'b0)
      fail("factor still valid after BIST");
    register_expect(REG_BIST_RESULT, 32'h0, 32'hF, "BIST_RESULT");
    expect_irq_status(4'b0100, 4'b0100, "BIST done");
    if (stream_beats_accepted != 0)
      fail("stream beats taken during BIST");

    command_expect_okay(COMMAND_IMAGE);
    expect_phase(PHASE_IDLE, "IMAGE after BIST");

    // the banks still serve a full factor, and the tile offered during BIST is taken whole
    wgt_ready_mode = READY_HIGH;
    expect_factor();
    expect_tile(0, label);
    command_expect_okay(COMMAND_PRESCAN);
    send_samples();
    finish_factor(0);
    wait_weights_done(tile_limit_cycles(1));
    check_zero_norm(0);
  endtask

  // R10 and R11: each reset alone and both, in mid-traffic and across a command crossing

  task automatic ensure_phase(input int phase);
    if (phase == PHASE_PRESCAN && model_phase != PHASE_PRESCAN)
      command_expect_okay(COMMAND_PRESCAN);
    if (phase == PHASE_IDLE && model_phase != PHASE_IDLE)
      command_expect_okay(COMMAND_STOP);
  endtask

  // the engine phase seen on smp_ready (no vector is offered, so PRESCAN keeps it high), held for a window
  task automatic observe_quiet_phase(input int cycles, output bit prescan, output bit stable);
    prescan = smp_ready;
    stable = 1'b1;
    repeat (cycles) begin
      @(posedge clk);
      if (smp_ready !== prescan)
        stable = 1'b0;
    end
  endtask

  int crossing_outcomes [3][3];
  int crossing_in_prescan [3];

  function automatic string reset_kind_name(input int kind);
    if (kind == RESET_ENGINE)
      return "engine";
    if (kind == RESET_BUS)
      return "bus";
    return "both";
  endfunction

  task automatic crossing_iteration(input int kind, input real offset_ns, input bit stop_command);
    int code;
    int id;
    int status;
    logic [31:0] value;
    logic [31:0] status_word;
    real start;
    real reset_start;
    real sample_time;
    real engine_reset_end;
    longint ready_before;
    bit prescan;
    bit stable;
    bit executed_required;
    bit prescan_allowed;
    bit idle_allowed;
    string label;

    ensure_phase(stop_command ? PHASE_PRESCAN : PHASE_IDLE);
    code = stop_command ? COMMAND_STOP : COMMAND_PRESCAN;
    if (stop_command)
      label = $sformatf("STOP write with %s reset at %0.1f ns", reset_kind_name(kind), offset_ns);
    else
      label = $sformatf("PRESCAN write with %s reset at %0.1f ns", reset_kind_name(kind), offset_ns);
    wait_clk_cycles(4);
    @(negedge hclk);
    start = $realtime;
    command_next_phase = phase_after_command(code);
    command_in_flight = 1'b1;
    ready_before = smp_ready_cycles;
    engine_reset_end = 0.0;
    id = 0;

    // the write is posted on the seventh falling edge, driven on the next rising one and sampled 170 ns after
    // start, so that a reset can also end before it
    fork
      begin
        #(170.0 + offset_ns);
        clear_of_clock_edges();
        reset_start = $realtime;
        if (kind == RESET_ENGINE) begin
          engine_reset(ENGINE_RESET_NS);
          engine_reset_end = $realtime;
        end else begin
          hresetn = 1'b0;
          if (kind == RESET_BOTH) begin
            rst_n = 1'b0;
            fork
              begin
                #(ENGINE_RESET_NS);
                clear_of_clock_edges();
                rst_n = 1'b1;
                engine_reset_end = $realtime;
              end
            join_none
          end
          // the write, if still queued, becomes the first access after the release
          while ($realtime + HCLK_PERIOD_NS / 2.0 < reset_start + BUS_RESET_NS)
            @(negedge hclk);
          hresetn_release = 1'b1;
          wait (hresetn === 1'b1);
        end
      end
      begin
        repeat (7) @(negedge hclk);
        id = ahb_post(1'b1, REG_COMMAND, 32'(code));
        ahb_wait(id, value, status);
      end
    join
    wait (rst_n === 1'b1);
    sample_time = (status == RESPONSE_ABANDONED) ? -1.0 : ahb_sample_time[id % AHB_SLOTS];

    // response rules
    if (kind == RESET_ENGINE && status == RESPONSE_ABANDONED)
      fail({label, ": write abandoned without a bus reset"});
    if (kind == RESET_BUS && status == RESPONSE_ERROR)
      fail({label, ": ERROR although the engine was not in reset"});
    if (kind != RESET_BUS && sample_time >= reset_start && sample_time < engine_reset_end + HCLK_PERIOD_NS
        && status != RESPONSE_ERROR)
      fail($sformatf("%s: response %0d to a write sampled %0.1f ns after the engine reset began", label, status,
                     sample_time - reset_start));
    if (status == RESPONSE_ERROR && !stop_command && smp_ready_cycles != ready_before)
      fail({label, ": smp_ready rose for a write that ended with ERROR"});

    // the outcome: executed once or not at all, and then nothing more
    wait_clk_cycles(30);
    observe_quiet_phase(120, prescan, stable);
    if (!stable)
      fail({label, ": phase changed with no command written"});
    if (kind == RESET_BUS) begin
      executed_required = (status == RESPONSE_OKAY);
      prescan_allowed = stop_command ? !executed_required : 1'b1;
      idle_allowed = stop_command ? 1'b1 : !executed_required;
    end else begin
      executed_required = (status == RESPONSE_OKAY && sample_time > engine_reset_end);
      prescan_allowed = !stop_command && executed_required;
      idle_allowed = !(prescan_allowed && executed_required);
    end
    if (prescan && !prescan_allowed)
      fail({label, ": engine in PRESCAN afterwards"});
    if (!prescan && !idle_allowed)
      fail({label, ": engine idle afterwards although the command completed"});
    read_status(status_word);
    if (int'(status_word[2:0]) != (prescan ? PHASE_PRESCAN : PHASE_IDLE) || status_word[10])
      fail($sformatf("%s: STATUS %h does not match smp_ready %b", label, status_word, prescan));
    if (kind != RESET_ENGINE) begin
      register_expect(REG_CONFIG, CONFIG_RESET, '1, {label, ", CONFIG"});
      if (irq !== 1'b0)
        fail({label, ": irq high after the bus reset"});
    end

    crossing_outcomes[kind][status]++;
    if (prescan)
      crossing_in_prescan[kind]++;
    command_in_flight = 1'b0;
    model_phase = prescan ? PHASE_PRESCAN : PHASE_IDLE;
    model_factor_valid = 1'b0;
    vectors_taken = 0;
    prescan_vectors = 1 << clamp_prescan_log(model_config[3:0]);
  endtask

  // release of the engine reset against the hclk edges

  function automatic real next_clk_edge(input real after);
    real half;
    half = clk_period_ns / 2.0;
    return half + ($floor((after - half) / clk_period_ns) + 1.0) * clk_period_ns;
  endfunction

  function automatic real next_hclk_edge(input real after);
    real first;
    first = hclk_phase_ns + HCLK_PERIOD_NS / 2.0;
    return first + ($floor((after - first) / HCLK_PERIOD_NS) + 1.0) * HCLK_PERIOD_NS;
  endfunction

  function automatic bit clear_of_hclk(input real at);
    real since;
    since = (at - hclk_phase_ns) - 10.0 * $floor((at - hclk_phase_ns) / 10.0);
    return since >= 0.5 && 10.0 - since >= 0.5;
  endfunction

  int release_outcomes [3][2];

  // The release of rst_n is placed so that the engine leaves reset, on the second clk edge after it, a given
  // time before an hclk edge H1. A STOP write sampled on H1 must then end with ERROR, one sampled on the next
  // edge (H2) may end either way, and one sampled on the edge after that (H3) must complete OKAY.
  task automatic release_write(input real lead_ns, input int edge_index);
    real fall;
    real release_at;
    real leave;
    real first_hclk;
    real post_at;
    real sample_at;
    int id;
    int status;
    logic [31:0] value;
    string label;
    bit found;

    clear_of_clock_edges();
    rst_n = 1'b0;
    fall = $realtime;

    // the second clk edge after the release, with the first hclk edge after it in the wanted window; the
    // release sits a quarter period away from the clk edges around it
    leave = next_clk_edge(fall + ENGINE_RESET_NS + 2.0 * clk_period_ns + 25.0);
    found = 1'b0;
    for (int edge_count = 0; edge_count < 2000 && !found; edge_count++) begin
      release_at = leave - 1.25 * clk_period_ns;
      if (!clear_of_hclk(release_at))
        release_at = leave - 1.75 * clk_period_ns;
      first_hclk = next_hclk_edge(leave);
      found = clear_of_hclk(release_at) && first_hclk - leave >= lead_ns && first_hclk - leave < lead_ns + 1.0;
      if (!found)
        leave = next_clk_edge(leave + 0.5);
    end
    if (!found) begin
      fail($sformatf("no clk edge found %0.2f ns before an hclk edge", lead_ns));
      rst_n = 1'b1;
      return;
    end
    sample_at = first_hclk + real'(edge_index) * HCLK_PERIOD_NS;
    post_at = sample_at - 1.5 * HCLK_PERIOD_NS;
    label = $sformatf("STOP write sampled %0.2f ns after the engine left reset", sample_at - leave);

    fork
      begin
        #(release_at - $realtime);
        rst_n = 1'b1;
      end
    join_none
    #(post_at - $realtime);
    command_in_flight = 1'b1;
    command_next_phase = PHASE_IDLE;
    id = ahb_post(1'b1, REG_COMMAND, COMMAND_STOP);
    ahb_wait(id, value, status);
    wait (rst_n === 1'b1);
    command_in_flight = 1'b0;
    if (ahb_sample_time[id % AHB_SLOTS] < sample_at - 0.1 || ahb_sample_time[id % AHB_SLOTS] > sample_at + 0.1)
      fail($sformatf("%s: address phase at %0.2f ns, not on the planned edge", label,
                     ahb_sample_time[id % AHB_SLOTS]));
    else if (edge_index == 0 && status != RESPONSE_ERROR)
      fail($sformatf("%s, on the first hclk edge: response %0d, expected ERROR", label, status));
    else if (edge_index == 1 && status != RESPONSE_ERROR && status != RESPONSE_OKAY)
      fail($sformatf("%s, on the second hclk edge: response %0d", label, status));
    else if (edge_index == 2 && status != RESPONSE_OKAY)
      fail($sformatf("%s, on the third hclk edge: response %0d, expected OKAY", label, status));
    if (status == RESPONSE_OKAY || status == RESPONSE_ERROR)
      release_outcomes[edge_index][status]++;
    wait_clk_cycles(8);
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] unused;
    int id;
    int command_status;
    int attempts;
    real release_time;
    real step;
    int points;
    int iteration;
    power_on();
    load_case("nominal");
    enable_interrupts();
    configure_case();

    // engine reset in mid-prescan, long enough to read it in STATUS and to refuse a command
    start_prescan(0);
    while (vectors_taken < 5)
      @(posedge clk);
    wait_clk_cycles(random_below(SAMPLE_INTERVAL));
    fork
      engine_reset(400.0);
      begin
        #(150.0);
        read_status(status);
        if (!status[10])
          fail($sformatf("STATUS engine in reset not set during rst_n (STATUS %h)", status));
        command_send(COMMAND_PRESCAN, command_status);
        if (command_status != RESPONSE_ERROR)
          fail($sformatf("PRESCAN written during rst_n ended with response %0d", command_status));
      end
    join
    // the vectors still offered must not be taken after the reset
    wait_clk_cycles(300);
    sample_withdraw();
    expect_phase(PHASE_IDLE, "after rst_n in mid-prescan");
    read_status(status);
    if (status[10:3] != '0)
      fail($sformatf("engine flags not cleared by rst_n (STATUS %h)", status));
    register_expect(REG_CONFIG, case_config_word, CONFIG_MASK, "CONFIG kept through rst_n");
    register_expect(REG_IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE kept through rst_n");

    // COMMAND writes from the first hclk cycle after rst_n: ERROR until the engine is out of reset, then OKAY
    @(negedge hclk);
    clear_of_clock_edges();
    rst_n = 1'b0;
    repeat (4) @(negedge hclk);
    attempts = 0;
    command_status = RESPONSE_ERROR;
    command_in_flight = 1'b1;
    command_next_phase = PHASE_PRESCAN;
    id = ahb_post(1'b1, REG_COMMAND, COMMAND_PRESCAN);
    @(negedge hclk);
    clear_of_clock_edges();
    rst_n = 1'b1;
    release_time = $realtime;
    while (command_status != RESPONSE_OKAY && attempts < 20) begin
      if (attempts > 0)
        id = ahb_post(1'b1, REG_COMMAND, COMMAND_PRESCAN);
      ahb_wait(id, unused, command_status);
      attempts++;
      if (command_status == RESPONSE_ERROR && ahb_sample_time[id % AHB_SLOTS] > release_time + 2 * clk_period_ns
          + 3 * HCLK_PERIOD_NS)
        fail($sformatf("COMMAND write %0.1f ns after rst_n rose ended with ERROR",
                       ahb_sample_time[id % AHB_SLOTS] - release_time));
      if (command_status == RESPONSE_OKAY && ahb_sample_time[id % AHB_SLOTS] < release_time + HCLK_PERIOD_NS)
        fail("COMMAND write in the first hclk cycle after rst_n ended OKAY");
    end
    note($sformatf("first COMMAND write after rst_n completed OKAY on attempt %0d", attempts));
    command_in_flight = 1'b0;
    model_phase = PHASE_PRESCAN;
    prescan_vectors = 1 << clamp_prescan_log(model_config[3:0]);
    vectors_taken = 0;
    previous_vector_cycle = -1;
    wait_clk_cycles(20);
    if (smp_ready !== 1'b1)
      fail("PRESCAN written after rst_n did not start a prescan");

    // bus reset in mid-prescan: the engine keeps the configuration of its command
    expect_factor();
    send_samples();
    while (vectors_taken < 8)
      @(posedge clk);
    bus_reset(1'b1);
    register_expect(REG_CONFIG, CONFIG_RESET, '1, "CONFIG after hresetn");
    if (irq !== 1'b0)
      fail("irq high after hresetn");
    finish_factor(0);
    enable_interrupts();

    // bus reset in mid-tile: pixels go on
    void'(send_tile(0, TILE_WHOLE, 0, 1'b1));
    wait_pixels(40, tile_limit_cycles(1), "before the bus reset in mid-tile");
    bus_reset(1'b0);
    wait_pixels(80, tile_limit_cycles(1), "after the bus reset in mid-tile");

    // engine reset in mid-tile: the offered beat and the rest of the tile are dropped
    wgt_ready_mode = READY_LOW;
    wait_weight_held(200, "before the engine reset in mid-tile");
    engine_reset(ENGINE_RESET_NS);
    wgt_ready_mode = READY_HIGH;
    wait_clk_cycles(300);
    expect_phase(PHASE_IDLE, "after rst_n in mid-tile");
    expect_status_bit(3, 1'b0, "factor valid after rst_n");

    // command crossings, every clk period from 160 ns before the address phase to 200 ns after it
    step = clk_period_ns;
    points = int'(360.0 / step) + 1;
    iteration = 0;
    while (iteration < 3 * points) begin
      real offset;
      offset = -160.0 + step * (iteration % points) + real'(random_below(int'(step * 1000.0))) / 1000.0;
      crossing_iteration(iteration / points, offset, iteration % 2 == 1);
      iteration++;
    end
    for (int kind = RESET_ENGINE; kind <= RESET_BOTH; kind++)
      note($sformatf("%s reset across %0d command writes: %0d OKAY, %0d ERROR, %0d abandoned, %0d left in PRESCAN",
                     reset_kind_name(kind), points, crossing_outcomes[kind][RESPONSE_OKAY],
                     crossing_outcomes[kind][RESPONSE_ERROR], crossing_outcomes[kind][RESPONSE_ABANDONED],
                     crossing_in_prescan[kind]));
    ensure_phase(PHASE_IDLE);

    // COMMAND responses on the hclk edges around the end of the engine reset, with the engine leaving reset
    // from 0.5 ns to 19.5 ns before an hclk edge
    for (int i = 0; i < 60; i++)
      release_write(0.5 + 0.95 * real'(i / 3), i % 3);
    note($sformatf("COMMAND writes as the engine left reset: %0d ERROR, %0d OKAY on H1, %0d ERROR, %0d OKAY on H2, %0d ERROR, %0d OKAY on H3",
                   release_outcomes[0][RESPONSE_ERROR], release_outcomes[0][RESPONSE_OKAY],
                   release_outcomes[1][RESPONSE_ERROR], release_outcomes[1][RESPONSE_OKAY],
                   release_outcomes[2][RESPONSE_ERROR], release_outcomes[2][RESPONSE_OKAY]));
  endtask

  // Region gate runs. These are not sign-off runs: the lockstep run drives them
  // with the gated design and its ungated twin side by side.

  real imaging_wait_start = 0.0;
  real imaging_wait_end = 0.0;
  real register_window_start = 0.0;
  real register_window_end = 0.0;

  // late vectors, silent stream stretches and a wait in IMAGING with no tile
  task automatic test_slow_source();
    power_on();
    load_case("nominal");
    enable_interrupts();
    configure_case();
    sample_slow = 1'b1;
    start_prescan(0);
    wait_prescan_done(case_vectors * (SAMPLE_INTERVAL + 500) + 2000);
    wait_factor_outcome();
    check_factor_status();

    wait_clk_cycles(200);
    imaging_wait_start = $realtime;
    wait_clk_cycles(1000);
    imaging_wait_end = $realtime;

    stream_silence_max = 600;
    stream_silence_percent = 1;
    stream_gap_percent = 10;
    for (int t = 0; t < case_tiles; t++)
      void'(send_tile(t, TILE_WHOLE, 0, 1'b1));
    wait_weights_done(tile_limit_cycles(case_tiles) + case_tiles * TILE_BEATS * 10);
    check_zero_norm(case_zero_norm);
    expect_status_bit(7, 1'b0, "slow source tlast error");
    $display("FIGURE imaging_wait_start_ns %0d", int'(imaging_wait_start));
    $display("FIGURE imaging_wait_end_ns %0d", int'(imaging_wait_end));
  endtask

  // register traffic, ignored commands and a vector offered in IDLE, then a full run
  task automatic test_idle_commands();
    int ignored_codes[4] = '{0, 5, 6, 7};
    logic [31:0] value;
    power_on();
    load_case("nominal");
    enable_interrupts();
    configure_case();
    wait_clk_cycles(40);

    register_window_start = $realtime;
    for (int i = 0; i < 20; i++) begin
      register_read(REG_STATUS, value);
      register_read(REG_ID, value);
      register_write(REG_IRQ_ENABLE, 32'hF);
      register_write(REG_CONFIG, case_config_word);
    end
    register_window_end = $realtime;

    for (int i = 0; i < 4; i++) begin
      command_expect_okay(ignored_codes[i]);
      wait_clk_cycles(random_below(30));
    end
    command_expect_okay(COMMAND_STOP);
    command_expect_okay(COMMAND_IMAGE);
    expect_phase(PHASE_IDLE, "commands in IDLE");
    send_samples();
    wait_clk_cycles(500);
    if (vectors_total != 0)
      fail("a vector was taken in IDLE");
    sample_withdraw();

    start_prescan(0);
    finish_factor(0);
    void'(send_tile(0, TILE_WHOLE, 0, 1'b1));
    wait_weights_done(tile_limit_cycles(1));
    check_zero_norm(case_zero_norm);
    $display("FIGURE register_window_start_ns %0d", int'(register_window_start));
    $display("FIGURE register_window_end_ns %0d", int'(register_window_end));
  endtask

  // one tile into IMAGING, then a command a given number of cycles into its pixels
  task automatic command_in_pixels(input int code, input int offset, input string label);
    longint tile_start;
    int pixels_before;
    pixels_before = pixel_beats_taken;
    tile_start = stream_beats_accepted;
    void'(send_tile(0, TILE_WHOLE, 0, 1'b1));
    if (model_phase == PHASE_IDLE)
      command_expect_okay(COMMAND_IMAGE);
    wait_stream_beats(tile_start + TILE_BEATS, 4 * TILE_BEATS, label);
    wait_pixels(pixels_before + 2, tile_limit_cycles(1), label);
    wait_clk_cycles(offset);
    command_expect_okay(code);
    wait_clk_cycles(300);
    if (expected_beats.size() != 0)
      fail($sformatf("%s: %0d beats of the stopped tile still expected", label, expected_beats.size()));
  endtask

  task automatic wait_bist_done();
    logic [31:0] status;
    int polls;
    status = '0;
    polls = 0;
    wait_clk_cycles(BIST_EARLIEST_CYCLES - 100);
    while (!(status[8] && status[2:0] == 3'(PHASE_IDLE)) && polls < 400) begin
      read_status(status);
      polls++;
    end
    if (!(status[8] && status[2:0] == 3'(PHASE_IDLE)))
      fail($sformatf("BIST not done (STATUS %h)", status));
    if (status[9] !== 1'b0)
      fail("STATUS BIST failed");
    model_phase = PHASE_IDLE;
  endtask

  // commands swept across a walk, the factor and the pixel loop, and the stream
  // opened again after an abort in buffer B
  task automatic test_abort_sweep();
    int label;
    int resume_label;
    longint tile_start;
    power_on();
    load_case("nominal");
    if (case_tiles < 2) begin
      fail("the abort sweep needs two tiles of the nominal case");
      return;
    end
    enable_interrupts();
    configure_case();

    // STOP at walk cycles 0 to 75 of the third walk, with and without a late next vector
    for (int offset = 0; offset < 80; offset += 3) begin
      sample_late_sweep = offset % 2 == 1;
      command_expect_okay(COMMAND_PRESCAN);
      send_samples();
      while (vectors_taken < 3)
        @(posedge clk);
      wait_clk_cycles(offset);
      command_expect_okay(COMMAND_STOP);
      sample_withdraw();
      wait_clk_cycles(100);
    end
    sample_late_sweep = 1'b0;
    expect_phase(PHASE_IDLE, "after the STOP sweep in PRESCAN");

    // STOP in FACTOR at every 40th cycle after the last vector
    for (int offset = 0; offset < 900; offset += 40) begin
      start_prescan(0);
      wait_prescan_done(case_vectors * SAMPLE_INTERVAL + 2000);
      wait_clk_cycles(offset);
      command_expect_okay(COMMAND_STOP);
      wait_clk_cycles(200);
      if (expected_beats.size() != 0)
        fail($sformatf("STOP %0d cycles into FACTOR: factor rows still expected", offset));
      expected_beats.delete();
    end

    // STOP swept across the pixel loop, and a PRESCAN and a BIST command in it
    start_prescan(0);
    finish_factor(0);
    for (int offset = 0; offset < 60; offset += 1)
      command_in_pixels(COMMAND_STOP, offset, $sformatf("STOP %0d cycles into the pixels", offset));
    command_in_pixels(COMMAND_BIST, 23, "BIST in the pixels");
    wait_bist_done();
    command_expect_okay(COMMAND_BIST);
    wait_bist_done();
    register_expect(REG_BIST_RESULT, 32'h0, 32'hF, "BIST_RESULT after BIST twice");

    // a tile of buffer B cut by STOP, and the stream opened again with no beat in its first ready cycle
    start_prescan(0);
    finish_factor(0);
    stream_gap_percent = 0;
    tile_start = stream_beats_accepted;
    void'(send_tile(0, TILE_WHOLE, 0, 1'b1));
    stream_gap_percent = 90;
    void'(send_tile(1, TILE_WHOLE, 0, 1'b0));
    resume_label = send_tile(0, TILE_WHOLE, 0, 1'b0);
    wait_stream_beats(tile_start + TILE_BEATS + 50, 40 * TILE_BEATS, "abort sweep, buffer B");
    command_expect_okay(COMMAND_STOP);
    wait_clk_cycles(300);
    expected_beats.delete();
    expect_tile(0, resume_label);
    command_expect_okay(COMMAND_IMAGE);
    wait_weights_done(tile_limit_cycles(2) + 40 * TILE_BEATS);
    stream_gap_percent = 0;
  endtask

  // PRESCAN commands swept across the pixel loop; the pixel in flight runs to its end
  task automatic test_prescan_in_pixels();
    power_on();
    load_case("nominal");
    enable_interrupts();
    configure_case();
    start_prescan(0);
    finish_factor(0);
    for (int offset = 0; offset < 48; offset += 7) begin
      command_in_pixels(COMMAND_PRESCAN, offset, $sformatf("PRESCAN %0d cycles into the pixels", offset));
      expect_factor();
      send_samples();
      finish_factor(0);
    end
  endtask

  // minimum-length engine resets in a walk, in the pixel loop, on a stream write and in BIST, each followed by
  // a PRESCAN command at the earliest time and a checked prescan and tile
  task automatic reset_then_run(input string label);
    int status;
    int attempts;
    engine_reset(ENGINE_RESET_NS);
    sample_withdraw();
    stream_queue.delete();
    wgt_ready_mode = READY_HIGH;
    status = RESPONSE_ERROR;
    attempts = 0;
    while (status != RESPONSE_OKAY && attempts < 20) begin
      command_send(COMMAND_PRESCAN, status);
      attempts++;
    end
    if (status != RESPONSE_OKAY)
      fail($sformatf("%s: PRESCAN refused %0d times after the reset", label, attempts));
    expect_factor();
    send_samples();
    finish_factor(0);
    void'(send_tile(0, TILE_WHOLE, 0, 1'b1));
    wait_weights_done(tile_limit_cycles(1));
    if (expected_beats.size() != 0)
      fail($sformatf("%s: run after the reset incomplete", label));
  endtask

  task automatic test_resets_short();
    longint tile_start;
    power_on();
    load_case("nominal");
    enable_interrupts();
    configure_case();

    for (int offset = 0; offset < 76; offset += 5) begin
      command_expect_okay(COMMAND_PRESCAN);
      send_samples();
      while (vectors_taken < 2)
        @(posedge clk);
      wait_clk_cycles(offset);
      reset_then_run($sformatf("reset %0d cycles into a walk", offset));
      command_expect_okay(COMMAND_STOP);
    end

    for (int offset = 0; offset < 52; offset += 3) begin
      tile_start = stream_beats_accepted;
      if (model_phase != PHASE_IMAGING) begin
        start_prescan(0);
        finish_factor(0);
      end
      void'(send_tile(0, TILE_WHOLE, 0, 1'b1));
      wait_stream_beats(tile_start + TILE_BEATS, 4 * TILE_BEATS, "resets, tile");
      wait_pixels(pixel_beats_taken + 1, tile_limit_cycles(1), "resets, pixels");
      wait_clk_cycles(offset);
      reset_then_run($sformatf("reset %0d cycles into the pixels", offset));
    end

    // the reset lands while the last beat of a part tile is on its way to the banks
    for (int offset = 0; offset < 6; offset++) begin
      stream_beat_t beat;
      tile_start = stream_beats_accepted;
      for (int b = 0; b < 100 + offset; b++) begin
        beat.data = case_sens[b];
        beat.last = 1'b0;
        stream_queue.push_back(beat);
      end
      wait_stream_beats(tile_start + 100 + offset, 4 * TILE_BEATS, "resets, stream");
      reset_then_run($sformatf("reset after stream beat %0d", 100 + offset));
    end

    command_expect_okay(COMMAND_BIST);
    wait_clk_cycles(3000);
    reset_then_run("reset in BIST");
  endtask

  // Kept tiles across a failed pivot, BIST and the register bus reset

  // n = 5, s = 1, WX = 10 for the prescan whose pivot fails
  localparam logic [31:0] CONFIG_FAILING = 32'h000A_0105;

  // the vectors of the loaded case with coil 15 equal to coil 3, so the pivot of column 15 fails
  function automatic void send_failing_samples();
    logic [511:0] vector;
    for (int v = 0; v < case_vectors; v++) begin
      vector = case_samples[v];
      vector[32*15 +: 32] = vector[32*3 +: 32];
      sample_queue.push_back(vector);
    end
  endfunction

  // beats first to last of a case tile, with sens_tlast on beat 511 only
  function automatic void send_beats(input int tile, input int first, input int last);
    stream_beat_t beat;
    for (int b = first; b <= last; b++) begin
      beat.data = case_sens[tile * TILE_BEATS + b];
      beat.last = (b == TILE_BEATS - 1);
      stream_queue.push_back(beat);
    end
  endfunction

  // CONFIG is set back to the loaded case as soon as the engine has taken the failing one, so that the
  // next PRESCAN can follow the failure at once
  task automatic start_failing_prescan();
    register_write(REG_IRQ_STATUS, 32'h0000_000F);
    register_write(REG_CONFIG, CONFIG_FAILING);
    wgt_ready_mode = READY_HIGH;
    command_expect_okay(COMMAND_PRESCAN);
    register_write(REG_CONFIG, case_config_word);
    sample_gap_percent = 0;
    send_failing_samples();
  endtask

  // With only the pivot interrupt enabled, irq is the first sign of the failure that a host has.
  task automatic wait_pivot_irq(input string label);
    int cycles = 0;
    while (irq !== 1'b1 && cycles < LATENCY_BOUND) begin
      @(posedge hclk);
      cycles++;
    end
    if (irq !== 1'b1)
      fail($sformatf("%s: no pivot interrupt within %0d hclk cycles of the last vector", label, LATENCY_BOUND));
    model_phase = PHASE_IDLE;
    model_factor_valid = 1'b0;
    factor_latency_armed = 1'b0;
    if (sens_tready !== 1'b0)
      fail($sformatf("%s: sens_tready still high with the pivot interrupt", label));
  endtask

  // cycle in which sens_tready was last seen falling, numbered as the handshake monitor numbers cycles
  longint tready_fall_cycle = -1;
  logic tready_previous = 1'b0;

  always @(negedge clk) begin
    if (rst_n && tready_previous === 1'b1 && sens_tready === 1'b0)
      tready_fall_cycle = clk_cycle + 1;
    tready_previous = sens_tready;
  end

  // cycles from the last vector of the failing prescan to the fall of sens_tready, the same in every pass
  int pivot_fall_after_vector = -1;

  task automatic record_pivot_fall(input string label);
    int fall;
    fall = int'(tready_fall_cycle - final_vector_cycle);
    if (tready_fall_cycle <= final_vector_cycle)
      fail($sformatf("%s: sens_tready did not fall after the last vector", label));
    else if (pivot_fall_after_vector < 0)
      pivot_fall_after_vector = fall;
    else if (fall != pivot_fall_after_vector)
      fail($sformatf("%s: sens_tready fell %0d cycles after the last vector, %0d in the pass before", label, fall,
                     pivot_fall_after_vector));
  endtask

  task automatic expect_pivot_status(input string label);
    logic [31:0] status;
    read_status(status);
    if (int'(status[2:0]) != PHASE_IDLE || status[3] !== 1'b0 || status[4] !== 1'b1 || int'(status[15:12]) != 15)
      fail($sformatf("%s: STATUS %h, expected IDLE with the pivot of column 15 failed", label, status));
  endtask

  // Two tiles offered from the first cycle of FACTOR, cut by the failed pivot; PRESCAN a given number of
  // hclk cycles after irq; the good factor, then both tiles from the kept beats and the rest. The two case
  // tiles swap places from one pass to the next, because a bank that still holds the same word from the
  // pass before would hide a lost write.
  task automatic pivot_stream_pass(input int gap_percent, input int delay, input bit swap, input bit whole);
    longint stream_start;
    int pixels_start;
    int first_label;
    int second_label;
    int taken;
    int pixels;
    real irq_time;
    string label;
    label = $sformatf("failed pivot with %0d%% stream gaps, PRESCAN %0d hclk cycles after irq", gap_percent, delay);
    if (model_phase == PHASE_IMAGING)
      command_expect_okay(COMMAND_STOP);
    start_failing_prescan();
    stream_gap_percent = gap_percent;
    stream_start = stream_beats_accepted;
    send_beats(int'(swap), 0, TILE_BEATS - 1);
    send_beats(int'(!swap), 0, TILE_BEATS - 1);
    first_label = tile_sequence++;
    second_label = tile_sequence++;
    wait_prescan_done(case_vectors * SAMPLE_INTERVAL + 2000);
    wait_pivot_irq(label);
    irq_time = $realtime;
    record_pivot_fall(label);
    taken = int'(stream_beats_accepted - stream_start);
    note($sformatf("%s: %0d beats taken before sens_tready fell", label, taken));
    if (gap_percent == 0 && taken <= TILE_BEATS)
      fail($sformatf("%s: only %0d beats taken, so the cut is not in the second tile", label, taken));

    if (delay >= 8)
      expect_pivot_status(label);
    while ($realtime + 1.0 < irq_time + real'(delay) * HCLK_PERIOD_NS)
      @(posedge hclk);
    command_expect_okay(COMMAND_PRESCAN);
    pixels_start = pixel_beats_taken;
    expect_factor();
    expect_tile(int'(swap), first_label);
    expect_tile(int'(!swap), second_label);
    send_samples();
    expect_irq_status(4'b0010, 4'b0011, {label, ", pivot"});

    wait_prescan_done(case_vectors * SAMPLE_INTERVAL + 2000);
    wait_factor_outcome();
    wait_stream_beats(stream_start + 2 * TILE_BEATS, 8 * TILE_BEATS, label);
    pixels = whole ? 2 * TILE_PIXELS : taken / 4 + 8;
    if (pixels > 2 * TILE_PIXELS)
      pixels = 2 * TILE_PIXELS;
    wait_pixels(pixels_start + pixels, tile_limit_cycles(2), label);
    if (whole)
      wait_weights_done(1000);
  endtask

  // PRESCAN written so that it reaches the engine around the failed pivot

  localparam int RACE_STREAM_LEAD = 64;

  int race_rise_after_fall = -1;
  int race_kept_beats = -1;
  int race_command_first = 0;
  int race_pivot_first = 0;
  real race_delay_low = -1.0e9;
  real race_delay_high = 1.0e9;
  longint race_rise_cycle = -1;
  bit race_irq_seen = 1'b0;
  bit race_watching = 1'b0;
  real hclk_rise_time = 0.0;

  always @(posedge hclk)
    hclk_rise_time = $realtime;

  task automatic watch_race();
    race_rise_cycle = -1;
    race_irq_seen = 1'b0;
    while (race_watching) begin
      @(negedge clk);
      if (smp_ready === 1'b1 && race_rise_cycle < 0)
        race_rise_cycle = clk_cycle + 1;
      if (irq === 1'b1)
        race_irq_seen = 1'b1;
    end
  endtask

  // rising clk edge of a cycle, at a negedge of clk
  function automatic real cycle_edge_time(input longint cycle);
    return $realtime - clk_period_ns / 2.0 + real'(cycle - clk_cycle) * clk_period_ns;
  endfunction

  // The take is read at the ports. smp_ready rises two cycles after the engine takes PRESCAN, and a PRESCAN
  // taken in FACTOR drops sens_tready as a failed pivot does, so every pass in which the command comes first
  // shows the fall-to-rise distance of the first pass, whose write completes before the failure. The pivot
  // test is then that distance less two cycles before the fall.
  //
  // offset is in hclk cycles from the fall to the address phase or, for an aimed pass, the cycle after the
  // pivot test in which the command should reach the engine. An aimed pass holds the last vector back up to
  // two cycles so that an hclk edge falls where the address phase is needed.
  task automatic pivot_race_pass(input int offset, input bit aimed, input bit swap);
    logic [511:0] last_vector;
    logic [31:0] value;
    longint previous_cycle;
    longint pivot_cycle;
    longint fall_expected;
    longint stream_start;
    longint completion_cycle;
    longint take_after_pivot;
    real fall_time;
    real address_time;
    real aim_time;
    real aim_edge;
    real best_error;
    real edge_time;
    real take_time;
    int hold;
    int first_label;
    int second_label;
    int kept;
    int pixels_start;
    int wait_cycles;
    bit command_first;
    bit pivot_irq;
    string label;
    string outcome;
    string side;
    if (aimed)
      label = $sformatf("PRESCAN aimed at cycle %0d after the pivot test", offset);
    else
      label = $sformatf("PRESCAN %0d hclk cycles from the failed pivot", offset);
    if (model_phase == PHASE_IMAGING)
      command_expect_okay(COMMAND_STOP);

    // failing prescan, with the last vector held back when aimed
    start_failing_prescan();
    last_vector = sample_queue.pop_back();
    while (vectors_taken < case_vectors - 1)
      @(negedge clk);
    previous_cycle = previous_vector_cycle;
    while (clk_cycle < previous_cycle + longint'(SAMPLE_INTERVAL - 2))
      @(negedge clk);
    hold = 0;
    aim_edge = 0.0;
    if (aimed) begin
      best_error = 1.0e9;
      for (int held = 0; held < 3; held++) begin
        pivot_cycle = previous_cycle + longint'(SAMPLE_INTERVAL + held + pivot_fall_after_vector - 2
                                               + race_rise_after_fall);
        aim_time = cycle_edge_time(pivot_cycle + longint'(offset)) - clk_period_ns / 2.0
                 - (race_delay_low + race_delay_high) / 2.0;
        edge_time = hclk_rise_time + HCLK_PERIOD_NS * $floor((aim_time - hclk_rise_time) / HCLK_PERIOD_NS + 0.5);
        if ((edge_time > aim_time ? edge_time - aim_time : aim_time - edge_time) < best_error) begin
          best_error = edge_time > aim_time ? edge_time - aim_time : aim_time - edge_time;
          hold = held;
          aim_edge = edge_time;
        end
      end
      repeat (hold) @(negedge clk);
    end
    sample_queue.push_back(last_vector);
    wait_prescan_done(4 * SAMPLE_INTERVAL);
    fall_expected = final_vector_cycle + longint'(pivot_fall_after_vector);
    fall_time = last_vector_time + real'(pivot_fall_after_vector) * clk_period_ns;
    if (!aimed)
      aim_edge = hclk_rise_time + HCLK_PERIOD_NS * $ceil((fall_time + real'(offset) * HCLK_PERIOD_NS
                                                          - hclk_rise_time) / HCLK_PERIOD_NS);
    race_watching = 1'b1;
    fork
      watch_race();
    join_none

    // two tiles, from RACE_STREAM_LEAD cycles before the fall
    while (clk_cycle < fall_expected - longint'(RACE_STREAM_LEAD + 2))
      @(negedge clk);
    stream_gap_percent = 0;
    stream_start = stream_beats_accepted;
    send_beats(int'(swap), 0, TILE_BEATS - 1);
    send_beats(int'(!swap), 0, TILE_BEATS - 1);
    first_label = tile_sequence++;
    second_label = tile_sequence++;

    // the driver puts the address on the bus one edge before the one that samples it
    @(negedge hclk);
    while ($realtime + 1.5 * HCLK_PERIOD_NS < aim_edge - 1.0)
      @(negedge hclk);
    command_expect_okay(COMMAND_PRESCAN);
    address_time = last_command_time;
    completion_cycle = clk_cycle;
    if (address_time < aim_edge - 1.0 || address_time > aim_edge + 1.0)
      fail($sformatf("%s: address phase at %0.3f ns, not on the chosen hclk edge at %0.3f ns", label,
                     address_time, aim_edge));
    wait_cycles = 0;
    while (race_rise_cycle < 0 && wait_cycles < 60) begin
      @(negedge clk);
      wait_cycles++;
    end
    kept = int'(stream_beats_accepted - stream_start);
    if (race_rise_cycle < 0) begin
      fail($sformatf("%s: smp_ready did not rise", label));
      race_watching = 1'b0;
      return;
    end
    if (tready_fall_cycle <= final_vector_cycle || tready_fall_cycle > fall_expected)
      fail($sformatf("%s: sens_tready fell %0d cycles after the last vector, the pivot fails after %0d", label,
                     tready_fall_cycle - final_vector_cycle, pivot_fall_after_vector));

    // which came first
    if (race_rise_after_fall < 0) begin
      if (completion_cycle + 3 >= fall_expected)
        fail($sformatf("%s: the first pass completed its write too late to come before the pivot", label));
      race_rise_after_fall = int'(race_rise_cycle - tready_fall_cycle);
    end
    command_first = race_rise_cycle - tready_fall_cycle == longint'(race_rise_after_fall);
    take_after_pivot = race_rise_cycle - fall_expected - longint'(race_rise_after_fall);
    if (!command_first && completion_cycle + 3 < fall_expected)
      fail($sformatf("%s: the write completed before the pivot failed, but the command was not taken first",
                     label));
    if (command_first && address_time > fall_time)
      fail($sformatf("%s: the command was taken before its address phase", label));
    if (!command_first && tready_fall_cycle != fall_expected)
      fail($sformatf("%s: sens_tready fell in cycle %0d, the pivot fails in cycle %0d", label, tready_fall_cycle,
                     fall_expected));
    if (!command_first && take_after_pivot < 3)
      fail($sformatf("%s: PRESCAN taken %0d cycles after the failed pivot, expected the third cycle or later",
                     label, take_after_pivot));
    if (!command_first) begin
      if (race_kept_beats < 0)
        race_kept_beats = kept;
      else if (kept != race_kept_beats)
        fail($sformatf("%s: %0d beats taken before the failure, %0d in the passes before", label, kept,
                       race_kept_beats));
    end else if (race_kept_beats >= 0 && kept > race_kept_beats) begin
      fail($sformatf("%s: %0d beats taken before the command, more than the %0d before the failure", label, kept,
                     race_kept_beats));
    end
    if (kept == 0 || kept >= TILE_BEATS)
      fail($sformatf("%s: %0d beats taken, so the first tile is not cut", label, kept));

    // delay from the address phase to a take that was not deferred
    if (command_first || take_after_pivot > 3) begin
      take_time = last_vector_time + real'(race_rise_cycle - 2 - final_vector_cycle) * clk_period_ns;
      if (take_time - clk_period_ns - address_time > race_delay_low)
        race_delay_low = take_time - clk_period_ns - address_time;
      if (take_time - address_time < race_delay_high)
        race_delay_high = take_time - address_time;
      if (race_delay_low > race_delay_high) begin
        note($sformatf("%s: delay to the take outside the range of the passes before", label));
        race_delay_low = take_time - clk_period_ns - address_time;
        race_delay_high = take_time - address_time;
      end
    end

    // interrupt and status once the flags have crossed
    repeat (4) @(posedge hclk);
    register_read(REG_IRQ_STATUS, value);
    pivot_irq = value[IRQ_PIVOT_FAILED];
    if (value[IRQ_FACTOR_DONE] !== 1'b0)
      fail($sformatf("%s: IRQ_STATUS %h has the factor done bit", label, value[3:0]));
    if (command_first && (pivot_irq || race_irq_seen))
      fail($sformatf("%s: the command came first, but the pivot interrupt was raised (IRQ_STATUS %h)", label,
                     value[3:0]));
    // A pivot that fails first is reported, and its flag stays high until the take, at least three cycles,
    // which is longer than an hclk period at the nominal clocks.
    if (!command_first && real'(take_after_pivot) * clk_period_ns > HCLK_PERIOD_NS && !pivot_irq)
      fail($sformatf("%s: no pivot interrupt with PRESCAN taken %0d cycles after the failed pivot", label,
                     take_after_pivot));
    register_write(REG_IRQ_STATUS, 32'h0000_000F);
    read_status(value);
    if (int'(value[2:0]) != PHASE_PRESCAN || value[4] !== 1'b0 || value[15:12] !== 4'h0)
      fail($sformatf("%s: STATUS %h, expected PRESCAN with the pivot flag and column clear", label, value));

    // the good prescan, then the kept tiles or, after the discard through sens_tlast, the second tile only
    pixels_start = pixel_beats_taken;
    expect_factor();
    if (!command_first)
      expect_tile(int'(swap), first_label);
    expect_tile(int'(!swap), second_label);
    send_samples();
    wait_prescan_done(case_vectors * SAMPLE_INTERVAL + 2000);
    wait_factor_outcome();
    wait_stream_beats(stream_start + 2 * TILE_BEATS, 8 * TILE_BEATS, label);
    wait_pixels(pixels_start + (command_first ? 8 : kept / 4 + 8), tile_limit_cycles(1), label);
    if (race_irq_seen && !pivot_irq)
      fail($sformatf("%s: irq high with no pivot bit in IRQ_STATUS", label));
    race_watching = 1'b0;

    if (command_first) begin
      race_command_first++;
      outcome = "command first";
    end else begin
      race_pivot_first++;
      outcome = "pivot first";
    end
    if (take_after_pivot < 0)
      side = "before";
    else
      side = "after";
    note($sformatf("%s: address phase %0.2f ns from the fall, last vector held %0d, %s, PRESCAN taken %0d cycles %s the pivot test, %0d beats taken before the cut, pivot interrupt %0d",
                   label, address_time - fall_time, hold, outcome,
                   take_after_pivot < 0 ? -take_after_pivot : take_after_pivot, side, kept, pivot_irq));
  endtask

  task automatic test_failed_pivot_stream();
    power_on();
    register_write(REG_IRQ_STATUS, 32'h0000_000F);
    load_case("nominal");
    register_write(REG_IRQ_ENABLE, 32'h0000_0002);
    configure_case();
    pivot_stream_pass(0, 0, 1'b0, 1'b0);
    pivot_stream_pass(0, 2, 1'b1, 1'b0);
    pivot_stream_pass(0, 9, 1'b0, 1'b0);
    pivot_stream_pass(15, 0, 1'b1, 1'b0);

    // PRESCAN around the failed pivot, with no idle cycles ahead of the address phase
    ahb_gap_max = 0;
    ahb_other_percent = 0;
    pivot_race_pass(-12, 1'b0, 1'b0);
    pivot_race_pass(-8, 1'b0, 1'b1);
    for (int arrival = -1; arrival <= 4; arrival++)
      pivot_race_pass(arrival, 1'b1, arrival[0]);
    pivot_race_pass(2, 1'b0, 1'b1);
    note($sformatf("PRESCAN around the failed pivot: %0d passes command first, %0d passes pivot first",
                   race_command_first, race_pivot_first));
    if (race_command_first == 0 || race_pivot_first == 0)
      fail("the PRESCAN sweep did not cross the failed pivot");

    pivot_stream_pass(35, 24, 1'b0, 1'b1);
    stream_gap_percent = 0;
    expect_status_bit(7, 1'b0, "failed pivot stream tlast error");
  endtask

  // A whole tile and part of a second kept by a failed pivot, then BIST from IDLE or from PRESCAN. The
  // source then sends the rest of the part tile, which is discarded through its sens_tlast, and a third
  // tile, whose weights are the only ones after the factor.
  task automatic bist_kept_pass(input bit from_prescan);
    longint stream_start;
    int part;
    int label;
    string name;
    part = 40 + random_below(101);
    name = $sformatf("BIST from %s over kept tiles, %0d beats of the second", from_prescan ? "PRESCAN" : "IDLE",
                     part);
    start_failing_prescan();
    stream_gap_percent = 0;
    stream_start = stream_beats_accepted;
    send_beats(0, 0, TILE_BEATS - 1);
    send_beats(1, 0, part - 1);
    tile_sequence += 2;
    wait_prescan_done(case_vectors * SAMPLE_INTERVAL + 2000);
    wait_pivot_irq(name);
    if (stream_beats_accepted - stream_start != longint'(TILE_BEATS + part))
      fail($sformatf("%s: %0d beats taken before the pivot failed, expected all %0d", name,
                     stream_beats_accepted - stream_start, TILE_BEATS + part));
    expect_pivot_status(name);

    if (from_prescan) begin
      command_expect_okay(COMMAND_PRESCAN);
      send_samples();
      while (vectors_taken < 3)
        @(posedge clk);
      command_expect_okay(COMMAND_BIST);
      sample_withdraw();
    end else begin
      command_expect_okay(COMMAND_BIST);
    end
    wait_bist_done();
    register_expect(REG_BIST_RESULT, 32'h0, 32'hF, {name, ", BIST_RESULT"});

    command_expect_okay(COMMAND_PRESCAN);
    expect_factor();
    label = tile_sequence++;
    expect_tile(0, label);
    send_samples();
    send_beats(1, part, TILE_BEATS - 1);
    send_beats(0, 0, TILE_BEATS - 1);
    wait_prescan_done(case_vectors * SAMPLE_INTERVAL + 2000);
    wait_factor_outcome();
    wait_weights_done(tile_limit_cycles(2));
    wait_clk_cycles(300);
    if (stream_queue.size() != 0)
      fail($sformatf("%s: %0d stream beats never taken", name, stream_queue.size()));
    expect_status_bit(7, 1'b0, {name, ", tlast error"});
  endtask

  task automatic test_bist_kept_tiles();
    power_on();
    register_write(REG_IRQ_STATUS, 32'h0000_000F);
    load_case("nominal");
    register_write(REG_IRQ_ENABLE, 32'h0000_0002);
    configure_case();
    bist_kept_pass(1'b0);
    bist_kept_pass(1'b1);
  endtask

  // PRESCAN commands swept across EMIT with wgt_ready high in 20% of cycles, then a full factor and a tile
  task automatic test_prescan_in_emit();
    int rows_before;
    int cycles;
    int passes = 0;
    int in_emit = 0;
    power_on();
    register_write(REG_IRQ_STATUS, 32'h0000_000F);
    load_case("nominal");
    enable_interrupts();
    configure_case();
    command_expect_okay(COMMAND_PRESCAN);
    for (int offset = 0; offset <= 42; offset += 6) begin
      expect_factor();
      wgt_ready_mode = READY_RANDOM;
      wgt_ready_percent = 20;
      send_samples();
      wait_prescan_done(case_vectors * SAMPLE_INTERVAL + 2000);
      rows_before = factor_beats_taken;
      cycles = 0;
      while (factor_beats_taken == rows_before && cycles < 3 * LATENCY_BOUND) begin
        @(posedge clk);
        cycles++;
      end
      wait_clk_cycles(offset);
      command_expect_okay(COMMAND_PRESCAN);
      passes++;
      if (factor_beats_taken - rows_before < FACTOR_ROWS)
        in_emit++;
    end
    note($sformatf("%0d of %0d PRESCAN writes completed with factor rows still to come", in_emit, passes));
    if (in_emit * 2 < passes)
      fail($sformatf("only %0d of %0d PRESCAN writes landed in EMIT", in_emit, passes));

    expect_factor();
    wgt_ready_mode = READY_RANDOM;
    wgt_ready_percent = 20;
    send_samples();
    finish_factor(0);
    wgt_ready_mode = READY_HIGH;
    void'(send_tile(0, TILE_WHOLE, 0, 1'b1));
    wait_weights_done(tile_limit_cycles(1));
  endtask

  // places an asynchronous edge 0.6 ns or more before the next rising hclk edge, clear of the clk edges
  task automatic before_hclk_edge();
    real half;
    real at;
    real since;
    half = clk_period_ns / 2.0;
    @(negedge hclk);
    at = $realtime + HCLK_PERIOD_NS / 2.0 - 0.6;
    forever begin
      since = at - half * $floor(at / half);
      if (since >= 0.5 && half - since >= 0.5)
        break;
      at -= 0.3;
    end
    #(at - $realtime);
  endtask

  // hresetn low for a given number of hclk cycles (plus 0.6 ns or more), released on an hclk edge with
  // ZERO_NORM read back to back from the first cycle after it
  localparam int RELEASE_READS = 6;

  task automatic zero_norm_after_bus_reset(input int length, input int expected);
    int ids [RELEASE_READS];
    logic [31:0] value;
    int status;
    string label;
    before_hclk_edge();
    hresetn = 1'b0;
    for (int i = 0; i < RELEASE_READS; i++)
      ids[i] = ahb_post(1'b0, REG_ZERO_NORM, '0);
    repeat (length) @(posedge hclk);
    @(negedge hclk);
    hresetn_release = 1'b1;
    wait (hresetn === 1'b1);
    model_config = CONFIG_RESET;
    for (int i = 0; i < RELEASE_READS; i++) begin
      label = $sformatf("ZERO_NORM read %0d after hresetn low for %0d hclk cycles", i, length);
      ahb_wait(ids[i], value, status);
      if (i == 0)
        check_first_access(ids[i], value, status, 32'(expected), label);
      else if (status != RESPONSE_OKAY || value !== 32'(expected))
        fail($sformatf("%s: response %0d, read %h, expected %h", label, status, value, 32'(expected)));
      if (i > 0 && ahb_sample_time[ids[i] % AHB_SLOTS] - ahb_sample_time[ids[i - 1] % AHB_SLOTS]
                   > HCLK_PERIOD_NS + 0.5)
        fail($sformatf("%s: not back to back with the read before", label));
    end
  endtask

  // 15 pixels of zero sensitivity, every eighth from pixel 6, give zero weights and count in ZERO_NORM
  localparam int ZERO_PIXELS = 15;

  task automatic test_zero_norm_hresetn();
    weight_beat_t weight;
    stream_beat_t beat;
    bit zero;
    int label;
    power_on();
    register_write(REG_IRQ_STATUS, 32'h0000_000F);
    load_case("nominal");
    enable_interrupts();
    configure_case();
    start_prescan(0);
    finish_factor(0);

    label = tile_sequence++;
    for (int p = 0; p < TILE_PIXELS; p++) begin
      zero = (p % 8 == 6) && (p / 8 < ZERO_PIXELS);
      for (int b = 0; b < 4; b++) begin
        beat.data = zero ? '0 : case_sens[4 * p + b];
        beat.last = (4 * p + b == TILE_BEATS - 1);
        stream_queue.push_back(beat);
      end
      weight.data = zero ? '0 : case_weights[p];
      weight.factor = 1'b0;
      weight.last = (p == TILE_PIXELS - 1);
      weight.tile = 16'(label);
      weight.index = 16'(p);
      expected_beats.push_back(weight);
    end
    wait_weights_done(tile_limit_cycles(1));
    check_zero_norm(ZERO_PIXELS);

    for (int length = 4; length <= 6; length++)
      zero_norm_after_bus_reset(length, ZERO_PIXELS);
  endtask
