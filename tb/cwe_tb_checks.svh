// Monitors, scoreboard and protocol checks of the zeballos_cwe testbench

  // engine state as the bench expects it

  int model_phase = PHASE_IDLE;
  bit model_factor_valid = 1'b0;
  bit command_in_flight = 1'b0;
  int command_next_phase = PHASE_IDLE;
  logic [31:0] model_config = CONFIG_RESET;
  int prescan_vectors = 32;
  int vectors_taken = 0;

  function automatic bit phase_closes_stream(input int phase);
    return phase == PHASE_IDLE || phase == PHASE_PRESCAN || phase == PHASE_BIST;
  endfunction

  function automatic bit samples_allowed();
    return (model_phase == PHASE_PRESCAN && vectors_taken < prescan_vectors)
        || (command_in_flight && command_next_phase == PHASE_PRESCAN);
  endfunction

  function automatic bit stream_forbidden();
    return phase_closes_stream(model_phase) && !(command_in_flight && !phase_closes_stream(command_next_phase));
  endfunction

  function automatic int phase_after_command(input int code);
    if (model_phase == PHASE_BIST)
      return PHASE_BIST;
    case (code)
      COMMAND_PRESCAN: return PHASE_PRESCAN;
      COMMAND_IMAGE:   return (model_phase == PHASE_IDLE && model_factor_valid) ? PHASE_IMAGING : model_phase;
      COMMAND_STOP:    return PHASE_IDLE;
      COMMAND_BIST:    return PHASE_BIST;
      default:         return model_phase;
    endcase
  endfunction

  function automatic int clamp_prescan_log(input logic [3:0] value);
    if (value < 5)
      return 5;
    if (value > 10)
      return 10;
    return int'(value);
  endfunction

  // weight scoreboard

  typedef struct packed {
    logic [511:0] data;
    logic factor;
    logic last;
    logic [15:0] tile;
    logic [15:0] index;
  } weight_beat_t;

  weight_beat_t expected_beats[$];
  int factor_beats_taken = 0;
  int pixel_beats_taken = 0;

  function automatic string beat_name(input weight_beat_t beat);
    if (beat.factor)
      return $sformatf("factor row %0d", beat.index);
    return $sformatf("tile %0d pixel %0d", beat.tile, beat.index);
  endfunction

  function automatic int expected_factor_rows();
    int count = 0;
    foreach (expected_beats[i])
      if (expected_beats[i].factor)
        count++;
    return count;
  endfunction

  task automatic check_weight_beat();
    weight_beat_t expected;
    if (expected_beats.size() == 0) begin
      fail($sformatf("unexpected weight beat (wgt_factor %0b, wgt_last %0b), coil 0 word %h", wgt_factor, wgt_last,
                     wgt_data[31:0]));
      return;
    end
    expected = expected_beats.pop_front();
    if (wgt_factor !== expected.factor || wgt_last !== expected.last)
      fail($sformatf("%s: wgt_factor %0b wgt_last %0b, expected %0b %0b", beat_name(expected), wgt_factor, wgt_last,
                     expected.factor, expected.last));
    for (int c = 0; c < COILS; c++) begin
      if (wgt_data[32*c +: 32] !== expected.data[32*c +: 32]) begin
        fail($sformatf("%s: coil %0d word is %h, expected %h", beat_name(expected), c, wgt_data[32*c +: 32],
                       expected.data[32*c +: 32]));
        break;
      end
    end
  endtask

  // keep only the beat on the bus, because a command drops everything behind the output register
  task automatic trim_expectations_to_offered();
    if (wgt_valid && expected_beats.size() > 0) begin
      while (expected_beats.size() > 1)
        void'(expected_beats.pop_back());
    end else begin
      expected_beats.delete();
    end
  endtask

  // clk domain monitor

  longint clk_cycle = 0;
  int engine_release_edges = 0;
  int engine_reset_edges = 0;
  bit rst_n_fell = 1'b0;
  bit clk_outputs_armed = 1'b0;
  bit weight_hold_armed = 1'b0;
  logic [511:0] held_data = '0;
  logic held_factor = 1'b0;
  logic held_last = 1'b0;
  longint previous_vector_cycle = -1;
  longint late_vector_after = -1;
  int sample_interval_max = 0;
  int sample_late_taken[4] = '{0, 0, 0, 0};
  longint final_vector_cycle = 0;
  bit factor_latency_armed = 1'b0;
  bit wgt_ready_dropped = 1'b0;
  int factor_latency_max = -1;
  longint smp_ready_cycles = 0;
  longint last_ready_cycle = -1;
  longint vectors_total = 0;
  longint wgt_valid_cycles = 0;
  longint stream_beats_accepted = 0;
  longint pixel_cycle[$];
  real pixel_time[$];
  real stream_time[$];
  real first_vector_time = 0.0;
  real last_vector_time = 0.0;

  always @(negedge rst_n) begin
    rst_n_fell = 1'b1;
    model_phase = PHASE_IDLE;
    model_factor_valid = 1'b0;
    vectors_taken = 0;
    previous_vector_cycle = -1;
    factor_latency_armed = 1'b0;
    expected_beats.delete();
  end

  always @(posedge clk) begin
    clk_cycle++;
    if (!rst_n) begin
      engine_release_edges = 0;
      if (engine_reset_edges < 2)
        engine_reset_edges++;
    end else if (engine_release_edges < 1000) begin
      engine_release_edges++;
    end

    // ports quiet while the engine is held in reset, judged once the first reset has acted
    if (engine_reset_edges >= 2 && (!rst_n || engine_release_edges <= 2)) begin
      if (smp_ready !== 1'b0 || sens_tready !== 1'b0 || wgt_valid !== 1'b0)
        fail($sformatf("port not quiet in engine reset: smp_ready %b sens_tready %b wgt_valid %b", smp_ready,
                       sens_tready, wgt_valid));
    end
    if (rst_n && engine_release_edges > 2)
      clk_outputs_armed = 1'b1;
    if (clk_outputs_armed && $isunknown({smp_ready, sens_tready, wgt_valid, wgt_factor, wgt_last, wgt_data, scan_out}))
      fail("unknown value on a clk domain output");

    // an offered weight beat holds until taken
    if (weight_hold_armed && rst_n && !rst_n_fell) begin
      if (wgt_valid !== 1'b1 || wgt_data !== held_data || wgt_factor !== held_factor || wgt_last !== held_last)
        fail($sformatf("offered weight beat changed before it was taken: wgt_valid %b wgt_factor %b wgt_last %b",
                       wgt_valid, wgt_factor, wgt_last));
    end
    weight_hold_armed = rst_n && wgt_valid && !wgt_ready;
    held_data = wgt_data;
    held_factor = wgt_factor;
    held_last = wgt_last;
    rst_n_fell = 1'b0;

    // sample bus
    if (rst_n && smp_ready) begin
      smp_ready_cycles++;
      last_ready_cycle = clk_cycle;
    end
    if (rst_n && smp_ready && !samples_allowed())
      fail($sformatf("smp_ready high outside a prescan (phase %0d, %0d of %0d vectors taken)", model_phase,
                     vectors_taken, prescan_vectors));

    // a vector offered once the walk has ended must be taken at once
    if (rst_n && smp_valid && !smp_ready && model_phase == PHASE_PRESCAN && !command_in_flight
        && vectors_taken < prescan_vectors && previous_vector_cycle >= 0
        && clk_cycle - previous_vector_cycle >= longint'(SAMPLE_INTERVAL)
        && late_vector_after != previous_vector_cycle) begin
      fail($sformatf("vector offered %0d cycles after the previous one was taken, but smp_ready is low",
                     clk_cycle - previous_vector_cycle));
      late_vector_after = previous_vector_cycle;
    end

    if (smp_valid && smp_ready) begin
      if (previous_vector_cycle >= 0) begin
        if (clk_cycle - previous_vector_cycle < longint'(SAMPLE_INTERVAL))
          fail($sformatf("vectors taken %0d cycles apart", clk_cycle - previous_vector_cycle));
        if (int'(clk_cycle - previous_vector_cycle) > sample_interval_max)
          sample_interval_max = int'(clk_cycle - previous_vector_cycle);
        if (clk_cycle - previous_vector_cycle >= longint'(SAMPLE_INTERVAL)
            && clk_cycle - previous_vector_cycle < longint'(SAMPLE_INTERVAL + 4))
          sample_late_taken[int'(clk_cycle - previous_vector_cycle) - SAMPLE_INTERVAL]++;
      end else begin
        first_vector_time = $realtime;
      end
      previous_vector_cycle = clk_cycle;
      vectors_taken++;
      vectors_total++;
      if (vectors_taken == prescan_vectors && model_phase == PHASE_PRESCAN) begin
        model_phase = PHASE_FACTOR;
        final_vector_cycle = clk_cycle;
        last_vector_time = $realtime;
        factor_latency_armed = 1'b1;
        wgt_ready_dropped = 1'b0;
      end
    end

    // stream
    if (rst_n && sens_tready && stream_forbidden())
      fail($sformatf("sens_tready high in phase %0d", model_phase));
    if (sens_tvalid && sens_tready) begin
      stream_beats_accepted++;
      stream_time.push_back($realtime);
    end

    // weights
    if (rst_n && wgt_valid)
      wgt_valid_cycles++;
    if (factor_latency_armed && !wgt_ready)
      wgt_ready_dropped = 1'b1;
    if (rst_n && wgt_valid && wgt_ready) begin
      check_weight_beat();
      if (wgt_factor) begin
        factor_beats_taken++;
        if (wgt_last) begin
          if (factor_latency_armed) begin
            if (wgt_ready_dropped) begin
              note("factor latency not measured, wgt_ready was low during the factor");
            end else begin
              if (int'(clk_cycle - final_vector_cycle) > factor_latency_max)
                factor_latency_max = int'(clk_cycle - final_vector_cycle);
              if (clk_cycle - final_vector_cycle > longint'(LATENCY_BOUND))
                fail($sformatf("factor latency %0d cycles, over the bound of %0d", clk_cycle - final_vector_cycle,
                               LATENCY_BOUND));
            end
          end
          factor_latency_armed = 1'b0;
          if (model_phase == PHASE_FACTOR) begin
            model_phase = PHASE_IMAGING;
            model_factor_valid = 1'b1;
          end
        end
      end else begin
        pixel_beats_taken++;
        pixel_cycle.push_back(clk_cycle);
        pixel_time.push_back($realtime);
      end
    end
  end

  // hclk domain monitor

  bit hresetn_previous = 1'b0;
  int bus_reset_edges = 0;
  bit hclk_outputs_armed = 1'b0;
  bit ahb_engine_data_phase = 1'b0;
  bit ahb_engine_command_write = 1'b0;
  logic [11:0] ahb_engine_address = '0;
  bit ahb_error_first_cycle = 1'b0;
  int ahb_wait_cycles = 0;

  always @(posedge hclk) begin
    if (!hresetn || !hresetn_previous) begin
      if (!hresetn && hresetn_previous == 1'b0 && bus_reset_edges >= 2 && irq !== 1'b0)
        fail("irq high while hresetn is low");
      if (!hresetn && hresetn_previous == 1'b0 && bus_reset_edges >= 2 && hresp !== 1'b0)
        fail("hresp high while hresetn is low");
      if (!hresetn && bus_reset_edges < 2)
        bus_reset_edges++;
      ahb_engine_data_phase = 1'b0;
      ahb_engine_command_write = 1'b0;
      ahb_error_first_cycle = 1'b0;
      ahb_wait_cycles = 0;
    end else begin
      hclk_outputs_armed = 1'b1;
      if (ahb_engine_data_phase) begin
        if (!hreadyout && !ahb_engine_command_write)
          fail($sformatf("wait state on register 0x%03h", ahb_engine_address));
        if (hresp && !ahb_engine_command_write)
          fail($sformatf("ERROR response on register 0x%03h", ahb_engine_address));
        if (!hreadyout) begin
          ahb_wait_cycles++;
          if (ahb_wait_cycles == 40)
            fail("COMMAND write not acknowledged within 40 hclk cycles");
        end else begin
          ahb_wait_cycles = 0;
        end
      end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));
      end
      if (hresp && hreadyout && !ahb_error_first_cycle)
        fail("one-cycle ERROR response");
      if (ahb_error_first_cycle && !(hresp && hreadyout))
        fail("ERROR response not completed in its second cycle");
      ahb_error_first_cycle = hresp && !hreadyout;
    end
    if (hclk_outputs_armed && $isunknown({hreadyout, hresp, hrdata, irq}))
      fail("unknown value on an hclk domain output");
    if (hresetn && hready) begin
      ahb_engine_data_phase = hsel && htrans[1];
      ahb_engine_command_write = hsel && htrans[1] && hwrite && haddr[11:2] == REG_COMMAND[11:2];
      ahb_engine_address = haddr;
    end
    hresetn_previous = hresetn;
  end

  // address phases of the last COMMAND write and STATUS read taken by the slave

  real last_command_time = 0.0;
  real last_status_time = 0.0;
  int command_writes_started = 0;
  longint ready_cycles_at_command = 0;

  always @(posedge hclk) begin
    if (hresetn && hsel && hready && htrans[1] && haddr[11:2] == REG_COMMAND[11:2] && hwrite) begin
      last_command_time = $realtime;
      command_writes_started++;
      ready_cycles_at_command = smp_ready_cycles;
    end
    if (hresetn && hsel && hready && htrans[1] && haddr[11:2] == REG_STATUS[11:2] && !hwrite)
      last_status_time = $realtime;
  end
