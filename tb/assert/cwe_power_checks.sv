// Gating checks of the assertion run, bound into zeballos_cwe
`timescale 1ns/1ps

module cwe_power_checks (
  input logic       clk,
  input logic       engine_reset_n,
  input logic [2:0] phase,
  input logic       test_mode
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_PRESCAN = 3'd1;

  // Names below resolve upwards into the zeballos_cwe instance that this
  // module is bound into, so they follow the RTL's instance names.

  // effective macro enable
  function automatic logic macro_enabled(input logic enable, input logic bist_select, input logic bist_enable);
    return bist_select ? bist_enable : enable;
  endfunction

  logic [7:0] tile_enable;
  logic [3:0] inverse_enable;

  assign tile_enable[0] = macro_enabled(tile_store.tile_bank_0.memory.A_MEN, tile_store.tile_bank_0.memory.A_BIST_EN,
                                        tile_store.tile_bank_0.memory.A_BIST_MEN);
  assign tile_enable[1] = macro_enabled(tile_store.tile_bank_1.memory.A_MEN, tile_store.tile_bank_1.memory.A_BIST_EN,
                                        tile_store.tile_bank_1.memory.A_BIST_MEN);
  assign tile_enable[2] = macro_enabled(tile_store.tile_bank_2.memory.A_MEN, tile_store.tile_bank_2.memory.A_BIST_EN,
                                        tile_store.tile_bank_2.memory.A_BIST_MEN);
  assign tile_enable[3] = macro_enabled(tile_store.tile_bank_3.memory.A_MEN, tile_store.tile_bank_3.memory.A_BIST_EN,
                                        tile_store.tile_bank_3.memory.A_BIST_MEN);
  assign tile_enable[4] = macro_enabled(tile_store.tile_bank_4.memory.A_MEN, tile_store.tile_bank_4.memory.A_BIST_EN,
                                        tile_store.tile_bank_4.memory.A_BIST_MEN);
  assign tile_enable[5] = macro_enabled(tile_store.tile_bank_5.memory.A_MEN, tile_store.tile_bank_5.memory.A_BIST_EN,
                                        tile_store.tile_bank_5.memory.A_BIST_MEN);
  assign tile_enable[6] = macro_enabled(tile_store.tile_bank_6.memory.A_MEN, tile_store.tile_bank_6.memory.A_BIST_EN,
                                        tile_store.tile_bank_6.memory.A_BIST_MEN);
  assign tile_enable[7] = macro_enabled(tile_store.tile_bank_7.memory.A_MEN, tile_store.tile_bank_7.memory.A_BIST_EN,
                                        tile_store.tile_bank_7.memory.A_BIST_MEN);

  assign inverse_enable[0] = macro_enabled(lane_0.inv_bank.memory.A_MEN, lane_0.inv_bank.memory.A_BIST_EN,
                                           lane_0.inv_bank.memory.A_BIST_MEN);
  assign inverse_enable[1] = macro_enabled(lane_1.inv_bank.memory.A_MEN, lane_1.inv_bank.memory.A_BIST_EN,
                                           lane_1.inv_bank.memory.A_BIST_MEN);
  assign inverse_enable[2] = macro_enabled(lane_2.inv_bank.memory.A_MEN, lane_2.inv_bank.memory.A_BIST_EN,
                                           lane_2.inv_bank.memory.A_BIST_MEN);
  assign inverse_enable[3] = macro_enabled(lane_3.inv_bank.memory.A_MEN, lane_3.inv_bank.memory.A_BIST_EN,
                                           lane_3.inv_bank.memory.A_BIST_MEN);

  // macros off in PRESCAN
  int macro_failures = 0;

  always @(posedge clk) begin
    if (engine_reset_n && phase == PHASE_PRESCAN && (tile_enable != '0 || inverse_enable != '0)) begin
      macro_failures++;
      if (macro_failures <= 4)
        zeballos_cwe_tb.fail($sformatf("macro enabled in PRESCAN: tile banks %b, inverse banks %b", tile_enable,
                                       inverse_enable));
    end
  end

  // operands held while empty
  typedef struct packed {
    logic        zero;
    logic [3:0]  index;
    logic [5:0]  shift;
    logic [17:0] real_part;
    logic [17:0] imag_part;
    logic [17:0] factor_real;
    logic [17:0] factor_imag;
  } operands_t;

  operands_t operands;
  operands_t held_operands = '0;
  bit operands_armed = 1'b0;
  int operand_failures = 0;

  assign operands = '{zero: pixel_norm.operand_zero, index: pixel_norm.operand_index,
                      shift: pixel_norm.operand_shift, real_part: pixel_norm.operand_real,
                      imag_part: pixel_norm.operand_imag, factor_real: pixel_norm.factor_real,
                      factor_imag: pixel_norm.factor_imag};

  // Values are sampled at the edge, before the design's own updates, so a
  // change seen here was loaded at the previous edge, which the state sampled
  // there decided.
  always @(posedge clk) begin
    if (operands_armed && engine_reset_n && operands != held_operands) begin
      operand_failures++;
      if (operand_failures <= 4)
        zeballos_cwe_tb.fail($sformatf("pixel norm operands loaded while empty in phase %0d: %h, held %h",
                                       phase, operands, held_operands));
    end
    operands_armed = engine_reset_n && (phase == PHASE_IDLE || phase == PHASE_PRESCAN)
                     && pixel_norm.buffer_busy == 2'b00 && pixel_norm.finish_state == pixel_norm.FINISH_IDLE;
    held_operands = operands;
  end

  // Region gates, in the order lanes 0 to 3, tile pairs 0 to 3, pixel, staging
  logic [9:0] gate_open;
  logic [9:0] gate_enable;
  logic [9:0] gate_clock;

  assign gate_open = {staging_gate.open_now, pixel_gate.open_now,
                      tile_region[3].region_gate.open_now, tile_region[2].region_gate.open_now,
                      tile_region[1].region_gate.open_now, tile_region[0].region_gate.open_now,
                      lane_region[3].region_gate.open_now, lane_region[2].region_gate.open_now,
                      lane_region[1].region_gate.open_now, lane_region[0].region_gate.open_now};

  assign gate_enable = {staging_gate.gated.gate.enable, pixel_gate.gated.gate.enable,
                        tile_region[3].region_gate.gated.gate.enable, tile_region[2].region_gate.gated.gate.enable,
                        tile_region[1].region_gate.gated.gate.enable, tile_region[0].region_gate.gated.gate.enable,
                        lane_region[3].region_gate.gated.gate.enable, lane_region[2].region_gate.gated.gate.enable,
                        lane_region[1].region_gate.gated.gate.enable, lane_region[0].region_gate.gated.gate.enable};

  assign gate_clock = {staging_gate.region_clock, pixel_gate.region_clock,
                       tile_region[3].region_gate.region_clock, tile_region[2].region_gate.region_clock,
                       tile_region[1].region_gate.region_clock, tile_region[0].region_gate.region_clock,
                       lane_region[3].region_gate.region_clock, lane_region[2].region_gate.region_clock,
                       lane_region[1].region_gate.region_clock, lane_region[0].region_gate.region_clock};

  // enables set in engine reset
  bit reset_check_armed = 1'b0;
  logic engine_reset_before_n = 1'b1;
  int reset_failures = 0;

  // The engine reset sets every enable flip-flop asynchronously, so the flops
  // must read 1 at every edge that sees the reset and at the first edge after
  // it. The very first edge is skipped, because the flops are unknown until
  // the power-up reset has met an edge.
  always @(posedge clk) begin
    if (reset_check_armed && (!engine_reset_n || !engine_reset_before_n) && gate_open != '1) begin
      reset_failures++;
      if (reset_failures <= 4)
        zeballos_cwe_tb.fail($sformatf("region enable flip-flops not set in engine reset: %b", gate_open));
    end
    reset_check_armed = 1'b1;
    engine_reset_before_n = engine_reset_n;
  end

  // region clocks follow their enables
  logic [9:0] enable_at_edge;
  bit clock_check_armed = 1'b0;
  int clock_failures = 0;

  // With test_mode low a region clock must be high in the high phase of
  // exactly those clk cycles whose rising edge found its enable pin high. It
  // is read a quarter period after the edge, where every gate has settled.
  always @(posedge clk) begin
    enable_at_edge = gate_enable;
    #(zeballos_cwe_tb.clk_period_ns / 4.0);
    if (clock_check_armed && !test_mode && gate_clock != enable_at_edge) begin
      clock_failures++;
      if (clock_failures <= 4)
        zeballos_cwe_tb.fail($sformatf("region clocks %b against enables %b with test_mode low", gate_clock,
                                       enable_at_edge));
    end
    clock_check_armed = 1'b1;
  end

endmodule

bind zeballos_cwe cwe_power_checks power_checks (
  .clk(clk),
  .engine_reset_n(engine_reset_n),
  .phase(phase),
  .test_mode(test_mode)
);
