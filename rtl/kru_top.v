// Bharal-KRU top level

module kru_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ctl_rst_n,
  output wire         ctl_clk_en,

  // Command
  input  wire [63:0]  cmd_data,
  input  wire         cmd_valid,
  output wire         cmd_ready,

  // Load stream
  input  wire [511:0] ld_data,
  input  wire         ld_valid,
  output wire         ld_ready,

  // Store stream
  output wire [511:0] st_data,
  output wire         st_valid,
  input  wire         st_ready,

  // Scalar return
  output wire [63:0]  ret_data,
  output wire         ret_valid,
  input  wire         ret_ready,

  // AXI4-Lite
  input  wire [11:0]  s_axil_awaddr,
  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  output wire [1:0]   s_axil_bresp,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  input  wire [11:0]  s_axil_araddr,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready,

  // Test
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // Test controls
  // The scan chains are stitched in layout, so the scan outputs are tied
  // low here and the scan inputs have no load yet.
  wire        test_enable = test_mode | scan_en;

  assign scan_out = 16'd0;

  // Resets
  wire        core_stable_n;
  wire        core_reset_n;
  wire [1:0]  core_port_open;
  wire [1:0]  core_port_clocked;
  wire        control_stable_n;
  wire        control_reset_n;
  wire        control_port_open;
  wire        control_port_clocked;
  wire        ctl_clk;
  wire        ctl_edge;

  kru_reset_sync #(
    .PORTS (2)
  ) u_core_reset (
    .clk          (clk),
    .release_clk  (clk),
    .reset_in_n   (rst_n),
    .stable_n     (core_stable_n),
    .reset_n      (core_reset_n),
    .port_open    (core_port_open),
    .port_clocked (core_port_clocked)
  );

  kru_reset_sync #(
    .PORTS (1)
  ) u_control_reset (
    .clk          (clk),
    .release_clk  (ctl_clk),
    .reset_in_n   (ctl_rst_n),
    .stable_n     (control_stable_n),
    .reset_n      (control_reset_n),
    .port_open    (control_port_open),
    .port_clocked (control_port_clocked)
  );

  // Control clock
  kru_clock_divider u_clock_divider (
    .clk              (clk),
    .test_enable      (test_enable),
    .core_stable_n    (core_stable_n),
    .control_stable_n (control_stable_n),
    .ctl_clk          (ctl_clk),
    .ctl_edge         (ctl_edge),
    .ctl_clk_en       (ctl_clk_en)
  );

  // Slice buses
  wire         op_valid;
  wire [2:0]   op_code;
  wire [1:0]   op_dst;
  wire [1:0]   op_src;
  wire         op_keep;
  wire [12:0]  op_length;
  wire [31:0]  op_scalar;
  wire         op_hold;
  wire [7:0]   slice_op_ready;
  wire [31:0]  slice_wr_pending;
  wire [511:0] slice_ld_data;
  wire         slice_ld_valid;
  wire [7:0]   slice_ld_ready;
  wire [511:0] slice_st_data;
  wire [7:0]   slice_st_valid;
  wire [7:0]   acc_valid;
  wire [511:0] acc_data;
  wire [23:0]  acc_carry;
  wire [23:0]  acc_flags;
  wire [31:0]  slice_fma_flags;

  // Command unit
  wire         pause;
  wire         load_add;
  wire [8:0]   load_beats;
  wire         store_add;
  wire [8:0]   store_beats;
  wire [6:0]   return_free;
  wire         return_form_room;
  wire         reserve;
  wire         reserve_legal;
  wire         reserve_raw;
  wire         reserve_overflow;
  wire         command_accepted;
  wire         command_illegal;
  wire         chain_overflow;
  wire         command_busy;

  kru_cmd u_cmd (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .port_open        (core_port_open[0]),
    .port_clocked     (core_port_clocked[0]),
    .pause            (pause),
    .cmd_data         (cmd_data),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .op_valid         (op_valid),
    .op_code          (op_code),
    .op_dst           (op_dst),
    .op_src           (op_src),
    .op_keep          (op_keep),
    .op_length        (op_length),
    .op_scalar        (op_scalar),
    .slice_op_ready   (slice_op_ready),
    .slice_wr_pending (slice_wr_pending),
    .load_add         (load_add),
    .load_beats       (load_beats),
    .store_add        (store_add),
    .store_beats      (store_beats),
    .return_free      (return_free),
    .return_form_room (return_form_room),
    .reserve          (reserve),
    .reserve_legal    (reserve_legal),
    .reserve_raw      (reserve_raw),
    .reserve_overflow (reserve_overflow),
    .command_accepted (command_accepted),
    .command_illegal  (command_illegal),
    .chain_overflow   (chain_overflow),
    .busy             (command_busy)
  );

  // Stream band
  wire         load_busy;
  wire         store_busy;

  kru_load_band u_load_band (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .port_open      (core_port_open[1]),
    .port_clocked   (core_port_clocked[1]),
    .ld_data        (ld_data),
    .ld_valid       (ld_valid),
    .ld_ready       (ld_ready),
    .load_add       (load_add),
    .load_beats     (load_beats),
    .slice_ld_data  (slice_ld_data),
    .slice_ld_valid (slice_ld_valid),
    .slice_ld_ready (slice_ld_ready),
    .busy           (load_busy)
  );

  kru_store_band u_store_band (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .port_open      (core_port_open[1]),
    .port_clocked   (core_port_clocked[1]),
    .st_data        (st_data),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .slice_st_data  (slice_st_data),
    .slice_st_valid (slice_st_valid),
    .op_hold        (op_hold),
    .store_add      (store_add),
    .store_beats    (store_beats),
    .busy           (store_busy)
  );

  // Slices
  // Slice s stands in column s & 3, in the bottom row for s < 4.
  kru_slice u_slice0 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (),
    .slice_index (3'd0),
    .op_valid    (op_valid),
    .op_code     (op_code),
    .op_dst      (op_dst),
    .op_src      (op_src),
    .op_keep     (op_keep),
    .op_length   (op_length),
    .op_scalar   (op_scalar),
    .op_ready    (slice_op_ready[0]),
    .op_hold     (op_hold),
    .wr_pending  (slice_wr_pending[3:0]),
    .ld_data     (slice_ld_data[63:0]),
    .ld_valid    (slice_ld_valid),
    .ld_ready    (slice_ld_ready[0]),
    .st_data     (slice_st_data[63:0]),
    .st_valid    (slice_st_valid[0]),
    .acc_valid   (acc_valid[0]),
    .acc_data    (acc_data[63:0]),
    .acc_carry   (acc_carry[2:0]),
    .acc_flags   (acc_flags[2:0]),
    .fma_flags   (slice_fma_flags[3:0])
  );

  kru_slice u_slice1 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (),
    .slice_index (3'd1),
    .op_valid    (op_valid),
    .op_code     (op_code),
    .op_dst      (op_dst),
    .op_src      (op_src),
    .op_keep     (op_keep),
    .op_length   (op_length),
    .op_scalar   (op_scalar),
    .op_ready    (slice_op_ready[1]),
    .op_hold     (op_hold),
    .wr_pending  (slice_wr_pending[7:4]),
    .ld_data     (slice_ld_data[127:64]),
    .ld_valid    (slice_ld_valid),
    .ld_ready    (slice_ld_ready[1]),
    .st_data     (slice_st_data[127:64]),
    .st_valid    (slice_st_valid[1]),
    .acc_valid   (acc_valid[1]),
    .acc_data    (acc_data[127:64]),
    .acc_carry   (acc_carry[5:3]),
    .acc_flags   (acc_flags[5:3]),
    .fma_flags   (slice_fma_flags[7:4])
  );

  kru_slice u_slice2 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (),
    .slice_index (3'd2),
    .op_valid    (op_valid),
    .op_code     (op_code),
    .op_dst      (op_dst),
    .op_src      (op_src),
    .op_keep     (op_keep),
    .op_length   (op_length),
    .op_scalar   (op_scalar),
    .op_ready    (slice_op_ready[2]),
    .op_hold     (op_hold),
    .wr_pending  (slice_wr_pending[11:8]),
    .ld_data     (slice_ld_data[191:128]),
    .ld_valid    (slice_ld_valid),
    .ld_ready    (slice_ld_ready[2]),
    .st_data     (slice_st_data[191:128]),
    .st_valid    (slice_st_valid[2]),
    .acc_valid   (acc_valid[2]),
    .acc_data    (acc_data[191:128]),
    .acc_carry   (acc_carry[8:6]),
    .acc_flags   (acc_flags[8:6]),
    .fma_flags   (slice_fma_flags[11:8])
  );

  kru_slice u_slice3 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (),
    .slice_index (3'd3),
    .op_valid    (op_valid),
    .op_code     (op_code),
    .op_dst      (op_dst),
    .op_src      (op_src),
    .op_keep     (op_keep),
    .op_length   (op_length),
    .op_scalar   (op_scalar),
    .op_ready    (slice_op_ready[3]),
    .op_hold     (op_hold),
    .wr_pending  (slice_wr_pending[15:12]),
    .ld_data     (slice_ld_data[255:192]),
    .ld_valid    (slice_ld_valid),
    .ld_ready    (slice_ld_ready[3]),
    .st_data     (slice_st_data[255:192]),
    .st_valid    (slice_st_valid[3]),
    .acc_valid   (acc_valid[3]),
    .acc_data    (acc_data[255:192]),
    .acc_carry   (acc_carry[11:9]),
    .acc_flags   (acc_flags[11:9]),
    .fma_flags   (slice_fma_flags[15:12])
  );

  kru_slice u_slice4 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (),
    .slice_index (3'd4),
    .op_valid    (op_valid),
    .op_code     (op_code),
    .op_dst      (op_dst),
    .op_src      (op_src),
    .op_keep     (op_keep),
    .op_length   (op_length),
    .op_scalar   (op_scalar),
    .op_ready    (slice_op_ready[4]),
    .op_hold     (op_hold),
    .wr_pending  (slice_wr_pending[19:16]),
    .ld_data     (slice_ld_data[319:256]),
    .ld_valid    (slice_ld_valid),
    .ld_ready    (slice_ld_ready[4]),
    .st_data     (slice_st_data[319:256]),
    .st_valid    (slice_st_valid[4]),
    .acc_valid   (acc_valid[4]),
    .acc_data    (acc_data[319:256]),
    .acc_carry   (acc_carry[14:12]),
    .acc_flags   (acc_flags[14:12]),
    .fma_flags   (slice_fma_flags[19:16])
  );

  kru_slice u_slice5 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (),
    .slice_index (3'd5),
    .op_valid    (op_valid),
    .op_code     (op_code),
    .op_dst      (op_dst),
    .op_src      (op_src),
    .op_keep     (op_keep),
    .op_length   (op_length),
    .op_scalar   (op_scalar),
    .op_ready    (slice_op_ready[5]),
    .op_hold     (op_hold),
    .wr_pending  (slice_wr_pending[23:20]),
    .ld_data     (slice_ld_data[383:320]),
    .ld_valid    (slice_ld_valid),
    .ld_ready    (slice_ld_ready[5]),
    .st_data     (slice_st_data[383:320]),
    .st_valid    (slice_st_valid[5]),
    .acc_valid   (acc_valid[5]),
    .acc_data    (acc_data[383:320]),
    .acc_carry   (acc_carry[17:15]),
    .acc_flags   (acc_flags[17:15]),
    .fma_flags   (slice_fma_flags[23:20])
  );

  kru_slice u_slice6 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (),
    .slice_index (3'd6),
    .op_valid    (op_valid),
    .op_code     (op_code),
    .op_dst      (op_dst),
    .op_src      (op_src),
    .op_keep     (op_keep),
    .op_length   (op_length),
    .op_scalar   (op_scalar),
    .op_ready    (slice_op_ready[6]),
    .op_hold     (op_hold),
    .wr_pending  (slice_wr_pending[27:24]),
    .ld_data     (slice_ld_data[447:384]),
    .ld_valid    (slice_ld_valid),
    .ld_ready    (slice_ld_ready[6]),
    .st_data     (slice_st_data[447:384]),
    .st_valid    (slice_st_valid[6]),
    .acc_valid   (acc_valid[6]),
    .acc_data    (acc_data[447:384]),
    .acc_carry   (acc_carry[20:18]),
    .acc_flags   (acc_flags[20:18]),
    .fma_flags   (slice_fma_flags[27:24])
  );

  kru_slice u_slice7 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (),
    .slice_index (3'd7),
    .op_valid    (op_valid),
    .op_code     (op_code),
    .op_dst      (op_dst),
    .op_src      (op_src),
    .op_keep     (op_keep),
    .op_length   (op_length),
    .op_scalar   (op_scalar),
    .op_ready    (slice_op_ready[7]),
    .op_hold     (op_hold),
    .wr_pending  (slice_wr_pending[31:28]),
    .ld_data     (slice_ld_data[511:448]),
    .ld_valid    (slice_ld_valid),
    .ld_ready    (slice_ld_ready[7]),
    .st_data     (slice_st_data[511:448]),
    .st_valid    (slice_st_valid[7]),
    .acc_valid   (acc_valid[7]),
    .acc_data    (acc_data[511:448]),
    .acc_carry   (acc_carry[23:21]),
    .acc_flags   (acc_flags[23:21]),
    .fma_flags   (slice_fma_flags[31:28])
  );

  // Merge and finisher clock
  // The merge tree and the finisher are clocked while a legal DOT is between
  // issue and its last finisher beat, and throughout reset.
  wire         outstanding;
  wire         dot_clk;

  kru_clock_gate u_dot_gate (
    .clk         (clk),
    .enable      (outstanding | ~core_reset_n),
    .test_enable (test_enable),
    .gated_clk   (dot_clk)
  );

  // Merge and finisher
  wire         sum_valid;
  wire [63:0]  sum_data;
  wire         sum_last;
  wire [2:0]   sum_flags;
  wire         dot_raw;
  wire         dot_overflow;
  wire         dot_legal;
  wire         finish_valid;
  wire [63:0]  finish_data;
  wire         finish_last;

  kru_merge u_merge (
    .clk       (dot_clk),
    .rst_n     (core_reset_n),
    .acc_valid (acc_valid),
    .acc_data  (acc_data),
    .acc_carry (acc_carry),
    .acc_flags (acc_flags),
    .sum_valid (sum_valid),
    .sum_data  (sum_data),
    .sum_last  (sum_last),
    .sum_flags (sum_flags)
  );

  kru_finisher u_finisher (
    .clk          (dot_clk),
    .rst_n        (core_reset_n),
    .sum_valid    (sum_valid),
    .sum_data     (sum_data),
    .sum_last     (sum_last),
    .sum_flags    (sum_flags),
    .dot_raw      (dot_raw),
    .dot_overflow (dot_overflow),
    .ret_valid    (finish_valid),
    .ret_data     (finish_data),
    .ret_last     (finish_last)
  );

  // Return queue
  wire         dot_returned;
  wire         return_busy;

  kru_ret_queue u_ret_queue (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .test_enable      (test_enable),
    .port_open        (core_port_open[0]),
    .port_clocked     (core_port_clocked[0]),
    .ret_data         (ret_data),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .free             (return_free),
    .form_room        (return_form_room),
    .reserve          (reserve),
    .reserve_legal    (reserve_legal),
    .reserve_raw      (reserve_raw),
    .reserve_overflow (reserve_overflow),
    .sum_valid        (sum_valid),
    .sum_last         (sum_last),
    .dot_raw          (dot_raw),
    .dot_overflow     (dot_overflow),
    .dot_legal        (dot_legal),
    .finish_valid     (finish_valid),
    .finish_data      (finish_data),
    .finish_last      (finish_last),
    .dot_returned     (dot_returned),
    .outstanding      (outstanding),
    .busy             (return_busy)
  );

  // Flags and counters
  wire [7:0]   flags;
  wire [7:0]   flags_clear;
  wire [31:0]  command_count;
  wire [31:0]  dot_count;
  wire [31:0]  error_count;
  wire         status_busy;
  wire         core_busy = command_busy | load_busy | store_busy | return_busy | (|slice_wr_pending);

  kru_status u_status (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .ctl_edge         (ctl_edge),
    .command_accepted (command_accepted),
    .command_illegal  (command_illegal),
    .chain_overflow   (chain_overflow),
    .sum_valid        (sum_valid),
    .sum_last         (sum_last),
    .sum_legal        (dot_legal),
    .sum_flags        (sum_flags),
    .slice_fma_flags  (slice_fma_flags),
    .dot_returned     (dot_returned),
    .core_busy        (core_busy),
    .flags_clear      (flags_clear),
    .flags            (flags),
    .command_count    (command_count),
    .dot_count        (dot_count),
    .error_count      (error_count),
    .busy             (status_busy)
  );

  // Register block
  kru_axil_regs u_axil_regs (
    .ctl_clk        (ctl_clk),
    .rst_n          (control_reset_n),
    .port_open      (control_port_open),
    .port_clocked   (control_port_clocked),
    .test_enable    (test_enable),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .core_reset     (~core_reset_n),
    .core_busy      (status_busy),
    .flags          (flags),
    .command_count  (command_count),
    .dot_count      (dot_count),
    .error_count    (error_count),
    .pause          (pause),
    .flags_clear    (flags_clear)
  );

endmodule
