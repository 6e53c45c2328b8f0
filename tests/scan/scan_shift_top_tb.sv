// Scan shift bench of the top

module scan_shift_top_tb;

  wire        clk;
  wire [15:0] scan_in;
  wire [15:0] scan_out;

  scan_shift_driver #(
    .CHAINS (16)
  ) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Hold the unit in shift mode with every other input idle
  kru_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ctl_rst_n      (1'b1),
    .cmd_data       (64'd0),
    .cmd_valid      (1'b0),
    .ld_data        (512'd0),
    .ld_valid       (1'b0),
    .st_ready       (1'b0),
    .ret_ready      (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_rready  (1'b0),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
