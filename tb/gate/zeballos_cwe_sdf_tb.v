// Scan shift and memory BIST of the zeballos_cwe netlist with SDF delays (IEEE 1364-2005, for Icarus)
`timescale 1ns/1ps

module zeballos_cwe_sdf_tb;

  localparam integer CHAINS = 10;
  localparam integer HCLK_CHAIN = 9;
  localparam integer MAX_CYCLES = 16384;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real CLK_PERIOD_NS = 7.35;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam integer BIST_LIMIT_CYCLES = 15000;

  // The bench reads STATUS every two hclk cycles (5.4 clk cycles), so it can
  // see BIST done up to six clk cycles after the interface's window of
  // 12,833 to 12,837.
  localparam integer BIST_EARLIEST_CYCLES = 12833;
  localparam integer BIST_LATEST_CYCLES = 12837 + 6;

  reg shift_test = 1'b0;
  reg bist_test = 1'b0;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b1;
  reg hresetn = 1'b1;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [9:0] scan_in = 10'd0;
  reg hsel = 1'b0;
  reg [11:0] haddr = 12'd0;
  reg [1:0] htrans = 2'b00;
  reg hwrite = 1'b0;
  reg [31:0] hwdata = 32'd0;

  wire [9:0] scan_out;
  wire smp_ready;
  wire sens_tready;
  wire [511:0] wgt_data;
  wire wgt_valid;
  wire wgt_factor;
  wire wgt_last;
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
    .smp_data(512'd0),
    .smp_valid(1'b0),
    .smp_ready(smp_ready),
    .sens_tdata(128'd0),
    .sens_tvalid(1'b0),
    .sens_tready(sens_tready),
    .sens_tlast(1'b0),
    .wgt_data(wgt_data),
    .wgt_valid(wgt_valid),
    .wgt_ready(1'b1),
    .wgt_factor(wgt_factor),
    .wgt_last(wgt_last),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'd2),
    .hready(hreadyout),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq)
  );

  // Annotation and test selection
  reg [8*512-1:0] sdf_file;
  reg [8*16-1:0] test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("GATE_SDF FAIL (no +test=shift or +test=bist)");
      $finish;
    end
    shift_test = (test_name == "shift");
    bist_test = (test_name == "bist");
    if (!shift_test && !bist_test) begin
      $display("GATE_SDF FAIL (unknown test %0s)", test_name);
      $finish;
    end
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
      $display("annotated %0s", sdf_file);
    end else begin
      $display("GATE_SDF FAIL (no +sdf=FILE)");
      $finish;
    end
  end

  // Clocks: shift at 25 MHz with hclk a quarter period behind clk, so that
  // a flop on the wrong clock shifts at another time than its neighbours
  initial begin
    #1;
    if (shift_test) begin
      fork
        begin
          #(SHIFT_PERIOD_NS / 2.0);
          forever #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
        end
        begin
          #(SHIFT_PERIOD_NS * 0.75);
          forever #(SHIFT_PERIOD_NS / 2.0) hclk = ~hclk;
        end
      join
    end else begin
      fork
        forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
        begin
          #3.3;
          forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
        end
      join
    end
  end

  // ---------------------------------------------------------------------
  // Scan shift
  // ---------------------------------------------------------------------

  integer length [0:CHAINS-1];
  integer cycles = 0;
  integer longest;
  integer chain;
  integer length_value;
  integer found_length;
  integer k;

  // bit sent before shift edge k, and scan_out seen after it
  reg sent [0:CHAINS*MAX_CYCLES-1];
  reg seen [0:CHAINS*MAX_CYCLES-1];
  reg [31:0] random_state [0:CHAINS-1];

  function [31:0] xorshift(input [31:0] value);
    reg [31:0] next;
    begin
      next = value ^ (value << 13);
      next = next ^ (next >> 17);
      xorshift = next ^ (next << 5);
    end
  endfunction

  task read_length(input integer index, output integer value, output integer found);
    begin
      found = 0;
      case (index)
        0: found = $value$plusargs("length0=%d", value);
        1: found = $value$plusargs("length1=%d", value);
        2: found = $value$plusargs("length2=%d", value);
        3: found = $value$plusargs("length3=%d", value);
        4: found = $value$plusargs("length4=%d", value);
        5: found = $value$plusargs("length5=%d", value);
        6: found = $value$plusargs("length6=%d", value);
        7: found = $value$plusargs("length7=%d", value);
        8: found = $value$plusargs("length8=%d", value);
        9: found = $value$plusargs("length9=%d", value);
      endcase
    end
  endtask

  // Both resets stay released, since test_mode bypasses the rst_n
  // synchroniser and would let either pin clear the chains.
  initial begin
    #0;
    if (shift_test) begin
      test_mode = 1'b1;
      scan_en = 1'b1;
      longest = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        random_state[chain] = 32'h1234_5678 + 32'h9E37_79B9 * (chain + 1);
        read_length(chain, length_value, found_length);
        if (!found_length) begin
          $display("GATE_SDF FAIL (no length for chain %0d)", chain);
          $finish;
        end
        length[chain] = length_value;
        if (length_value > longest)
          longest = length_value;
      end

      // two chain lengths, so every flop passes a whole chain of random bits
      if (2 * longest + 16 > MAX_CYCLES || longest < 1) begin
        $display("GATE_SDF FAIL (longest chain %0d is outside 1 to %0d)", longest, MAX_CYCLES / 2 - 8);
        $finish;
      end
      for (k = 0; k < CHAINS * MAX_CYCLES; k = k + 1) begin
        sent[k] = 1'b0;
        seen[k] = 1'bx;
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        random_state[chain] = xorshift(random_state[chain]);
        sent[chain * MAX_CYCLES] = random_state[chain][31];
        scan_in[chain] = sent[chain * MAX_CYCLES];
      end
      cycles = 2 * longest + 16;
      $display("shifting %0d cycles at %0.1f ns", cycles, SHIFT_PERIOD_NS);
    end
  end

  // scan_out is read and the next bit driven at each falling edge
  integer clk_edges = 0;
  integer hclk_edges = 0;
  integer c;

  always @(negedge clk)
    if (shift_test && cycles > 0) begin
      for (c = 0; c < CHAINS; c = c + 1)
        if (c != HCLK_CHAIN && clk_edges < cycles) begin
          seen[c * MAX_CYCLES + clk_edges] = scan_out[c];
          random_state[c] = xorshift(random_state[c]);
          sent[c * MAX_CYCLES + clk_edges + 1] = random_state[c][31];
          scan_in[c] = random_state[c][31];
        end
      clk_edges = clk_edges + 1;
      if (clk_edges % 500 == 0) begin
        $display("%0d of %0d shift cycles", clk_edges, cycles);
        $fflush;
      end
    end

  always @(negedge hclk)
    if (shift_test && cycles > 0) begin
      if (hclk_edges < cycles) begin
        seen[HCLK_CHAIN * MAX_CYCLES + hclk_edges] = scan_out[HCLK_CHAIN];
        random_state[HCLK_CHAIN] = xorshift(random_state[HCLK_CHAIN]);
        sent[HCLK_CHAIN * MAX_CYCLES + hclk_edges + 1] = random_state[HCLK_CHAIN][31];
        scan_in[HCLK_CHAIN] = random_state[HCLK_CHAIN][31];
      end
      hclk_edges = hclk_edges + 1;
    end

  // After edge k the last flop holds the bit sent before edge k - L + 1.
  function integer returns_after(input integer chain_index, input integer delay);
    integer edge_index;
    begin
      returns_after = 1;
      for (edge_index = delay - 1; edge_index < cycles && returns_after; edge_index = edge_index + 1)
        if (seen[chain_index * MAX_CYCLES + edge_index] !== sent[chain_index * MAX_CYCLES + edge_index - delay + 1])
          returns_after = 0;
    end
  endfunction

  integer failed = 0;
  integer delay;
  integer found;
  integer first_bad;

  initial begin
    #2;
    if (shift_test) begin
      wait (clk_edges >= cycles && hclk_edges >= cycles);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (returns_after(chain, length[chain])) begin
          $display("chain %0d  sequence back after %0d cycles, as traced", chain, length[chain]);
        end else begin
          failed = failed + 1;
          first_bad = -1;
          for (k = length[chain] - 1; k < cycles && first_bad < 0; k = k + 1)
            if (seen[chain * MAX_CYCLES + k] !== sent[chain * MAX_CYCLES + k - length[chain] + 1])
              first_bad = k;
          found = -1;
          for (delay = 1; delay <= cycles - 16 && found < 0; delay = delay + 1)
            if (returns_after(chain, delay))
              found = delay;
          if (found > 0)
            $display("chain %0d  sequence back after %0d cycles, but the trace gives %0d", chain, found,
                     length[chain]);
          else
            $display("chain %0d  sequence never comes back; first wrong bit %b after edge %0d (length %0d)",
                     chain, seen[chain * MAX_CYCLES + first_bad], first_bad, length[chain]);
        end
      end
      if (failed == 0)
        $display("GATE_SDF PASS");
      else if (failed == 1)
        $display("GATE_SDF FAIL (1 chain does not shift)");
      else
        $display("GATE_SDF FAIL (%0d chains do not shift)", failed);
      $finish;
    end
  end

  // ---------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------

  // AHB-Lite transfer. The bench drives at the falling edge of hclk and
  // samples at the rising edge, so the bus meets the registers behind the
  // clock tree as it would meet them at the port.
  reg [31:0] read_data;
  integer clk_cycles = 0;
  integer address_cycle;

  always @(posedge clk)
    clk_cycles = clk_cycles + 1;

  task bus_transfer(input write, input [11:0] address, input [31:0] data);
    begin
      @(negedge hclk);
      hsel = 1'b1;
      haddr = address;
      htrans = 2'b10;
      hwrite = write;
      @(posedge hclk);
      while (hreadyout !== 1'b1)
        @(posedge hclk);
      address_cycle = clk_cycles;
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = data;
      @(posedge hclk);
      while (hreadyout !== 1'b1)
        @(posedge hclk);
      read_data = hrdata;
      if (hresp !== 1'b0) begin
        $display("GATE_SDF FAIL (hresp %b at address %h)", hresp, address);
        $finish;
      end
    end
  endtask

  integer command_cycle;
  integer done_cycle;
  reg [31:0] status;
  reg [31:0] result;

  initial begin
    #2;
    if (bist_test) begin
      // both resets past their minimum of four hclk cycles
      rst_n = 1'b0;
      hresetn = 1'b0;
      repeat (8) @(posedge hclk);
      @(negedge hclk);
      hresetn = 1'b1;
      #3.1;
      rst_n = 1'b1;
      repeat (30) @(posedge clk);

      bus_transfer(1'b0, 12'h000, 32'd0);
      if (read_data !== 32'h5A43_0100) begin
        $display("GATE_SDF FAIL (ID reads %h)", read_data);
        $finish;
      end

      // Cycles count between the address phases of the command and of the
      // first read that shows BIST done.
      bus_transfer(1'b1, 12'h008, 32'd4);
      command_cycle = address_cycle;
      status = 32'd0;
      while (status[8] !== 1'b1 && clk_cycles - command_cycle < BIST_LIMIT_CYCLES) begin
        bus_transfer(1'b0, 12'h00C, 32'd0);
        status = read_data;
        done_cycle = address_cycle;
      end
      bus_transfer(1'b0, 12'h01C, 32'd0);
      result = read_data;
      $display("BIST done seen %0d clk cycles after the command: STATUS %h, BIST_RESULT %h",
               done_cycle - command_cycle, status, result);

      if (status[8] !== 1'b1)
        $display("GATE_SDF FAIL (BIST not done after %0d clk cycles)", BIST_LIMIT_CYCLES);
      else if (status[9] !== 1'b0 || result[3:0] !== 4'd0)
        $display("GATE_SDF FAIL (BIST failed, groups %b)", result[3:0]);
      else if (status[2:0] !== 3'd0)
        $display("GATE_SDF FAIL (phase %0d after BIST)", status[2:0]);
      else if (done_cycle - command_cycle < BIST_EARLIEST_CYCLES || done_cycle - command_cycle > BIST_LATEST_CYCLES)
        $display("GATE_SDF FAIL (BIST done seen after %0d clk cycles, outside %0d to %0d)", done_cycle - command_cycle,
                 BIST_EARLIEST_CYCLES, BIST_LATEST_CYCLES);
      else
        $display("GATE_SDF PASS");
      $finish;
    end
  end

endmodule
