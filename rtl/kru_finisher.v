// Dot-product finisher

module kru_finisher (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sum_valid,
  input  wire [63:0] sum_data,
  input  wire        sum_last,
  input  wire [2:0]  sum_flags,
  input  wire        dot_raw,
  input  wire        dot_overflow,
  output reg         ret_valid,
  output reg  [63:0] ret_data,
  output reg         ret_last
);

  localparam [63:0] CANONICAL_NAN = 64'h7FF8000000000000;
  localparam [63:0] PLUS_INFINITY = 64'h7FF0000000000000;
  localparam [63:0] MINUS_INFINITY = 64'hFFF0000000000000;
  localparam [10:0] EXPONENT_BASE = 11'd789;

  // Segment tracking
  reg  [3:0]  beat;
  reg  [63:0] previous;
  reg         lower_nonzero;
  reg  [63:0] positive_high;
  reg  [63:0] positive_low;
  reg  [3:0]  positive_index;
  reg         positive_sticky;
  reg  [63:0] negative_high;
  reg  [63:0] negative_low;
  reg  [3:0]  negative_index;
  reg         negative_sticky;
  reg         tracked_valid;
  reg         tracked_sign;
  reg  [2:0]  tracked_flags;
  reg         tracked_raw;
  reg         tracked_overflow;

  wire        first_beat = beat == 4'd0;
  wire [63:0] below = first_beat ? 64'd0 : previous;
  wire        below_sticky = ~first_beat & lower_nonzero;
  wire        take_positive = first_beat | (|sum_data);
  wire        take_negative = first_beat | ~(&sum_data);

  always @(posedge clk) begin
    if (!rst_n) begin
      beat <= 4'd0;
      tracked_valid <= 1'b0;
    end else begin
      tracked_valid <= sum_valid & sum_last;
      if (sum_valid) begin
        beat <= sum_last ? 4'd0 : beat + 4'd1;
      end
    end
  end

  // Keep the highest segment that is not a sign extension, for either sign,
  // with the segment below it and the sticky bit of everything lower.
  always @(posedge clk) begin
    if (sum_valid) begin
      previous <= sum_data;
      lower_nonzero <= below_sticky | (|below);
      if (take_positive) begin
        positive_high <= sum_data;
        positive_low <= below;
        positive_index <= beat;
        positive_sticky <= below_sticky;
      end
      if (take_negative) begin
        negative_high <= sum_data;
        negative_low <= below;
        negative_index <= beat;
        negative_sticky <= below_sticky;
      end
    end
  end

  always @(posedge clk) begin
    if (sum_valid & sum_last) begin
      tracked_sign <= sum_data[63];
      tracked_flags <= sum_flags;
      tracked_raw <= dot_raw;
      tracked_overflow <= dot_overflow;
    end
  end

  // Take the magnitude of the two candidate segments
  // A negative sum is inverted, and the +1 of its two's complement enters here
  // only when every bit below the window is zero, because otherwise it is
  // absorbed by the lower bits. The candidates are read in the cycle after the
  // last segment, because the first segment of the next DOT may reload them at
  // the end of that cycle.
  reg          magnitude_valid;
  reg  [128:0] magnitude;
  reg  [3:0]   magnitude_index;
  reg          magnitude_sticky;
  reg          magnitude_sign;
  reg  [2:0]   magnitude_flags;
  reg          magnitude_raw;
  reg          magnitude_overflow;

  wire [63:0]  chosen_high = tracked_sign ? ~negative_high : positive_high;
  wire [63:0]  chosen_low = tracked_sign ? ~negative_low : positive_low;
  wire         chosen_sticky = tracked_sign ? negative_sticky : positive_sticky;
  wire [3:0]   chosen_index = tracked_sign ? negative_index : positive_index;
  wire [128:0] chosen_magnitude = {1'b0, chosen_high, chosen_low} + {128'd0, tracked_sign & ~chosen_sticky};

  always @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= tracked_valid;
    end
  end

  always @(posedge clk) begin
    if (tracked_valid) begin
      magnitude <= chosen_magnitude;
      magnitude_index <= chosen_index;
      magnitude_sticky <= chosen_sticky;
      magnitude_sign <= tracked_sign;
      magnitude_flags <= tracked_flags;
      magnitude_raw <= tracked_raw;
      magnitude_overflow <= tracked_overflow;
    end
  end

  // Count the leading zeros
  // The leading one lies in bits 128 to 64, and the window is zero only for a
  // zero sum.
  reg          count_valid;
  reg  [128:0] count_magnitude;
  reg  [6:0]   count_shift;
  reg          count_zero;
  reg  [3:0]   count_index;
  reg          count_sticky;
  reg          count_sign;
  reg  [2:0]   count_flags;
  reg          count_raw;
  reg          count_overflow;

  wire [6:0]   leading_zeros;
  wire         upper_zero;

  kru_lzc #(
    .WIDTH       (65),
    .COUNT_WIDTH (7)
  ) u_count (
    .value (magnitude[128:64]),
    .count (leading_zeros),
    .zero  (upper_zero)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= magnitude_valid;
    end
  end

  always @(posedge clk) begin
    if (magnitude_valid) begin
      count_magnitude <= magnitude;
      count_shift <= leading_zeros;
      count_zero <= upper_zero;
      count_index <= magnitude_index;
      count_sticky <= magnitude_sticky;
      count_sign <= magnitude_sign;
      count_flags <= magnitude_flags;
      count_raw <= magnitude_raw;
      count_overflow <= magnitude_overflow;
    end
  end

  // Normalize to a leading one at bit 128
  // Bit 128 of the window weighs 2^(64*index - 234), so the biased exponent is
  // 789 + 64*index - shift.
  reg          round_valid;
  reg  [51:0]  round_fraction;
  reg          round_guard;
  reg          round_sticky;
  reg  [10:0]  round_exponent;
  reg          round_zero;
  reg          round_sign;
  reg  [2:0]   round_flags;
  reg          round_raw;
  reg          round_overflow;

  wire [128:0] normalized = count_magnitude << count_shift;
  wire [10:0]  exponent = EXPONENT_BASE + {1'b0, count_index, 6'd0} - {4'd0, count_shift};

  always @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= count_valid;
    end
  end

  always @(posedge clk) begin
    if (count_valid) begin
      round_fraction <= normalized[127:76];
      round_guard <= normalized[75];
      round_sticky <= count_sticky | (|normalized[74:0]);
      round_exponent <= exponent;
      round_zero <= count_zero;
      round_sign <= count_sign;
      round_flags <= count_flags;
      round_raw <= count_raw;
      round_overflow <= count_overflow;
    end
  end

  // Round to nearest even and pick the result
  // A carry out of the fraction increments the exponent, which is the
  // correct result when the mantissa rounds up to the next power of two.
  wire        round_up = round_guard & (round_sticky | round_fraction[0]);
  wire [62:0] rounded = {round_exponent, round_fraction} + {62'd0, round_up};
  wire        invalid = round_flags[0] | (round_flags[1] & round_flags[2]);
  reg  [63:0] result;

  always @(*) begin
    if (invalid) begin
      result = CANONICAL_NAN;
    end else if (round_flags[1]) begin
      result = PLUS_INFINITY;
    end else if (round_flags[2]) begin
      result = MINUS_INFINITY;
    end else if (round_zero) begin
      result = 64'd0;
    end else begin
      result = {round_sign, rounded};
    end
  end

  // Delay raw segments to the latency of the rounded result
  reg  [3:0]    raw_valid;
  reg  [4*64-1:0] raw_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 4'd0;
    end else begin
      raw_valid <= {raw_valid[2:0], sum_valid & dot_raw};
    end
  end

  always @(posedge clk) begin
    if (sum_valid & dot_raw) begin
      raw_data[63:0] <= sum_data;
    end
    if (raw_valid[0]) begin
      raw_data[127:64] <= raw_data[63:0];
    end
    if (raw_valid[1]) begin
      raw_data[191:128] <= raw_data[127:64];
    end
    if (raw_valid[2]) begin
      raw_data[255:192] <= raw_data[191:128];
    end
  end

  // Send the return beats
  // The flag beat of a raw DOT follows its ninth segment, one cycle after the
  // slot of a rounded result, and reads the round stage, which holds until
  // the next DOT reaches it. A raw DOT returns ten beats for nine segments, so
  // the segment stream of a raw DOT must not start right after the stream of
  // another raw DOT.
  reg  flag_pending;
  wire rounded_ready = round_valid & ~round_raw;

  always @(posedge clk) begin
    if (!rst_n) begin
      flag_pending <= 1'b0;
      ret_valid <= 1'b0;
      ret_last <= 1'b0;
    end else begin
      flag_pending <= round_valid & round_raw;
      ret_valid <= raw_valid[3] | rounded_ready | flag_pending;
      ret_last <= rounded_ready | flag_pending;
    end
  end

  always @(posedge clk) begin
    if (raw_valid[3]) begin
      ret_data <= raw_data[255:192];
    end else if (flag_pending) begin
      ret_data <= {59'd0, 1'b0, round_overflow, round_flags};
    end else if (rounded_ready) begin
      ret_data <= result;
    end
  end

endmodule
