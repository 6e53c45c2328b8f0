// Scan shift bench of the slice

module scan_shift_slice_tb;

  wire       clk;
  wire [3:0] scan_in;
  wire [3:0] scan_out;

  scan_shift_driver #(
    .CHAINS (4)
  ) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Hold the slice in shift mode with every other input idle
  kru_slice dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .slice_index (3'd0),
    .op_valid    (1'b0),
    .op_code     (3'd0),
    .op_dst      (2'd0),
    .op_src      (2'd0),
    .op_keep     (1'b0),
    .op_length   (13'd0),
    .op_scalar   (32'd0),
    .op_hold     (1'b0),
    .ld_data     (64'd0),
    .ld_valid    (1'b0)
  );

endmodule
