// Four-state check of the zeballos_cwe control outputs and region clocks after reset
`timescale 1ns/1ps

module zeballos_cwe_fourstate_tb;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg [511:0] smp_data = 512'd0;
  reg smp_valid = 1'b0;
  reg [127:0] sens_tdata = 128'd0;
  reg sens_tvalid = 1'b0;
  reg sens_tlast = 1'b0;
  reg wgt_ready = 1'b1;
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

  // +undriven=NAME leaves that input floating, to show that the check can fail
  reg float_rst_n = 1'b0;
  reg float_hresetn = 1'b0;
  reg float_hsel = 1'b0;
  reg float_wgt_ready = 1'b0;
  reg float_test_mode = 1'b0;
  reg [8*16-1:0] undriven_name;

  wire rst_n_pin = float_rst_n ? 1'bz : rst_n;
  wire hresetn_pin = float_hresetn ? 1'bz : hresetn;
  wire hsel_pin = float_hsel ? 1'bz : hsel;
  wire wgt_ready_pin = float_wgt_ready ? 1'bz : wgt_ready;
  wire test_mode_pin = float_test_mode ? 1'bz : 1'b0;

  zeballos_cwe dut (
    .clk(clk),
    .rst_n(rst_n_pin),
    .hclk(hclk),
    .hresetn(hresetn_pin),
    .test_mode(test_mode_pin),
    .scan_en(1'b0),
    .scan_in(10'd0),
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
    .wgt_ready(wgt_ready_pin),
    .wgt_factor(wgt_factor),
    .wgt_last(wgt_last),
    .hsel(hsel_pin),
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

  always #3.675 clk = ~clk;

  initial begin
    #3.3;
    forever #10 hclk = ~hclk;
  end

  // control outputs once both resets have acted
  reg checking = 1'b0;
  integer unknown_count = 0;
  integer checked_edges = 0;

  task report_unknown;
    begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= 10)
        $display("unknown control output at %0.3f ns: smp_ready %b sens_tready %b wgt_valid %b wgt_factor %b wgt_last %b hreadyout %b hresp %b irq %b",
                 $realtime, smp_ready, sens_tready, wgt_valid, wgt_factor, wgt_last, hreadyout, hresp, irq);
    end
  endtask

  always @(posedge clk)
    if (checking) begin
      checked_edges = checked_edges + 1;
      if (^{smp_ready, sens_tready, wgt_valid, wgt_factor, wgt_last} === 1'bx)
        report_unknown;
    end

  always @(posedge hclk)
    if (checking && ^{hreadyout, hresp, irq} === 1'bx)
      report_unknown;

  // Region clocks known from the second clk edge of the engine reset on,
  // sampled in both clock phases. These are nets inside the design.
  integer clk_edges = 0;
  integer region_unknown = 0;
`ifdef GATE_NETLIST
  // The netlist keeps no region clock nets by their RTL names, so the
  // outputs of the region gates themselves are sampled. Copies made by the
  // clock-gate split are not sampled.
  wire [9:0] region_clocks = {
    dut.\staging_gate.gated.gate.gate .GCLK,
    dut.\pixel_gate.gated.gate.gate .GCLK,
    dut.\tile_region[3].region_gate.gated.gate.gate .GCLK,
    dut.\tile_region[2].region_gate.gated.gate.gate .GCLK,
    dut.\tile_region[1].region_gate.gated.gate.gate .GCLK,
    dut.\tile_region[0].region_gate.gated.gate.gate .GCLK,
    dut.\lane_region[3].region_gate.gated.gate.gate .GCLK,
    dut.\lane_region[2].region_gate.gated.gate.gate .GCLK,
    dut.\lane_region[1].region_gate.gated.gate.gate .GCLK,
    dut.\lane_region[0].region_gate.gated.gate.gate .GCLK};
`else
  wire [9:0] region_clocks = {dut.staging_clock, dut.pixel_clock, dut.tile_clock, dut.lane_clock};
`endif

  always @(posedge clk)
    clk_edges = clk_edges + 1;

  always @(clk)
    if (clk_edges >= 2) begin
      #0.5;
      if (^region_clocks === 1'bx) begin
        region_unknown = region_unknown + 1;
        if (region_unknown <= 10)
          $display("unknown region clock at %0.3f ns: %b", $realtime, region_clocks);
      end
    end

  // one AHB-Lite transfer, address phase then data phase
  task bus_transfer(input write, input [11:0] address, input [31:0] data);
    begin
      @(posedge hclk);
      hsel <= 1'b1;
      haddr <= address;
      htrans <= 2'b10;
      hwrite <= write;
      @(posedge hclk);
      while (hreadyout !== 1'b1)
        @(posedge hclk);
      hsel <= 1'b0;
      htrans <= 2'b00;
      hwdata <= data;
      @(posedge hclk);
      while (hreadyout !== 1'b1)
        @(posedge hclk);
    end
  endtask

  initial begin
    undriven_name = "";
    if ($value$plusargs("undriven=%s", undriven_name)) begin
      float_rst_n = (undriven_name == "rst_n");
      float_hresetn = (undriven_name == "hresetn");
      float_hsel = (undriven_name == "hsel");
      float_wgt_ready = (undriven_name == "wgt_ready");
      float_test_mode = (undriven_name == "test_mode");
      $display("input %0s left undriven", undriven_name);
    end

    // both resets well past their minimum lengths
    repeat (10) @(posedge hclk);
    hresetn <= 1'b1;
    #17.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;

    // a read, a PRESCAN command and two vectors
    repeat (20) @(posedge clk);
    bus_transfer(1'b0, 12'h000, 32'd0);
    bus_transfer(1'b1, 12'h008, 32'd1);
    @(posedge clk);
    smp_data <= {16{32'h0123_4567}};
    smp_valid <= 1'b1;
    repeat (200) @(posedge clk);
    smp_valid <= 1'b0;
    repeat (100) @(posedge clk);

    if (unknown_count == 0 && region_unknown == 0 && checked_edges > 300)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL (%0d unknown samples, %0d unknown region clock samples)", unknown_count,
               region_unknown);
    $finish;
  end

  initial begin
    #20000;
    $display("FOURSTATE FAIL (time limit)");
    $finish;
  end

endmodule
