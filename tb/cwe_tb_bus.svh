// Bus agents of the zeballos_cwe testbench

  // AHB-Lite master

  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
  } ahb_request_t;

  localparam int AHB_SLOTS = 4096;

  ahb_request_t ahb_queue[$];
  int ahb_queue_id[$];
  int ahb_next_id = 0;
  bit ahb_done [AHB_SLOTS];
  int ahb_status [AHB_SLOTS];
  logic [31:0] ahb_read_data [AHB_SLOTS];
  real ahb_sample_time [AHB_SLOTS];
  event ahb_completed;

  int ahb_gap_max = 0;
  int ahb_other_percent = 0;
  bit ahb_random_size = 1'b0;

  bit ahb_address_active = 1'b0;
  bit ahb_address_other = 1'b0;
  int ahb_address_id = 0;
  ahb_request_t ahb_address_request = '0;
  bit ahb_data_active = 1'b0;
  bit ahb_data_other = 1'b0;
  int ahb_data_id = 0;
  ahb_request_t ahb_data_request = '0;
  int ahb_other_waits = 0;
  int ahb_gap_left = -1;
  bit hresetn_release = 1'b0;
  real hresetn_release_time = 0.0;

  // one slave plus an imaginary second one, so that hready also carries wait states that are not the engine's
  assign hready = !ahb_data_active ? 1'b1 : ahb_data_other ? (ahb_other_waits == 0) : hreadyout;

  task automatic ahb_complete(input int id, input int status, input logic [31:0] data);
    ahb_status[id % AHB_SLOTS] = status;
    ahb_read_data[id % AHB_SLOTS] = data;
    ahb_done[id % AHB_SLOTS] = 1'b1;
    -> ahb_completed;
  endtask

  task automatic ahb_drive_idle();
    hsel <= (ahb_gap_max > 0) ? random_percent(50) : 1'b0;
    htrans <= 2'b00;
    haddr <= 12'(random_word());
    hwrite <= random_percent(50);
  endtask

  // the next address phase: idle cycles first, then now and then a transfer to the other slave
  task automatic ahb_drive_next(input bit immediate);
    ahb_address_active = 1'b0;
    ahb_address_other = 1'b0;
    if (ahb_queue.size() == 0) begin
      ahb_gap_left = -1;
      ahb_drive_idle();
      return;
    end
    if (ahb_gap_left < 0)
      ahb_gap_left = immediate ? 0 : random_below(ahb_gap_max + 1);
    if (ahb_gap_left > 0) begin
      ahb_gap_left--;
      ahb_drive_idle();
      return;
    end
    ahb_gap_left = -1;
    ahb_address_active = 1'b1;
    if (!immediate && ahb_other_percent > 0 && random_percent(ahb_other_percent)) begin
      ahb_address_other = 1'b1;
      hsel <= 1'b0;
      haddr <= 12'(random_word());
      hwrite <= random_percent(50);
    end else begin
      ahb_address_request = ahb_queue.pop_front();
      ahb_address_id = ahb_queue_id.pop_front();
      hsel <= 1'b1;
      haddr <= ahb_address_request.address;
      hwrite <= ahb_address_request.write;
    end
    htrans <= 2'b10;
    hsize <= ahb_random_size ? 3'(random_below(3)) : 3'd2;
  endtask

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      if (ahb_data_active && !ahb_data_other)
        ahb_complete(ahb_data_id, RESPONSE_ABANDONED, '0);
      if (ahb_address_active && !ahb_address_other)
        ahb_complete(ahb_address_id, RESPONSE_ABANDONED, '0);
      ahb_data_active = 1'b0;
      ahb_address_active = 1'b0;
      ahb_gap_left = -1;
      hsel <= 1'b0;
      htrans <= 2'b00;
      if (hresetn_release && hclk) begin
        // release on this edge and drive the first address phase with it
        hresetn_release = 1'b0;
        hresetn_release_time = $realtime;
        hresetn <= 1'b1;
        ahb_drive_next(1'b1);
      end
    end else if (hready) begin
      if (ahb_data_active && !ahb_data_other)
        ahb_complete(ahb_data_id, hresp ? RESPONSE_ERROR : RESPONSE_OKAY, hrdata);
      ahb_data_active = ahb_address_active;
      ahb_data_other = ahb_address_other;
      ahb_data_id = ahb_address_id;
      ahb_data_request = ahb_address_request;
      if (ahb_data_active && !ahb_data_other)
        ahb_sample_time[ahb_data_id % AHB_SLOTS] = $realtime;
      ahb_other_waits = (ahb_data_active && ahb_data_other) ? random_below(4) : 0;
      hwdata <= (ahb_data_active && !ahb_data_other && ahb_data_request.write) ? ahb_data_request.data
                                                                              : random_word();
      ahb_drive_next(1'b0);
    end else if (ahb_data_active && ahb_data_other && ahb_other_waits > 0) begin
      ahb_other_waits--;
    end
  end

  function automatic int ahb_post(input bit write, input logic [11:0] address, input logic [31:0] data);
    ahb_request_t request;
    int id;
    request.write = write;
    request.address = address;
    request.data = data;
    id = ahb_next_id++;
    ahb_done[id % AHB_SLOTS] = 1'b0;
    ahb_queue.push_back(request);
    ahb_queue_id.push_back(id);
    return id;
  endfunction

  task automatic ahb_wait(input int id, output logic [31:0] data, output int status);
    while (!ahb_done[id % AHB_SLOTS])
      @(ahb_completed);
    data = ahb_read_data[id % AHB_SLOTS];
    status = ahb_status[id % AHB_SLOTS];
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output int status);
    ahb_wait(ahb_post(write, address, data), read_data, status);
  endtask

  // sample source

  logic [511:0] sample_queue[$];
  int sample_gap_percent = 0;

  // With the late sweep on, the next vector is first offered 72, 73, 74 or 75
  // cycles after the previous handshake, in turn: in the last cycle of the
  // walk, or 1, 2 or 3 cycles after it.
  bit sample_late_sweep = 1'b0;
  int sample_late = 0;
  int sample_hold = 0;

  // A slow source offers the next vector 4, 5, 11, 72 or 100 to 500 cycles
  // after the last cycle of a walk, or at a random time up to 20 cycles after it.
  bit sample_slow = 1'b0;
  int sample_slow_gaps[5] = '{4, 5, 11, 72, 100};

  function automatic int sample_slow_gap();
    int choice;
    choice = random_below(6);
    if (choice == 5)
      return random_below(21);
    if (choice == 4)
      return 100 + random_below(401);
    return sample_slow_gaps[choice];
  endfunction

  always @(posedge clk) begin
    if (smp_valid && smp_ready) begin
      void'(sample_queue.pop_front());
      if (sample_late_sweep) begin
        sample_hold = SAMPLE_INTERVAL - 1 + sample_late;
        sample_late = (sample_late + 1) % 4;
      end else if (sample_slow) begin
        sample_hold = SAMPLE_INTERVAL - 1 + sample_slow_gap();
      end
    end else if (sample_hold > 0) begin
      sample_hold--;
    end
    if (!smp_valid || smp_ready) begin
      if (sample_queue.size() > 0 && sample_hold == 0 && !random_percent(sample_gap_percent)) begin
        smp_data <= sample_queue[0];
        smp_valid <= 1'b1;
      end else begin
        smp_data <= random_wide();
        smp_valid <= 1'b0;
      end
    end
  end

  // the sample bus has no rule against withdrawing a vector, so tests may drop what is queued
  task automatic sample_withdraw();
    sample_queue.delete();
    @(posedge clk);
    smp_valid <= 1'b0;
  endtask

  // sensitivity stream source, which never withdraws a beat it offers

  typedef struct packed {
    logic [127:0] data;
    logic last;
  } stream_beat_t;

  stream_beat_t stream_queue[$];
  int stream_gap_percent = 0;

  // silent stretches of up to stream_silence_max cycles, each started after a
  // beat with stream_silence_percent
  int stream_silence_max = 0;
  int stream_silence_percent = 0;
  int stream_silence_left = 0;

  always @(posedge clk) begin
    if (sens_tvalid && sens_tready) begin
      void'(stream_queue.pop_front());
      if (stream_silence_max > 0 && random_percent(stream_silence_percent))
        stream_silence_left = 1 + random_below(stream_silence_max);
    end
    if (!sens_tvalid || sens_tready) begin
      if (stream_silence_left > 0) begin
        stream_silence_left--;
        sens_tdata <= 128'(random_wide());
        sens_tlast <= random_percent(50);
        sens_tvalid <= 1'b0;
      end else if (stream_queue.size() > 0 && !random_percent(stream_gap_percent)) begin
        sens_tdata <= stream_queue[0].data;
        sens_tlast <= stream_queue[0].last;
        sens_tvalid <= 1'b1;
      end else begin
        sens_tdata <= 128'(random_wide());
        sens_tlast <= random_percent(50);
        sens_tvalid <= 1'b0;
      end
    end
  end

  // weight sink

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_STALLS = 3;

  int wgt_ready_mode = READY_HIGH;
  int wgt_ready_percent = 100;

  // stall stretches, from one cycle to several pixel intervals, between stretches of random ready
  int wgt_stall_max = 240;
  int wgt_open_max = 120;
  int wgt_stretch_left = 0;
  bit wgt_stretch_low = 1'b0;

  always @(posedge clk) begin
    case (wgt_ready_mode)
      READY_HIGH: wgt_ready <= 1'b1;
      READY_RANDOM: wgt_ready <= random_percent(wgt_ready_percent);
      READY_STALLS: begin
        if (wgt_stretch_left == 0) begin
          wgt_stretch_low = !wgt_stretch_low;
          wgt_stretch_left = 1 + random_below(wgt_stretch_low ? wgt_stall_max : wgt_open_max);
        end
        wgt_stretch_left--;
        wgt_ready <= !wgt_stretch_low && random_percent(wgt_ready_percent);
      end
      default: wgt_ready <= 1'b0;
    endcase
  end
