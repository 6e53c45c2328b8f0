// Collection merge tree

module kru_merge (
  input  wire           clk,
  input  wire           rst_n,
  input  wire [7:0]     acc_valid,
  input  wire [8*64-1:0] acc_data,
  input  wire [8*3-1:0] acc_carry,
  input  wire [8*3-1:0] acc_flags,
  output reg            sum_valid,
  output reg  [63:0]    sum_data,
  output reg            sum_last,
  output reg  [2:0]     sum_flags
);

  genvar c;
  genvar h;

  // Land the slices' beats under their columns
  // The top row's collection registers are about 150 um from the band, which leaves no time for the column adder
  // in the same cycle at 900 MHz, so every beat is registered in the band first.
  reg [7:0]      landed_valid;
  reg [8*64-1:0] landed_data;
  reg [8*3-1:0]  landed_carry;
  reg [8*3-1:0]  landed_flags;

  always @(posedge clk) begin
    if (!rst_n) begin
      landed_valid <= 8'd0;
      landed_flags <= 24'd0;
    end else begin
      landed_valid <= acc_valid;
      landed_flags <= acc_flags;
    end
  end

  always @(posedge clk) begin
    landed_data <= acc_data;
    landed_carry <= acc_carry;
  end

  // Track the segment index of the arriving beat
  reg [3:0] beat;
  reg       beat_first;
  reg       beat_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat <= 4'd0;
      beat_first <= 1'b1;
      beat_last <= 1'b0;
    end else if (landed_valid[0]) begin
      beat <= beat_last ? 4'd0 : beat + 4'd1;
      beat_first <= beat_last;
      beat_last <= beat == 4'd7;
    end
  end

  // Add the two slices of each column
  wire [3:0]    column_valid;
  wire [3:0]    column_first;
  wire [4*64-1:0] column_data;

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_column
      kru_merge_pair u_column (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (landed_valid[c] & landed_valid[c+4]),
        .in_first  (beat_first),
        .a_data    (landed_data[64*c +: 64]),
        .a_carry   (landed_carry[3*c +: 3]),
        .b_data    (landed_data[64*(c+4) +: 64]),
        .b_carry   (landed_carry[3*(c+4) +: 3]),
        .out_valid (column_valid[c]),
        .out_first (column_first[c]),
        .out_data  (column_data[64*c +: 64])
      );
    end
  endgenerate

  // Add the columns of each half
  wire [1:0]    half_valid;
  wire [1:0]    half_first;
  wire [2*64-1:0] half_data;

  generate
    for (h = 0; h < 2; h = h + 1) begin : g_half
      kru_merge_pair u_half (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (column_valid[2*h] & column_valid[2*h+1]),
        .in_first  (column_first[2*h]),
        .a_data    (column_data[128*h +: 64]),
        .a_carry   (3'd0),
        .b_data    (column_data[128*h+64 +: 64]),
        .b_carry   (3'd0),
        .out_valid (half_valid[h]),
        .out_first (half_first[h]),
        .out_data  (half_data[64*h +: 64])
      );
    end
  endgenerate

  // Add the halves at the center
  reg         center_carry;
  wire        center_carry_in = half_first[0] ? 1'b0 : center_carry;
  wire [64:0] center_total = {1'b0, half_data[63:0]} + {1'b0, half_data[127:64]} + {64'd0, center_carry_in};

  wire        center_valid = half_valid[0] & half_valid[1];

  always @(posedge clk) begin
    if (center_valid) begin
      sum_data <= center_total[63:0];
      center_carry <= center_total[64];
    end
  end

  // Delay the flags and the last marker to match the tree
  reg [2:0] flags_column;
  reg [2:0] flags_half;
  reg       last_column;
  reg       last_half;
  wire      last_in = landed_valid[0] & beat_last;
  wire [2:0] flags_in = landed_flags[2:0] | landed_flags[5:3] | landed_flags[8:6] | landed_flags[11:9] | landed_flags[14:12] | landed_flags[17:15] | landed_flags[20:18] | landed_flags[23:21];

  always @(posedge clk) begin
    if (!rst_n) begin
      last_column <= 1'b0;
      last_half <= 1'b0;
      flags_column <= 3'b000;
      flags_half <= 3'b000;
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      sum_flags <= 3'b000;
    end else begin
      last_column <= last_in;
      last_half <= last_column;
      flags_column <= last_in ? flags_in : 3'b000;
      flags_half <= flags_column;
      sum_valid <= center_valid;
      sum_last <= last_half;
      sum_flags <= flags_half;
    end
  end

endmodule
