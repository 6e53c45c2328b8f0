// Segment superaccumulator

module kru_superacc #(
  parameter LANES = 2
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 upd_valid,
  input  wire                 upd_first,
  input  wire                 upd_keep,
  input  wire                 upd_last,
  input  wire [LANES-1:0]     win_valid,
  input  wire [LANES*128-1:0] win_data,
  input  wire [LANES*3-1:0]   win_segment,
  input  wire [LANES-1:0]     win_negative,
  input  wire [LANES-1:0]     win_nan,
  input  wire [LANES-1:0]     win_pos_inf,
  input  wire [LANES-1:0]     win_neg_inf,
  output reg                  acc_valid,
  output reg  [63:0]          acc_data,
  output reg  [2:0]           acc_carry,
  output reg  [2:0]           acc_flags,
  output wire                 collect_busy
);

  localparam SEGMENTS = 9;

  genvar k;
  genvar l;

  // Live accumulator
  // A segment adds at most three 64-bit words and a carry of at most 3, so its
  // carry out never exceeds 3 and is kept in two bits.
  reg [SEGMENTS*64-1:0]     live_segment;
  reg [(SEGMENTS-1)*2-1:0]  live_carry;
  reg [2:0]                 live_flags;

  // Collection register above segment 0, which is acc_data
  reg [(SEGMENTS-1)*64-1:0] held_segment;
  reg [(SEGMENTS-2)*2-1:0]  held_carry;
  reg [2:0]                 held_flags;
  reg                       snapshot;
  reg [3:0]                 beat;

  // Reset clears the live sum through the operand gates below, so that no reset
  // term follows the segment adders on the update path.
  wire clear = ~rst_n | (upd_first & ~upd_keep);
  wire load = ~rst_n | upd_valid;

  // Decode each lane's target segments
  wire [LANES*SEGMENTS-1:0] low_select;
  wire [LANES*SEGMENTS-1:0] high_select;
  wire [LANES*SEGMENTS-1:0] extend_select;
  wire [2:0]                lane_flags [0:LANES-1];

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      wire       present = rst_n & win_valid[l];
      wire [2:0] index = win_segment[3*l +: 3];
      wire [SEGMENTS-1:0] position = {{(SEGMENTS-1){1'b0}}, 1'b1} << index;

      // Mask after the shift, so an unknown index of an empty lane stays out of the sum in four-state simulation
      wire [SEGMENTS-1:0] low = position & {SEGMENTS{present}};

      assign low_select[SEGMENTS*l +: SEGMENTS] = low;
      assign high_select[SEGMENTS*l +: SEGMENTS] = {low[SEGMENTS-2:0], 1'b0};

      // Extend the sign over every segment above the window
      for (k = 0; k < SEGMENTS; k = k + 1) begin : g_extend
        if (k < 2) begin : g_none
          assign extend_select[SEGMENTS*l+k] = 1'b0;
        end else begin : g_above
          assign extend_select[SEGMENTS*l+k] = win_negative[l] & (|low[k-2:0]);
        end
      end

      assign lane_flags[l] = {win_neg_inf[l], win_pos_inf[l], win_nan[l]} & {3{rst_n}};
    end
  endgenerate

  // Update every segment
  wire [SEGMENTS*64-1:0]    next_segment;
  wire [(SEGMENTS-1)*2-1:0] next_carry;

  generate
    for (k = 0; k < SEGMENTS; k = k + 1) begin : g_segment
      wire [65:0] own = clear ? 66'd0 : {2'b00, live_segment[64*k +: 64]};
      wire [65:0] carry_in;
      wire [65:0] lane_sum;
      wire [65:0] total;
      wire [63:0] part [0:LANES-1];

      for (l = 0; l < LANES; l = l + 1) begin : g_part
        wire low_hit = low_select[SEGMENTS*l+k];
        wire high_hit = high_select[SEGMENTS*l+k];
        wire extend_hit = extend_select[SEGMENTS*l+k];
        wire [63:0] low_half = win_data[128*l +: 64];
        wire [63:0] high_half = win_data[128*l+64 +: 64];

        assign part[l] = ({64{low_hit}} & low_half) | ({64{high_hit}} & high_half) | {64{extend_hit}};
      end

      if (k == 0) begin : g_bottom
        assign carry_in = 66'd0;
      end else begin : g_carry
        assign carry_in = clear ? 66'd0 : {64'd0, live_carry[2*(k-1) +: 2]};
      end

      if (LANES == 2) begin : g_two
        assign lane_sum = {2'b00, part[0]} + {2'b00, part[1]};
      end else begin : g_one
        assign lane_sum = {2'b00, part[0]};
      end

      // Keep the low 64 bits and defer the rest
      assign total = own + lane_sum + carry_in;
      assign next_segment[64*k +: 64] = total[63:0];

      // Discard the carry out of the top segment
      if (k < SEGMENTS - 1) begin : g_defer
        assign next_carry[2*k +: 2] = total[65:64];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (load) begin
      live_segment <= next_segment;
      live_carry <= next_carry;
    end
  end

  // Collect the special-value flags
  reg [2:0] new_flags;

  always @(*) begin : flags
    integer i;

    new_flags = 3'b000;
    for (i = 0; i < LANES; i = i + 1) begin
      new_flags = new_flags | lane_flags[i];
    end
  end

  always @(posedge clk) begin
    if (load) begin
      live_flags <= (clear ? 3'b000 : live_flags) | new_flags;
    end
  end

  // Take the snapshot in the cycle after the last update
  always @(posedge clk) begin
    if (!rst_n) begin
      snapshot <= 1'b0;
    end else begin
      snapshot <= upd_valid & upd_last;
    end
  end

  // Count the collection beats
  wire final_beat = beat == 4'd8;

  assign collect_busy = acc_valid & ~final_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      beat <= 4'd0;
    end else if (snapshot) begin
      acc_valid <= 1'b1;
      beat <= 4'd0;
    end else if (acc_valid) begin
      acc_valid <= ~final_beat;
      beat <= final_beat ? 4'd0 : beat + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      acc_flags <= 3'b000;
    end else if (acc_valid && beat == 4'd7) begin
      acc_flags <= held_flags;
    end else begin
      acc_flags <= 3'b000;
    end
  end

  // Load or shift the collection register
  always @(posedge clk) begin
    if (snapshot) begin
      acc_data <= live_segment[63:0];
      acc_carry <= {1'b0, live_carry[1:0]};
      held_segment <= live_segment[SEGMENTS*64-1:64];
      held_carry <= live_carry[(SEGMENTS-1)*2-1:2];
      held_flags <= live_flags;
    end else if (acc_valid) begin
      acc_data <= held_segment[63:0];
      acc_carry <= {1'b0, held_carry[1:0]};
      held_segment <= held_segment >> 64;
      held_carry <= held_carry >> 2;
    end
  end

endmodule
