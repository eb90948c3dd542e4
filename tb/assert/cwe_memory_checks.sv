// Read data of the memory wrappers, held from each read until the next one
`timescale 1ns/1ps

module cwe_read_hold_check (
  input logic        clock,
  input logic        enable,
  input logic        write,
  input logic        bist_enable,
  input logic        bist_enable_memory,
  input logic        bist_read,
  input logic [63:0] read_data
);

  logic        read_next = 1'b0;
  logic [63:0] held_data = '0;
  bit          armed = 1'b0;
  int          failures = 0;

  // Read at the falling edge, where the pins for the next rising edge and the
  // output of the last one have settled. A write must leave the output as it
  // was, which also rules out a write-through at the macro.
  always @(negedge clock) begin
    if (armed && !read_next && read_data != held_data) begin
      failures++;
      if (failures <= 4)
        zeballos_cwe_tb.fail($sformatf("%m: read data changed with no read: %h, held %h", read_data, held_data));
    end
    read_next = bist_enable ? bist_enable_memory && bist_read : enable && !write;
    held_data = read_data;
    armed = 1'b1;
  end

endmodule

// Names resolve upwards into the zeballos_cwe instance that this module is
// bound into, and a bank is reached by its instance name, so a case may swap
// a bank's module.
module cwe_memory_checks (
  input logic clk
);

  // tile banks
  cwe_read_hold_check tile_bank_0 (
    .clock             (clk),
    .enable            (tile_store.tile_bank_0.enable),
    .write             (tile_store.tile_bank_0.write),
    .bist_enable       (tile_store.tile_bank_0.bist_enable),
    .bist_enable_memory(tile_store.tile_bank_0.bist_enable_memory),
    .bist_read         (tile_store.tile_bank_0.bist_read),
    .read_data         (tile_store.tile_bank_0.read_data)
  );

  cwe_read_hold_check tile_bank_1 (
    .clock             (clk),
    .enable            (tile_store.tile_bank_1.enable),
    .write             (tile_store.tile_bank_1.write),
    .bist_enable       (tile_store.tile_bank_1.bist_enable),
    .bist_enable_memory(tile_store.tile_bank_1.bist_enable_memory),
    .bist_read         (tile_store.tile_bank_1.bist_read),
    .read_data         (tile_store.tile_bank_1.read_data)
  );

  cwe_read_hold_check tile_bank_2 (
    .clock             (clk),
    .enable            (tile_store.tile_bank_2.enable),
    .write             (tile_store.tile_bank_2.write),
    .bist_enable       (tile_store.tile_bank_2.bist_enable),
    .bist_enable_memory(tile_store.tile_bank_2.bist_enable_memory),
    .bist_read         (tile_store.tile_bank_2.bist_read),
    .read_data         (tile_store.tile_bank_2.read_data)
  );

  cwe_read_hold_check tile_bank_3 (
    .clock             (clk),
    .enable            (tile_store.tile_bank_3.enable),
    .write             (tile_store.tile_bank_3.write),
    .bist_enable       (tile_store.tile_bank_3.bist_enable),
    .bist_enable_memory(tile_store.tile_bank_3.bist_enable_memory),
    .bist_read         (tile_store.tile_bank_3.bist_read),
    .read_data         (tile_store.tile_bank_3.read_data)
  );

  cwe_read_hold_check tile_bank_4 (
    .clock             (clk),
    .enable            (tile_store.tile_bank_4.enable),
    .write             (tile_store.tile_bank_4.write),
    .bist_enable       (tile_store.tile_bank_4.bist_enable),
    .bist_enable_memory(tile_store.tile_bank_4.bist_enable_memory),
    .bist_read         (tile_store.tile_bank_4.bist_read),
    .read_data         (tile_store.tile_bank_4.read_data)
  );

  cwe_read_hold_check tile_bank_5 (
    .clock             (clk),
    .enable            (tile_store.tile_bank_5.enable),
    .write             (tile_store.tile_bank_5.write),
    .bist_enable       (tile_store.tile_bank_5.bist_enable),
    .bist_enable_memory(tile_store.tile_bank_5.bist_enable_memory),
    .bist_read         (tile_store.tile_bank_5.bist_read),
    .read_data         (tile_store.tile_bank_5.read_data)
  );

  cwe_read_hold_check tile_bank_6 (
    .clock             (clk),
    .enable            (tile_store.tile_bank_6.enable),
    .write             (tile_store.tile_bank_6.write),
    .bist_enable       (tile_store.tile_bank_6.bist_enable),
    .bist_enable_memory(tile_store.tile_bank_6.bist_enable_memory),
    .bist_read         (tile_store.tile_bank_6.bist_read),
    .read_data         (tile_store.tile_bank_6.read_data)
  );

  cwe_read_hold_check tile_bank_7 (
    .clock             (clk),
    .enable            (tile_store.tile_bank_7.enable),
    .write             (tile_store.tile_bank_7.write),
    .bist_enable       (tile_store.tile_bank_7.bist_enable),
    .bist_enable_memory(tile_store.tile_bank_7.bist_enable_memory),
    .bist_read         (tile_store.tile_bank_7.bist_read),
    .read_data         (tile_store.tile_bank_7.read_data)
  );

  // covariance and inverse banks
  cwe_read_hold_check cov_bank_0 (
    .clock             (clk),
    .enable            (lane_0.cov_bank.enable),
    .write             (lane_0.cov_bank.write),
    .bist_enable       (lane_0.cov_bank.bist_enable),
    .bist_enable_memory(lane_0.cov_bank.bist_enable_memory),
    .bist_read         (lane_0.cov_bank.bist_read),
    .read_data         (lane_0.cov_bank.read_data)
  );

  cwe_read_hold_check inv_bank_0 (
    .clock             (clk),
    .enable            (lane_0.inv_bank.enable),
    .write             (lane_0.inv_bank.write),
    .bist_enable       (lane_0.inv_bank.bist_enable),
    .bist_enable_memory(lane_0.inv_bank.bist_enable_memory),
    .bist_read         (lane_0.inv_bank.bist_read),
    .read_data         (lane_0.inv_bank.read_data)
  );

  cwe_read_hold_check cov_bank_1 (
    .clock             (clk),
    .enable            (lane_1.cov_bank.enable),
    .write             (lane_1.cov_bank.write),
    .bist_enable       (lane_1.cov_bank.bist_enable),
    .bist_enable_memory(lane_1.cov_bank.bist_enable_memory),
    .bist_read         (lane_1.cov_bank.bist_read),
    .read_data         (lane_1.cov_bank.read_data)
  );

  cwe_read_hold_check inv_bank_1 (
    .clock             (clk),
    .enable            (lane_1.inv_bank.enable),
    .write             (lane_1.inv_bank.write),
    .bist_enable       (lane_1.inv_bank.bist_enable),
    .bist_enable_memory(lane_1.inv_bank.bist_enable_memory),
    .bist_read         (lane_1.inv_bank.bist_read),
    .read_data         (lane_1.inv_bank.read_data)
  );

  cwe_read_hold_check cov_bank_2 (
    .clock             (clk),
    .enable            (lane_2.cov_bank.enable),
    .write             (lane_2.cov_bank.write),
    .bist_enable       (lane_2.cov_bank.bist_enable),
    .bist_enable_memory(lane_2.cov_bank.bist_enable_memory),
    .bist_read         (lane_2.cov_bank.bist_read),
    .read_data         (lane_2.cov_bank.read_data)
  );

  cwe_read_hold_check inv_bank_2 (
    .clock             (clk),
    .enable            (lane_2.inv_bank.enable),
    .write             (lane_2.inv_bank.write),
    .bist_enable       (lane_2.inv_bank.bist_enable),
    .bist_enable_memory(lane_2.inv_bank.bist_enable_memory),
    .bist_read         (lane_2.inv_bank.bist_read),
    .read_data         (lane_2.inv_bank.read_data)
  );

  cwe_read_hold_check cov_bank_3 (
    .clock             (clk),
    .enable            (lane_3.cov_bank.enable),
    .write             (lane_3.cov_bank.write),
    .bist_enable       (lane_3.cov_bank.bist_enable),
    .bist_enable_memory(lane_3.cov_bank.bist_enable_memory),
    .bist_read         (lane_3.cov_bank.bist_read),
    .read_data         (lane_3.cov_bank.read_data)
  );

  cwe_read_hold_check inv_bank_3 (
    .clock             (clk),
    .enable            (lane_3.inv_bank.enable),
    .write             (lane_3.inv_bank.write),
    .bist_enable       (lane_3.inv_bank.bist_enable),
    .bist_enable_memory(lane_3.inv_bank.bist_enable_memory),
    .bist_read         (lane_3.inv_bank.bist_read),
    .read_data         (lane_3.inv_bank.read_data)
  );

endmodule

bind zeballos_cwe cwe_memory_checks memory_checks (
  .clk(clk)
);
