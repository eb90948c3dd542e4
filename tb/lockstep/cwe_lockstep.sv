// Lockstep comparison of the gated design against a twin with every region
// gate held open, bound into the testbench
`timescale 1ns/1ps

module cwe_lockstep;

  // Names below resolve upwards into zeballos_cwe_tb, whose dut is the gated design

  wire [9:0]   scan_out;
  wire         smp_ready;
  wire [511:0] wgt_data;
  wire         wgt_valid;
  wire         wgt_factor;
  wire         wgt_last;
  wire         sens_tready;
  wire         hreadyout;
  wire         hresp;
  wire [31:0]  hrdata;
  wire         irq;

  zeballos_cwe #(
    .REGION_GATES(1'b0)
  ) twin (
    .clk(dut.clk),
    .rst_n(dut.rst_n),
    .hclk(dut.hclk),
    .hresetn(dut.hresetn),
    .test_mode(dut.test_mode),
    .scan_en(dut.scan_en),
    .scan_in(dut.scan_in),
    .scan_out(scan_out),
    .smp_data(dut.smp_data),
    .smp_valid(dut.smp_valid),
    .smp_ready(smp_ready),
    .sens_tdata(dut.sens_tdata),
    .sens_tvalid(dut.sens_tvalid),
    .sens_tready(sens_tready),
    .sens_tlast(dut.sens_tlast),
    .wgt_data(wgt_data),
    .wgt_valid(wgt_valid),
    .wgt_ready(dut.wgt_ready),
    .wgt_factor(wgt_factor),
    .wgt_last(wgt_last),
    .hsel(dut.hsel),
    .haddr(dut.haddr),
    .htrans(dut.htrans),
    .hwrite(dut.hwrite),
    .hsize(dut.hsize),
    .hready(dut.hready),
    .hwdata(dut.hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq)
  );

  int port_mismatches = 0;
  int register_mismatches = 0;
  int compared_cycles = 0;

  task automatic port_mismatch(input string name);
    port_mismatches++;
    if (port_mismatches <= 8)
      zeballos_cwe_tb.fail($sformatf("LOCKSTEP port %s differs from the ungated twin", name));
  endtask

  task automatic register_mismatch(input string region, input string name);
    register_mismatches++;
    if (register_mismatches <= 8)
      zeballos_cwe_tb.fail($sformatf("LOCKSTEP %s register %s differs from the ungated twin", region, name));
  endtask

  `include "cwe_region_registers.svh"

  // Every port and every region register, in the middle of every clk cycle
  always @(negedge dut.clk) begin
    compared_cycles++;
    if (dut.scan_out !== scan_out) port_mismatch("scan_out");
    if (dut.smp_ready !== smp_ready) port_mismatch("smp_ready");
    if (dut.wgt_data !== wgt_data) port_mismatch("wgt_data");
    if (dut.wgt_valid !== wgt_valid) port_mismatch("wgt_valid");
    if (dut.wgt_factor !== wgt_factor) port_mismatch("wgt_factor");
    if (dut.wgt_last !== wgt_last) port_mismatch("wgt_last");
    if (dut.sens_tready !== sens_tready) port_mismatch("sens_tready");
    if (dut.irq !== irq) port_mismatch("irq");
    compare_region_registers();
  end

  always @(negedge dut.hclk) begin
    if (dut.hreadyout !== hreadyout) port_mismatch("hreadyout");
    if (dut.hresp !== hresp) port_mismatch("hresp");
    if (dut.hrdata !== hrdata) port_mismatch("hrdata");
  end

  // Region clock pulses of every clk cycle, for the window check after the run.
  // The gated clocks are watched rather than the enable pins, so that a gate
  // held open by its test pin counts as open too.
  logic [9:0] pulsed = '0;
  logic [9:0] pulsed_seen = '0;
  bit pulses_started = 1'b0;
  int open_cycles [10];

  always @(posedge dut.lane_clock[0]) pulsed[0] = 1'b1;
  always @(posedge dut.lane_clock[1]) pulsed[1] = 1'b1;
  always @(posedge dut.lane_clock[2]) pulsed[2] = 1'b1;
  always @(posedge dut.lane_clock[3]) pulsed[3] = 1'b1;
  always @(posedge dut.tile_clock[0]) pulsed[4] = 1'b1;
  always @(posedge dut.tile_clock[1]) pulsed[5] = 1'b1;
  always @(posedge dut.tile_clock[2]) pulsed[6] = 1'b1;
  always @(posedge dut.tile_clock[3]) pulsed[7] = 1'b1;
  always @(posedge dut.pixel_clock) pulsed[8] = 1'b1;
  always @(posedge dut.staging_clock) pulsed[9] = 1'b1;

  localparam string GATE_NAMES [10] = '{"lane_0", "lane_1", "lane_2", "lane_3", "tile_0", "tile_1", "tile_2", "tile_3",
                                        "pixel", "staging"};

  // A change is logged with the time of the clk edge that began the cycle
  always @(negedge dut.clk) begin
    for (int gate = 0; gate < 10; gate++) begin
      if (pulsed[gate])
        open_cycles[gate]++;
      if (!pulses_started || pulsed[gate] !== pulsed_seen[gate])
        $display("REGION %s %0d %0.3f", GATE_NAMES[gate], pulsed[gate], $realtime - zeballos_cwe_tb.clk_period_ns / 2.0);
    end
    pulsed_seen = pulsed;
    pulsed = '0;
    pulses_started = 1'b1;
  end

  final begin
    $display("LOCKSTEP %0d cycles, %0d region registers, %0d port and %0d register mismatches", compared_cycles,
             REGION_REGISTERS, port_mismatches, register_mismatches);
    for (int gate = 0; gate < 10; gate++)
      $display("LOCKSTEP gate %s open %0d of %0d cycles", GATE_NAMES[gate], open_cycles[gate], compared_cycles);
  end

endmodule

bind zeballos_cwe_tb cwe_lockstep lockstep ();
