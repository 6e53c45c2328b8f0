// Slice partition

module kru_slice #(
  parameter LANES = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [3:0]  scan_out,
  input  wire [2:0]  slice_index,
  input  wire        op_valid,
  input  wire [2:0]  op_code,
  input  wire [1:0]  op_dst,
  input  wire [1:0]  op_src,
  input  wire        op_keep,
  input  wire [12:0] op_length,
  input  wire [31:0] op_scalar,
  output wire        op_ready,
  input  wire        op_hold,
  output wire [3:0]  wr_pending,
  input  wire [63:0] ld_data,
  input  wire        ld_valid,
  output wire        ld_ready,
  output wire [63:0] st_data,
  output wire        st_valid,
  output wire        acc_valid,
  output wire [63:0] acc_data,
  output wire [2:0]  acc_carry,
  output wire [2:0]  acc_flags,
  output wire [3:0]  fma_flags
);

  localparam WORD_BITS = (LANES == 2) ? 6 : 7;

  // Tie the scan outputs, because the chains are stitched in the layout
  assign scan_out = 4'd0;

  wire test_enable = scan_en | test_mode;

  // Control to lanes
  wire [1:0]           slot;
  wire                 issue_valid;
  wire                 issue_dot;
  wire [1:0]           issue_position;
  wire [LANES-1:0]     issue_mask;
  wire                 issue_first;
  wire                 issue_last;
  wire                 issue_keep;
  wire [1:0]           issue_vector;
  wire [31:0]          issue_scalar;
  // verilator lint_off UNUSEDSIGNAL
  wire                 operand_a_bank;
  wire                 operand_b_bank;
  // verilator lint_on UNUSEDSIGNAL
  wire                 load_valid;
  wire [1:0]           load_position;
  wire [LANES-1:0]     load_mask;
  wire                 load_first;
  wire                 load_last;
  wire                 load_partial;
  wire [1:0]           load_vector;
  wire [LANES*32-1:0]  load_data;
  wire                 store_buffer;
  wire [1:0]           store_position;
  wire [LANES*32-1:0]  store_element;
  wire                 read_valid;
  wire [WORD_BITS+1:0] read_address;
  wire [1:0]           read_target;
  wire                 lane_enable;
  wire                 acc_enable;

  // Lanes to control and accumulator
  wire [LANES-1:0]     lane_busy;
  wire [1:0]           lane_math_done;
  wire [LANES*4-1:0]   lane_fma_flags;
  wire                 lane_write_last;
  wire                 lane_write_fma;
  wire [1:0]           lane_write_vector;
  wire                 lane_dot_valid;
  wire                 lane_dot_first;
  wire                 lane_dot_last;
  wire                 lane_dot_keep;
  wire [LANES-1:0]     window_valid;
  wire [LANES*128-1:0] window_data;
  wire [LANES*3-1:0]   window_segment;
  wire [LANES-1:0]     window_negative;
  wire [LANES-1:0]     window_nan;
  wire [LANES-1:0]     window_pos_inf;
  wire [LANES-1:0]     window_neg_inf;
  wire                 collect_busy;

  // Lanes to banks
  wire [LANES-1:0]           lane_access_valid;
  wire [LANES-1:0]           lane_access_write;
  wire [LANES*(WORD_BITS+2)-1:0] lane_access_address;
  wire [LANES*2-1:0]         lane_access_target;
  wire [LANES*128-1:0]       lane_write_data;
  wire [LANES*128-1:0]       lane_operand_a;
  wire [LANES*128-1:0]       lane_operand_b;
  wire [LANES*128-1:0]       lane_read_word;
  wire [LANES-1:0]           lane_merge_valid;

  // Banks
  wire [1:0]   bank_access_valid;
  wire [1:0]   bank_access_write;
  wire [15:0]  bank_access_address;
  wire [3:0]   bank_access_target;
  wire [255:0] bank_write_data;
  wire [255:0] bank_operand_a;
  wire [255:0] bank_operand_b;
  wire [255:0] bank_read_word;
  wire [1:0]   bank_merge_valid;

  kru_slice_ctrl #(
    .LANES(LANES),
    .WORD_BITS(WORD_BITS)
  ) u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .slice_index(slice_index),
    .op_valid(op_valid),
    .op_code(op_code),
    .op_dst(op_dst),
    .op_src(op_src),
    .op_keep(op_keep),
    .op_length(op_length),
    .op_scalar(op_scalar),
    .op_ready(op_ready),
    .op_hold(op_hold),
    .wr_pending(wr_pending),
    .ld_data(ld_data),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .st_data(st_data),
    .st_valid(st_valid),
    .fma_flags(fma_flags),
    .slot(slot),
    .issue_valid(issue_valid),
    .issue_dot(issue_dot),
    .issue_position(issue_position),
    .issue_mask(issue_mask),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_keep(issue_keep),
    .issue_vector(issue_vector),
    .issue_scalar(issue_scalar),
    .operand_a_bank(operand_a_bank),
    .operand_b_bank(operand_b_bank),
    .load_valid(load_valid),
    .load_position(load_position),
    .load_mask(load_mask),
    .load_first(load_first),
    .load_last(load_last),
    .load_partial(load_partial),
    .load_vector(load_vector),
    .load_data(load_data),
    .store_buffer(store_buffer),
    .store_position(store_position),
    .store_element(store_element),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_target(read_target),
    .write_last(lane_write_last),
    .write_fma(lane_write_fma),
    .write_vector(lane_write_vector),
    .lane_fma_flags(lane_fma_flags),
    .math_done(lane_math_done),
    .dot_update(lane_dot_valid),
    .lane_busy(|lane_busy),
    .collect_busy(collect_busy),
    .acc_valid(acc_valid),
    .lane_enable(lane_enable),
    .acc_enable(acc_enable)
  );

  // Lane clocks
  wire clk_lane0;

  kru_clock_gate u_gate_lane0 (
    .clk(clk),
    .enable(lane_enable),
    .test_enable(test_enable),
    .gated_clk(clk_lane0)
  );

  kru_lane #(
    .WORD_BITS(WORD_BITS)
  ) u_lane0 (
    .clk(clk_lane0),
    .rst_n(rst_n),
    .slot(slot),
    .issue_valid(issue_valid),
    .issue_dot(issue_dot),
    .issue_position(issue_position),
    .issue_mask(issue_mask[0]),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_keep(issue_keep),
    .issue_vector(issue_vector),
    .issue_scalar(issue_scalar),
    .load_valid(load_valid),
    .load_position(load_position),
    .load_mask(load_mask[0]),
    .load_first(load_first),
    .load_last(load_last),
    .load_partial(load_partial),
    .load_vector(load_vector),
    .load_data(load_data[31:0]),
    .store_buffer(store_buffer),
    .store_position(store_position),
    .store_element(store_element[31:0]),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_target(read_target),
    .operand_a(lane_operand_a[127:0]),
    .operand_b(lane_operand_b[127:0]),
    .read_word(lane_read_word[127:0]),
    .merge_valid(lane_merge_valid[0]),
    .access_valid(lane_access_valid[0]),
    .access_write(lane_access_write[0]),
    .access_address(lane_access_address[WORD_BITS+1:0]),
    .access_target(lane_access_target[1:0]),
    .write_data(lane_write_data[127:0]),
    .dot_valid(lane_dot_valid),
    .dot_first(lane_dot_first),
    .dot_last(lane_dot_last),
    .dot_keep(lane_dot_keep),
    .window_valid(window_valid[0]),
    .window_data(window_data[127:0]),
    .window_segment(window_segment[2:0]),
    .window_negative(window_negative[0]),
    .window_nan(window_nan[0]),
    .window_pos_inf(window_pos_inf[0]),
    .window_neg_inf(window_neg_inf[0]),
    .math_done(lane_math_done),
    .fma_flags(lane_fma_flags[3:0]),
    .write_last(lane_write_last),
    .write_fma(lane_write_fma),
    .write_vector(lane_write_vector),
    .busy(lane_busy[0])
  );

  generate
    if (LANES == 2) begin : g_lane1
      wire clk_lane1;

      kru_clock_gate u_gate_lane1 (
        .clk(clk),
        .enable(lane_enable),
        .test_enable(test_enable),
        .gated_clk(clk_lane1)
      );

      // verilator lint_off PINCONNECTEMPTY
      kru_lane #(
        .WORD_BITS(WORD_BITS)
      ) u_lane1 (
        .clk(clk_lane1),
        .rst_n(rst_n),
        .slot(slot),
        .issue_valid(issue_valid),
        .issue_dot(issue_dot),
        .issue_position(issue_position),
        .issue_mask(issue_mask[LANES-1]),
        .issue_first(issue_first),
        .issue_last(issue_last),
        .issue_keep(issue_keep),
        .issue_vector(issue_vector),
        .issue_scalar(issue_scalar),
        .load_valid(load_valid),
        .load_position(load_position),
        .load_mask(load_mask[LANES-1]),
        .load_first(load_first),
        .load_last(load_last),
        .load_partial(load_partial),
        .load_vector(load_vector),
        .load_data(load_data[LANES*32-1 -: 32]),
        .store_buffer(store_buffer),
        .store_position(store_position),
        .store_element(store_element[LANES*32-1 -: 32]),
        .read_valid(read_valid),
        .read_address(read_address),
        .read_target(read_target),
        .operand_a(lane_operand_a[LANES*128-1 -: 128]),
        .operand_b(lane_operand_b[LANES*128-1 -: 128]),
        .read_word(lane_read_word[LANES*128-1 -: 128]),
        .merge_valid(lane_merge_valid[LANES-1]),
        .access_valid(lane_access_valid[LANES-1]),
        .access_write(lane_access_write[LANES-1]),
        .access_address(lane_access_address[LANES*(WORD_BITS+2)-1 -: WORD_BITS+2]),
        .access_target(lane_access_target[LANES*2-1 -: 2]),
        .write_data(lane_write_data[LANES*128-1 -: 128]),
        .dot_valid(),
        .dot_first(),
        .dot_last(),
        .dot_keep(),
        .window_valid(window_valid[LANES-1]),
        .window_data(window_data[LANES*128-1 -: 128]),
        .window_segment(window_segment[LANES*3-1 -: 3]),
        .window_negative(window_negative[LANES-1]),
        .window_nan(window_nan[LANES-1]),
        .window_pos_inf(window_pos_inf[LANES-1]),
        .window_neg_inf(window_neg_inf[LANES-1]),
        .math_done(),
        .fma_flags(lane_fma_flags[LANES*4-1 -: 4]),
        .write_last(),
        .write_fma(),
        .write_vector(),
        .busy(lane_busy[LANES-1])
      );
      // verilator lint_on PINCONNECTEMPTY

      // Give each lane its own bank
      assign bank_access_valid = lane_access_valid;
      assign bank_access_write = lane_access_write;
      assign bank_access_address = lane_access_address;
      assign bank_access_target = lane_access_target;
      assign bank_write_data = lane_write_data;
      assign lane_operand_a = bank_operand_a;
      assign lane_operand_b = bank_operand_b;
      assign lane_read_word = bank_read_word;
      assign lane_merge_valid = bank_merge_valid;
    end else begin : g_shared
      // Send each word to the bank named by its lowest word bit
      wire       bank_select = lane_access_address[0];
      wire [7:0] bank_address = lane_access_address[WORD_BITS+1:1];

      assign bank_access_valid = {lane_access_valid[0] & bank_select, lane_access_valid[0] & ~bank_select};
      assign bank_access_write = {2{lane_access_write[0]}};
      assign bank_access_address = {2{bank_address}};
      assign bank_access_target = {2{lane_access_target[1:0]}};
      assign bank_write_data = {2{lane_write_data[127:0]}};
      assign lane_operand_a = operand_a_bank ? bank_operand_a[255:128] : bank_operand_a[127:0];
      assign lane_operand_b = operand_b_bank ? bank_operand_b[255:128] : bank_operand_b[127:0];
      assign lane_read_word = bank_merge_valid[1] ? bank_read_word[255:128] : bank_read_word[127:0];
      assign lane_merge_valid = |bank_merge_valid;
    end
  endgenerate

  kru_bank u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .access_valid(bank_access_valid[0]),
    .access_write(bank_access_write[0]),
    .access_address(bank_access_address[7:0]),
    .access_target(bank_access_target[1:0]),
    .write_data(bank_write_data[127:0]),
    .operand_a(bank_operand_a[127:0]),
    .operand_b(bank_operand_b[127:0]),
    .read_word(bank_read_word[127:0]),
    .merge_valid(bank_merge_valid[0])
  );

  kru_bank u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .access_valid(bank_access_valid[1]),
    .access_write(bank_access_write[1]),
    .access_address(bank_access_address[15:8]),
    .access_target(bank_access_target[3:2]),
    .write_data(bank_write_data[255:128]),
    .operand_a(bank_operand_a[255:128]),
    .operand_b(bank_operand_b[255:128]),
    .read_word(bank_read_word[255:128]),
    .merge_valid(bank_merge_valid[1])
  );

  // Superaccumulator
  wire clk_acc;

  kru_clock_gate u_gate_acc (
    .clk(clk),
    .enable(acc_enable),
    .test_enable(test_enable),
    .gated_clk(clk_acc)
  );

  kru_superacc #(
    .LANES(LANES)
  ) u_acc (
    .clk(clk_acc),
    .rst_n(rst_n),
    .upd_valid(lane_dot_valid),
    .upd_first(lane_dot_first),
    .upd_keep(lane_dot_keep),
    .upd_last(lane_dot_last),
    .win_valid(window_valid),
    .win_data(window_data),
    .win_segment(window_segment),
    .win_negative(window_negative),
    .win_nan(window_nan),
    .win_pos_inf(window_pos_inf),
    .win_neg_inf(window_neg_inf),
    .acc_valid(acc_valid),
    .acc_data(acc_data),
    .acc_carry(acc_carry),
    .acc_flags(acc_flags),
    .collect_busy(collect_busy)
  );

endmodule
