// Scan shift through every chain of the zeballos_cwe netlist
`timescale 1ns/1ps

module zeballos_cwe_scan_tb;

  localparam integer CHAINS = 10;
  localparam integer HCLK_CHAIN = 9;
  localparam integer MAX_CYCLES = 16384;
  localparam real SHIFT_PERIOD_NS = 40.0;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg [9:0] scan_in = 10'd0;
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

  // Both resets stay released, since test_mode bypasses the rst_n
  // synchroniser and would let either pin clear the chains.
  zeballos_cwe dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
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
    .wgt_ready(1'b0),
    .wgt_factor(wgt_factor),
    .wgt_last(wgt_last),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hready(1'b1),
    .hwdata(32'd0),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq)
  );

  // hclk runs a quarter period behind clk, so a flop on the wrong clock
  // shifts at another time than its neighbours
  initial begin
    #(SHIFT_PERIOD_NS / 2.0);
    forever #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(SHIFT_PERIOD_NS * 0.75);
    forever #(SHIFT_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // chain lengths from the netlist trace
  integer length [0:CHAINS-1];
  integer cycles;
  integer longest;
  integer chain;
  integer length_value;
  string length_option;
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

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      random_state[chain] = 32'h1234_5678 + 32'h9E37_79B9 * (chain + 1);
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(length_option, "length%0d=%%d", chain);
      if (!$value$plusargs(length_option, length_value)) begin
        $display("SCAN_SHIFT FAIL (no length for chain %0d)", chain);
        $finish;
      end
      length[chain] = length_value;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (length[chain] > longest)
        longest = length[chain];

    // two chain lengths, so every flop passes a whole chain of random bits
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES || longest < 1) begin
      $display("SCAN_SHIFT FAIL (longest chain %0d is outside 1 to %0d)", longest, MAX_CYCLES / 2 - 8);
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
    $display("shifting %0d cycles at %0.1f ns", cycles, SHIFT_PERIOD_NS);
  end

  // Shift: scan_out is read and the next bit driven at each falling edge.
  integer clk_edges = 0;
  integer hclk_edges = 0;
  integer c;

  always @(negedge clk) begin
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

  always @(negedge hclk) begin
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
    integer k;
    begin
      returns_after = 1;
      for (k = delay - 1; k < cycles && returns_after; k = k + 1)
        if (seen[chain_index * MAX_CYCLES + k] !== sent[chain_index * MAX_CYCLES + k - delay + 1])
          returns_after = 0;
    end
  endfunction

  integer failed = 0;
  integer delay;
  integer found;
  integer first_bad;

  initial begin
    #1;
    wait (clk_edges >= cycles && hclk_edges >= cycles);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1) begin
        failed = failed + 1;
        $display("chain %0d  holds no flop", chain);
      end else if (returns_after(chain, length[chain])) begin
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
      $display("SCAN_SHIFT PASS");
    else if (failed == 1)
      $display("SCAN_SHIFT FAIL (1 chain does not shift)");
    else
      $display("SCAN_SHIFT FAIL (%0d chains do not shift)", failed);
    $finish;
  end

endmodule
