// Case vectors and the common steps of a run

  string case_root = "tests/cases";
  string case_name = "";
  logic [31:0] case_config [0:15];
  logic [511:0] case_samples [0:MAX_VECTORS-1];
  logic [511:0] case_factor [0:FACTOR_ROWS-1];
  logic [127:0] case_sens [0:MAX_TILES*TILE_BEATS-1];
  logic [511:0] case_weights [0:MAX_TILES*TILE_PIXELS-1];
  int case_n = 5;
  int case_vectors = 32;
  int case_tiles = 0;
  bit case_pivot_failed = 1'b0;
  int case_pivot_column = 0;
  bit case_ovf = 1'b0;
  int case_fsat = 0;
  int case_zero_norm = 0;
  int case_factor_rows = FACTOR_ROWS;
  logic [31:0] case_config_word = CONFIG_RESET;
  int tile_sequence = 0;

  function automatic bit is_hex_digit(input byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
        || (character >= "A" && character <= "F");
  endfunction

  // lines that hold a value, or -1 when the file cannot be opened
  function automatic int count_values(input string path);
    int file;
    int count = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    while ($fgets(line, file) > 0) begin
      if (line.len() > 0 && is_hex_digit(line[0]))
        count++;
    end
    $fclose(file);
    return count;
  endfunction

  task automatic require_values(input string file_name, input int expected);
    int found;
    found = count_values({case_root, "/", case_name, "/", file_name});
    if (found < 0) begin
      fail($sformatf("case %s: cannot open %s", case_name, file_name));
      finish_run();
    end
    if (found != expected) begin
      fail($sformatf("case %s: %s holds %0d values, expected %0d", case_name, file_name, found, expected));
      finish_run();
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    void'($value$plusargs("cases=%s", case_root));
    folder = {case_root, "/", name, "/"};

    require_values("config.hex", 16);
    $readmemh({folder, "config.hex"}, case_config);
    case_n = int'(case_config[0]);
    case_config_word = case_config[3];
    case_vectors = int'(case_config[4]);
    case_tiles = int'(case_config[5]);
    case_pivot_failed = case_config[6][0];
    case_pivot_column = int'(case_config[7]);
    case_ovf = case_config[8][0];
    case_fsat = int'(case_config[9]);
    case_zero_norm = int'(case_config[10]);
    case_factor_rows = int'(case_config[11]);
    if (case_n < 5 || case_n > 10 || case_vectors != (1 << case_n) || case_tiles > MAX_TILES
        || !(case_factor_rows == 0 || case_factor_rows == FACTOR_ROWS)
        || (case_pivot_failed && (case_factor_rows != 0 || case_tiles != 0))
        || case_config_word[3:0] != 4'(case_n)) begin
      fail($sformatf("case %s: config.hex is not consistent", name));
      finish_run();
    end

    require_values("samples.hex", case_vectors);
    $readmemh({folder, "samples.hex"}, case_samples, 0, case_vectors - 1);
    require_values("factor.hex", FACTOR_ROWS);
    $readmemh({folder, "factor.hex"}, case_factor);
    require_values("sens.hex", case_tiles * TILE_BEATS);
    require_values("weights.hex", case_tiles * TILE_PIXELS);
    if (case_tiles > 0) begin
      $readmemh({folder, "sens.hex"}, case_sens, 0, case_tiles * TILE_BEATS - 1);
      $readmemh({folder, "weights.hex"}, case_weights, 0, case_tiles * TILE_PIXELS - 1);
    end
    $display("NOTE case %s: n %0d, config %h, %0d tiles, pivot failed %0d at column %0d, ovf %0d, fsat %0d, zero norm %0d",
             name, case_n, case_config_word, case_tiles, case_pivot_failed, case_pivot_column, case_ovf, case_fsat,
             case_zero_norm);
  endtask

  // register access, served in order by one process so that the bus code is elaborated once

  localparam int JOB_WRITE = 0;
  localparam int JOB_READ = 1;
  localparam int JOB_EXPECT = 2;
  localparam int JOB_COMMAND = 3;

  typedef struct packed {
    logic [31:0] kind;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
  } register_job_t;

  register_job_t register_jobs[$];
  string register_job_labels[$];
  int register_jobs_posted = 0;
  int register_jobs_served = 0;
  logic [31:0] register_job_result [AHB_SLOTS];
  int register_job_status [AHB_SLOTS];
  event register_job_posted;
  event register_job_finished;

  task automatic register_job(input int kind, input logic [11:0] address, input logic [31:0] value,
                              input logic [31:0] mask, input string label, output logic [31:0] result,
                              output int status);
    register_job_t job;
    int id;
    job.kind = kind;
    job.address = address;
    job.value = value;
    job.mask = mask;
    id = register_jobs_posted++;
    register_jobs.push_back(job);
    register_job_labels.push_back(label);
    -> register_job_posted;
    while (register_jobs_served <= id)
      @(register_job_finished);
    result = register_job_result[id % AHB_SLOTS];
    status = register_job_status[id % AHB_SLOTS];
  endtask

  // The engine takes a command before the write completes, and smp_ready then rises at most 49 cycles after
  // it takes a PRESCAN command, so the bench counts from the completion.
  localparam int PRESCAN_READY_BOUND = 49;

  // The watch ends without a verdict if the engine is reset or another COMMAND write starts first.
  task automatic watch_prescan_ready(input longint completion_cycle, input int writes);
    while (last_ready_cycle <= completion_cycle && clk_cycle - completion_cycle <= longint'(PRESCAN_READY_BOUND)
           && rst_n && command_writes_started == writes)
      @(negedge clk);
    if (!rst_n || command_writes_started != writes)
      return;
    if (last_ready_cycle <= completion_cycle)
      fail($sformatf("smp_ready still low %0d clk cycles after the PRESCAN write completed", PRESCAN_READY_BOUND));
    else if (last_ready_cycle - completion_cycle > longint'(PRESCAN_READY_BOUND))
      fail($sformatf("smp_ready first high %0d clk cycles after the PRESCAN write completed, over %0d",
                     last_ready_cycle - completion_cycle, PRESCAN_READY_BOUND));
  endtask

  // a write to COMMAND, with the bench's own phase updated from the response
  task automatic serve_command(input int code, output int status);
    logic [31:0] unused;
    int next_phase;
    longint ready_before;
    longint completion_cycle;
    int writes;
    next_phase = phase_after_command(code);
    command_next_phase = next_phase;
    command_in_flight = 1'b1;
    ready_before = smp_ready_cycles;
    ahb_transfer(1'b1, REG_COMMAND, 32'(code), unused, status);
    if (status == RESPONSE_OKAY && code == COMMAND_PRESCAN && model_phase != PHASE_PRESCAN
        && model_phase != PHASE_BIST) begin
      if (ready_cycles_at_command != ready_before)
        fail("smp_ready rose before the address phase of the PRESCAN write");
      completion_cycle = clk_cycle;
      writes = command_writes_started;
      if (smp_ready_cycles == ready_cycles_at_command) begin
        fork
          watch_prescan_ready(completion_cycle, writes);
        join_none
      end
    end
    if (status == RESPONSE_OKAY) begin
      // the engine has acted by now: only a beat already on the bus may still come
      if ((model_phase == PHASE_FACTOR || model_phase == PHASE_IMAGING)
          && (code == COMMAND_PRESCAN || code == COMMAND_STOP || code == COMMAND_BIST))
        trim_expectations_to_offered();
      if (model_phase != PHASE_BIST) begin
        case (code)
          COMMAND_PRESCAN: begin
            model_factor_valid = 1'b0;
            prescan_vectors = 1 << clamp_prescan_log(model_config[3:0]);
            vectors_taken = 0;
            previous_vector_cycle = -1;
          end
          COMMAND_STOP: begin
            if (model_phase == PHASE_FACTOR)
              model_factor_valid = 1'b0;
          end
          COMMAND_BIST: model_factor_valid = 1'b0;
          default: ;
        endcase
        if (next_phase != model_phase || code == COMMAND_PRESCAN)
          factor_latency_armed = 1'b0;
      end
      model_phase = next_phase;
    end else if (status == RESPONSE_ERROR && next_phase == PHASE_PRESCAN && model_phase != PHASE_PRESCAN
                 && smp_ready_cycles != ready_before) begin
      fail("smp_ready rose for a PRESCAN command that ended with ERROR");
    end
    command_in_flight = 1'b0;
  endtask

  initial begin : register_service
    register_job_t job;
    string label;
    logic [31:0] value;
    int status;
    forever begin
      while (register_jobs.size() == 0)
        @(register_job_posted);
      job = register_jobs.pop_front();
      label = register_job_labels.pop_front();
      value = '0;
      if (job.kind == JOB_COMMAND) begin
        serve_command(int'(job.value), status);
      end else begin
        ahb_transfer(job.kind == JOB_WRITE, job.address, job.value, value, status);
        if (status != RESPONSE_OKAY && job.kind == JOB_WRITE)
          fail($sformatf("write of register 0x%03h ended with response %0d", job.address, status));
        if (status != RESPONSE_OKAY && job.kind != JOB_WRITE)
          fail($sformatf("read of register 0x%03h ended with response %0d", job.address, status));
        if (job.kind == JOB_WRITE && status == RESPONSE_OKAY && job.address[11:2] == REG_CONFIG[11:2])
          model_config = job.value;
        if (job.kind == JOB_EXPECT && status == RESPONSE_OKAY && (value & job.mask) !== (job.value & job.mask))
          fail($sformatf("%s reads %h, expected %h under mask %h", label, value, job.value, job.mask));
      end
      register_job_result[register_jobs_served % AHB_SLOTS] = value;
      register_job_status[register_jobs_served % AHB_SLOTS] = status;
      register_jobs_served++;
      -> register_job_finished;
    end
  end

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    int status;
    register_job(JOB_WRITE, address, value, '0, "", unused, status);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    int status;
    register_job(JOB_READ, address, '0, '0, "", value, status);
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string label);
    logic [31:0] unused;
    int status;
    register_job(JOB_EXPECT, address, expected, mask, label, unused, status);
  endtask

  task automatic command_send(input int code, output int status);
    logic [31:0] unused;
    register_job(JOB_COMMAND, REG_COMMAND, 32'(code), '0, "", unused, status);
  endtask

  task automatic command_expect_okay(input int code);
    int status;
    command_send(code, status);
    if (status != RESPONSE_OKAY)
      fail($sformatf("command %0d ended with response %0d", code, status));
  endtask

  // status checks

  task automatic read_status(output logic [31:0] status);
    register_read(REG_STATUS, status);
  endtask

  // waits a few hclk cycles for the status synchronisers first
  task automatic expect_phase(input int phase, input string label);
    logic [31:0] status;
    repeat (4) @(posedge hclk);
    read_status(status);
    if (int'(status[2:0]) != phase)
      fail($sformatf("%s: STATUS phase %0d, expected %0d (STATUS %h)", label, status[2:0], phase, status));
  endtask

  task automatic expect_irq_line(input string label);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] enable;
    register_read(REG_IRQ_ENABLE, enable);
    register_read(REG_IRQ_STATUS, first);
    register_read(REG_IRQ_STATUS, second);
    if (first == second && irq !== |(second[3:0] & enable[3:0]))
      fail($sformatf("%s: irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", label, irq, second, enable));
  endtask

  task automatic expect_irq_status(input logic [3:0] expected, input logic [3:0] mask, input string label);
    logic [31:0] value;
    register_read(REG_IRQ_STATUS, value);
    if ((value[3:0] & mask) !== (expected & mask))
      fail($sformatf("%s: IRQ_STATUS %h, expected %h under mask %h", label, value[3:0], expected, mask));
    expect_irq_line(label);
    register_write(REG_IRQ_STATUS, 32'h0000_000F);
    register_expect(REG_IRQ_STATUS, 32'h0, 32'hF, {label, ", IRQ_STATUS after clearing"});
    if (irq !== 1'b0)
      fail($sformatf("%s: irq still high after IRQ_STATUS was cleared", label));
  endtask

  // STATUS after the factor of the loaded case, with ovf, fsat and the pivot flag from the model
  task automatic check_factor_status();
    logic [31:0] status;
    repeat (4) @(posedge hclk);
    read_status(status);
    if (int'(status[2:0]) != (case_pivot_failed ? PHASE_IDLE : PHASE_IMAGING))
      fail($sformatf("case %s: STATUS phase %0d after the factor", case_name, status[2:0]));
    if (status[3] !== !case_pivot_failed)
      fail($sformatf("case %s: STATUS factor valid %b", case_name, status[3]));
    if (status[4] !== case_pivot_failed)
      fail($sformatf("case %s: STATUS pivot failed %b, expected %b", case_name, status[4], case_pivot_failed));
    if (case_pivot_failed && int'(status[15:12]) != case_pivot_column)
      fail($sformatf("case %s: STATUS pivot column %0d, expected %0d", case_name, status[15:12], case_pivot_column));
    if (status[5] !== case_ovf)
      fail($sformatf("case %s: STATUS ovf %b, expected %b", case_name, status[5], case_ovf));
    if (case_fsat != 2 && status[6] !== case_fsat[0])
      fail($sformatf("case %s: STATUS fsat %b, expected %0d", case_name, status[6], case_fsat));
    if (status[7] !== 1'b0)
      fail($sformatf("case %s: STATUS tlast error set after the factor", case_name));
    if (status[10] !== 1'b0)
      fail($sformatf("case %s: STATUS engine in reset", case_name));
    // no row of L^-1 is taken, so factor valid never rises and the factor done bit stays clear
    if (case_pivot_failed)
      expect_irq_status(4'b0010, 4'b0011, {"case ", case_name, " pivot"});
    else
      expect_irq_status(4'b0001, 4'b0011, {"case ", case_name, " factor"});
  endtask

  // stimulus and expectations

  function automatic void expect_factor();
    weight_beat_t beat;
    // the bound is the case's row count, not a constant, so the loop is not unrolled at every call
    for (int k = 0; k < case_factor_rows; k++) begin
      beat.data = case_factor[k];
      beat.factor = 1'b1;
      beat.last = (k == FACTOR_ROWS - 1);
      beat.tile = '0;
      beat.index = 16'(k);
      expected_beats.push_back(beat);
    end
  endfunction

  localparam int TILE_WHOLE = 0;
  localparam int TILE_EARLY_LAST = 1;
  localparam int TILE_NO_LAST = 2;

  function automatic void expect_tile(input int tile, input int label);
    weight_beat_t weight;
    for (int p = 0; p < TILE_PIXELS; p++) begin
      weight.data = case_weights[tile * TILE_PIXELS + p];
      weight.factor = 1'b0;
      weight.last = (p == TILE_PIXELS - 1);
      weight.tile = 16'(label);
      weight.index = 16'(p);
      expected_beats.push_back(weight);
    end
  endfunction

  // queues one tile of the case on the stream, and its weights when the engine is to process it; returns the
  // tile's number in the run, which names its beats in messages
  function automatic int send_tile(input int tile, input int shape, input int early_beat, input bit expected);
    stream_beat_t beat;
    int beats;
    int label;
    beats = (shape == TILE_EARLY_LAST) ? early_beat + 1 : TILE_BEATS;
    for (int b = 0; b < beats; b++) begin
      beat.data = case_sens[tile * TILE_BEATS + b];
      beat.last = (shape == TILE_EARLY_LAST) ? (b == early_beat) : (shape == TILE_WHOLE && b == TILE_BEATS - 1);
      stream_queue.push_back(beat);
    end
    label = tile_sequence;
    tile_sequence++;
    if (expected)
      expect_tile(tile, label);
    return label;
  endfunction

  function automatic void send_samples();
    for (int v = 0; v < case_vectors; v++)
      sample_queue.push_back(case_samples[v]);
  endfunction

  task automatic configure_case();
    register_write(REG_CONFIG, case_config_word);
    register_expect(REG_CONFIG, case_config_word, CONFIG_MASK, "CONFIG");
  endtask

  task automatic wait_clk_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_prescan_done(input int limit_cycles);
    int cycles = 0;
    while (model_phase == PHASE_PRESCAN && cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
    end
    if (model_phase == PHASE_PRESCAN)
      fail($sformatf("case %s: %0d of %0d vectors taken within %0d cycles", case_name, vectors_taken,
                     prescan_vectors, limit_cycles));
  endtask

  // factor rows, or the pivot flag, within the latency bound plus room for the register reads and any stalls
  task automatic wait_factor_outcome();
    int cycles = 0;
    int limit = 3 * LATENCY_BOUND;
    logic [31:0] status;
    if (case_factor_rows == FACTOR_ROWS) begin
      if (wgt_ready_mode == READY_STALLS)
        limit += FACTOR_ROWS * (wgt_stall_max + wgt_open_max);
      while (expected_factor_rows() > 0 && cycles < limit) begin
        @(posedge clk);
        cycles++;
      end
      if (expected_factor_rows() > 0)
        fail($sformatf("case %s: %0d factor rows missing %0d cycles after the last vector", case_name,
                       expected_factor_rows(), cycles));
    end else begin
      status = '0;
      while (!status[4] && cycles < 200) begin
        repeat (8) @(posedge hclk);
        cycles++;
        read_status(status);
      end
      if (!status[4])
        fail($sformatf("case %s: no pivot failure reported", case_name));
      model_phase = PHASE_IDLE;
      model_factor_valid = 1'b0;
    end
  endtask

  task automatic wait_weights_done(input int limit_cycles);
    int cycles = 0;
    while (expected_beats.size() > 0 && cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
    end
    if (expected_beats.size() > 0)
      fail($sformatf("%0d weight beats missing after %0d cycles, next %s", expected_beats.size(), cycles,
                     beat_name(expected_beats[0])));
  endtask

  task automatic check_zero_norm(input int expected);
    repeat (4) @(posedge hclk);
    register_expect(REG_ZERO_NORM, 32'(expected), 32'h0000_FFFF, {"case ", case_name, " ZERO_NORM"});
  endtask
