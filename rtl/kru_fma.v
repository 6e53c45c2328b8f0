// Fused multiply-add

module kru_fma (
  input  wire        clk,
  input  wire [31:0] a,
  input  wire [31:0] b,
  input  wire [31:0] c,
  input  wire [47:0] product,
  output reg  [31:0] result,
  output reg         invalid,
  output reg         overflow,
  output reg         underflow,
  output reg         inexact
);

  // Classify the operands
  wire a_exponent_zero = a[30:23] == 8'd0;
  wire b_exponent_zero = b[30:23] == 8'd0;
  wire c_exponent_zero = c[30:23] == 8'd0;
  wire a_exponent_ones = &a[30:23];
  wire b_exponent_ones = &b[30:23];
  wire c_exponent_ones = &c[30:23];
  wire a_fraction_zero = a[22:0] == 23'd0;
  wire b_fraction_zero = b[22:0] == 23'd0;
  wire c_fraction_zero = c[22:0] == 23'd0;
  wire a_zero = a_exponent_zero & a_fraction_zero;
  wire b_zero = b_exponent_zero & b_fraction_zero;
  wire c_zero = c_exponent_zero & c_fraction_zero;
  wire a_infinity = a_exponent_ones & a_fraction_zero;
  wire b_infinity = b_exponent_ones & b_fraction_zero;
  wire c_infinity = c_exponent_ones & c_fraction_zero;
  wire a_nan = a_exponent_ones & !a_fraction_zero;
  wire b_nan = b_exponent_ones & !b_fraction_zero;
  wire c_nan = c_exponent_ones & !c_fraction_zero;
  wire signaling_nan = (a_nan & !a[22]) | (b_nan & !b[22]) | (c_nan & !c[22]);
  wire product_sign = a[31] ^ b[31];
  wire subtract = product_sign ^ c[31];
  wire product_zero = a_zero | b_zero;

  // Resolve special operands
  wire infinity_times_zero = (a_infinity & b_zero) | (a_zero & b_infinity);
  wire product_infinity = (a_infinity & !b_zero & !b_nan) | (b_infinity & !a_zero & !a_nan);
  wire infinity_difference = product_infinity & c_infinity & subtract;
  wire special_nan = a_nan | b_nan | c_nan | infinity_times_zero | infinity_difference;
  wire special_infinity = !special_nan & (product_infinity | c_infinity);
  wire infinity_sign = product_infinity ? product_sign : c[31];
  wire special_invalid = signaling_nan | infinity_times_zero | infinity_difference;

  // Count subnormal exponents as 1
  wire [7:0] a_exponent = {a[30:24], a[23] | a_exponent_zero};
  wire [7:0] b_exponent = {b[30:24], b[23] | b_exponent_zero};
  wire [7:0] c_exponent = {c[30:24], c[23] | c_exponent_zero};
  wire [9:0] exponent_sum = {2'd0, a_exponent} + {2'd0, b_exponent};

  // Find the right shift of the addend in the 76-bit window. At shift 0 the addend sits at bits
  // 75:52, two bits clear of the product at bits 49:2. A larger addend keeps shift 0 and the
  // product then only sets the sticky and borrow bits, which gives the same rounding.
  wire [10:0] addend_offset = {1'b0, exponent_sum} - {3'd0, c_exponent} - 11'd100;
  wire        addend_above = addend_offset[10];
  wire        addend_below = !addend_above & (addend_offset[9:0] > 10'd76);
  wire [6:0]  addend_shift = (addend_above | product_zero) ? 7'd0 : (addend_below ? 7'd76 : addend_offset[6:0]);

  // Find the biased exponent of window bit 76. The window follows the addend when the product
  // is below it or zero, and the product when the addend is zero.
  wire       exponent_from_addend = product_zero | (!c_zero & addend_above);
  wire [9:0] top_exponent = exponent_from_addend ? ({2'd0, c_exponent} + 10'd1) : (exponent_sum - 10'd99);

  reg [23:0] addend_1;
  reg [6:0]  addend_shift_1;
  reg [9:0]  top_exponent_1;
  reg        product_sign_1;
  reg        subtract_1;
  reg        nan_1;
  reg        infinity_1;
  reg        infinity_sign_1;
  reg        invalid_1;
  reg [23:0] addend_2;
  reg [6:0]  addend_shift_2;
  reg [9:0]  top_exponent_2;
  reg        product_sign_2;
  reg        subtract_2;
  reg        nan_2;
  reg        infinity_2;
  reg        infinity_sign_2;
  reg        invalid_2;

  // Register the unpacked operands, then hold them while the multiplier runs
  always @(posedge clk) begin
    addend_1 <= {!c_exponent_zero, c[22:0]};
    addend_shift_1 <= addend_shift;
    top_exponent_1 <= top_exponent;
    product_sign_1 <= product_sign;
    subtract_1 <= subtract;
    nan_1 <= special_nan;
    infinity_1 <= special_infinity;
    infinity_sign_1 <= infinity_sign;
    invalid_1 <= special_invalid;
    addend_2 <= addend_1;
    addend_shift_2 <= addend_shift_1;
    top_exponent_2 <= top_exponent_1;
    product_sign_2 <= product_sign_1;
    subtract_2 <= subtract_1;
    nan_2 <= nan_1;
    infinity_2 <= infinity_1;
    infinity_sign_2 <= infinity_sign_1;
    invalid_2 <= invalid_1;
  end

  // Align the addend and collect the bits shifted out
  wire [99:0] aligned_addend = {addend_2, 76'd0} >> addend_shift_2;
  wire        addend_sticky = |aligned_addend[23:0];

  reg [75:0] addend_3;
  reg        carry_in_3;
  reg        sticky_3;
  reg [9:0]  top_exponent_3;
  reg        product_sign_3;
  reg        subtract_3;
  reg        nan_3;
  reg        infinity_3;
  reg        infinity_sign_3;
  reg        invalid_3;

  // Invert the addend for a subtraction. The carry-in is dropped when bits were shifted out,
  // because the true difference then lies between the result and the result plus one.
  always @(posedge clk) begin
    addend_3 <= {76{subtract_2}} ^ aligned_addend[99:24];
    carry_in_3 <= subtract_2 & !addend_sticky;
    sticky_3 <= addend_sticky;
    top_exponent_3 <= top_exponent_2;
    product_sign_3 <= product_sign_2;
    subtract_3 <= subtract_2;
    nan_3 <= nan_2;
    infinity_3 <= infinity_2;
    infinity_sign_3 <= infinity_sign_2;
    invalid_3 <= invalid_2;
  end

  // Add the product and the addend. A negative difference is taken from the sum without
  // carry-in, whose complement is exactly the addend minus the product.
  wire [76:0] product_window = {27'd0, product, 2'd0};
  wire [76:0] addend_window = {subtract_3, addend_3};
  wire [75:0] partial_sum = product_window[75:0] + addend_window[75:0];
  wire [76:0] full_sum = product_window + addend_window + {76'd0, carry_in_3};
  wire        sum_negative = subtract_3 & full_sum[76];

  reg [76:0] magnitude_4;
  reg        sticky_4;
  reg [9:0]  top_exponent_4;
  reg        sign_4;
  reg        zero_sign_4;
  reg        nan_4;
  reg        infinity_4;
  reg        infinity_sign_4;
  reg        invalid_4;

  always @(posedge clk) begin
    magnitude_4 <= sum_negative ? {1'b0, ~partial_sum} : full_sum;
    sticky_4 <= sticky_3;
    top_exponent_4 <= top_exponent_3;
    sign_4 <= product_sign_3 ^ sum_negative;
    zero_sign_4 <= product_sign_3 & !subtract_3;
    nan_4 <= nan_3;
    infinity_4 <= infinity_3;
    infinity_sign_4 <= infinity_sign_3;
    invalid_4 <= invalid_3;
  end

  // Count leading zeros and limit the shift at the subnormal exponent
  wire [6:0] leading_zeros;
  wire       magnitude_zero;

  kru_lzc #(
    .WIDTH(77),
    .COUNT_WIDTH(7)
  ) u_lzc (
    .value(magnitude_4),
    .count(leading_zeros),
    .zero(magnitude_zero)
  );

  wire [9:0] shift_limit = top_exponent_4 - 10'd1;
  wire       below_subnormal = top_exponent_4[9] | (top_exponent_4 == 10'd0);
  wire       shift_full = {3'd0, leading_zeros} <= shift_limit;

  reg [75:0] magnitude_5;
  reg [6:0]  normalize_shift_5;
  reg        normal_5;
  reg        below_subnormal_5;
  reg        sticky_5;
  reg [8:0]  top_exponent_5;
  reg        sign_5;
  reg        nan_5;
  reg        infinity_5;
  reg        infinity_sign_5;
  reg        invalid_5;

  always @(posedge clk) begin
    magnitude_5 <= magnitude_4[75:0];
    normalize_shift_5 <= below_subnormal ? 7'd0 : (shift_full ? leading_zeros : shift_limit[6:0]);
    normal_5 <= !below_subnormal & shift_full & !magnitude_zero;
    below_subnormal_5 <= below_subnormal;
    sticky_5 <= sticky_4;
    top_exponent_5 <= top_exponent_4[8:0];
    sign_5 <= (magnitude_zero & !sticky_4) ? zero_sign_4 : sign_4;
    nan_5 <= nan_4;
    infinity_5 <= infinity_4;
    infinity_sign_5 <= infinity_sign_4;
    invalid_5 <= invalid_4;
  end

  // Normalize and split off the guard, round and sticky bits. A result whose window lies
  // wholly below the subnormal range keeps only its sticky bit, because it is under an eighth
  // of the least subnormal and rounds to zero.
  wire [75:0] normalized = magnitude_5 << normalize_shift_5;
  wire        low_sticky = |normalized[51:0];

  reg [22:0] mantissa_6;
  reg        guard_6;
  reg        round_6;
  reg        sticky_6;
  reg [8:0]  exponent_6;
  reg        sign_6;
  reg        nan_6;
  reg        infinity_6;
  reg        infinity_sign_6;
  reg        invalid_6;

  always @(posedge clk) begin
    mantissa_6 <= below_subnormal_5 ? 23'd0 : normalized[75:53];
    guard_6 <= !below_subnormal_5 & normalized[52];
    round_6 <= !below_subnormal_5 & normalized[51];
    sticky_6 <= below_subnormal_5 | low_sticky | sticky_5;
    exponent_6 <= normal_5 ? (top_exponent_5 - {2'd0, normalize_shift_5}) : 9'd0;
    sign_6 <= sign_5;
    nan_6 <= nan_5;
    infinity_6 <= infinity_5;
    infinity_sign_6 <= infinity_sign_5;
    invalid_6 <= invalid_5;
  end

  // Round to nearest even
  wire        round_up = guard_6 & (sticky_6 | mantissa_6[0]);
  wire [31:0] rounded = {exponent_6, mantissa_6} + {31'd0, round_up};
  wire        rounded_overflow = rounded[31:23] >= 9'd255;
  wire        lost_bits = guard_6 | sticky_6;

  // Detect tininess after rounding. A subnormal result is not tiny only when rounding at
  // 24 bits of precision would have carried it up to the least normal number.
  wire near_normal = (&mantissa_6) & guard_6 & round_6;
  wire tiny = (exponent_6 == 9'd0) & !near_normal;

  // Select the special or the rounded result
  always @(posedge clk) begin
    if (nan_6) begin
      result <= 32'h7FC00000;
    end else if (infinity_6) begin
      result <= {infinity_sign_6, 8'hFF, 23'd0};
    end else if (rounded_overflow) begin
      result <= {sign_6, 8'hFF, 23'd0};
    end else begin
      result <= {sign_6, rounded[30:0]};
    end
    invalid <= invalid_6;
    overflow <= !nan_6 & !infinity_6 & rounded_overflow;
    underflow <= !nan_6 & !infinity_6 & tiny & lost_bits;
    inexact <= !nan_6 & !infinity_6 & (lost_bits | rounded_overflow);
  end

endmodule
