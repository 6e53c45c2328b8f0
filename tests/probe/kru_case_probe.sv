// Case bench probe
`timescale 1ns/1ps

module kru_case_probe (
  input wire        clk,
  input int         bench_cycle,
  input wire [63:0] cmd_data,
  input wire        cmd_valid,
  input wire        cmd_ready,
  input wire [63:0] ret_data,
  input wire        ret_valid,
  input wire        ret_ready,
  input wire        bank_enable,
  input wire        bank_write
);

  // Take the testbench's cycle number between edges
  // The testbench counts its cycles on the rising edge, so the number is read on the falling edge, where it is
  // settled, and names at the next rising edge the cycle that this edge ends.
  int cycle_now = 0;

  always @(negedge clk) begin
    cycle_now = bench_cycle;
  end

  // Record the ports and the bank on each rising edge
  // A macro samples its address at the end of the cycle in which its enable is high, and its word is read in the
  // next cycle, so a read is recorded one cycle after the enable.
  always @(posedge clk) begin
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1)
      $display("PROBE command %0d %016h", cycle_now, cmd_data);
    if (bank_enable === 1'b1 && bank_write === 1'b0)
      $display("PROBE read %0d", cycle_now + 1);
    if (ret_valid === 1'b1)
      $display("PROBE return %0d %b %016h", cycle_now, ret_ready, ret_data);
  end

endmodule

// Watch lane bank 0 of slice 0, since the slices run in lockstep
bind kru_top_tb kru_case_probe u_case_probe (
  .clk         (clk),
  .bench_cycle (cycle),
  .cmd_data    (cmd_data),
  .cmd_valid   (cmd_valid),
  .cmd_ready   (cmd_ready),
  .ret_data    (ret_data),
  .ret_valid   (ret_valid),
  .ret_ready   (ret_ready),
  .bank_enable (dut.u_slice0.u_bank0.enable_d0 | dut.u_slice0.u_bank0.enable_d1),
  .bank_write  (dut.u_slice0.u_bank0.write_enable)
);
