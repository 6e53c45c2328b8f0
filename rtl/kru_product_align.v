// Product alignment for the accumulator

module kru_product_align (
  input  wire         clk,
  input  wire [31:0]  a,
  input  wire [31:0]  b,
  input  wire [47:0]  product,
  output reg  [127:0] window,
  output reg  [2:0]   segment,
  output reg          negative,
  output reg          nan,
  output reg          positive_infinity,
  output reg          negative_infinity
);

  // Classify the operands
  wire a_exponent_zero = a[30:23] == 8'd0;
  wire b_exponent_zero = b[30:23] == 8'd0;
  wire a_exponent_ones = &a[30:23];
  wire b_exponent_ones = &b[30:23];
  wire a_fraction_zero = a[22:0] == 23'd0;
  wire b_fraction_zero = b[22:0] == 23'd0;
  wire a_zero = a_exponent_zero & a_fraction_zero;
  wire b_zero = b_exponent_zero & b_fraction_zero;
  wire a_infinity = a_exponent_ones & a_fraction_zero;
  wire b_infinity = b_exponent_ones & b_fraction_zero;
  wire a_nan = a_exponent_ones & !a_fraction_zero;
  wire b_nan = b_exponent_ones & !b_fraction_zero;
  wire product_sign = a[31] ^ b[31];

  // Place the product at bit ea + eb - 2, with subnormal exponents counted as 1
  wire [7:0] a_exponent = {a[30:24], a[23] | a_exponent_zero};
  wire [7:0] b_exponent = {b[30:24], b[23] | b_exponent_zero};
  wire [8:0] position = a_exponent + b_exponent - 9'd2;

  // Decide which products enter the window
  wire product_nan = a_nan | b_nan | (a_infinity & b_zero) | (a_zero & b_infinity);
  wire product_infinity = !product_nan & (a_infinity | b_infinity);
  wire product_enters = !a_zero & !b_zero & !a_exponent_ones & !b_exponent_ones;

  reg [8:0] position_1;
  reg       enters_1;
  reg       negative_1;
  reg       nan_1;
  reg       positive_infinity_1;
  reg       negative_infinity_1;
  reg [8:0] position_2;
  reg       enters_2;
  reg       negative_2;
  reg       nan_2;
  reg       positive_infinity_2;
  reg       negative_infinity_2;
  reg [8:0] position_3;
  reg       enters_3;
  reg       negative_3;
  reg       nan_3;
  reg       positive_infinity_3;
  reg       negative_infinity_3;
  reg [48:0] signed_product_4;
  reg [8:0]  position_4;
  reg        negative_4;
  reg        nan_4;
  reg        positive_infinity_4;
  reg        negative_infinity_4;

  // Hold the placement while the multiplier runs
  always @(posedge clk) begin
    position_1 <= position;
    enters_1 <= product_enters;
    negative_1 <= product_enters & product_sign;
    nan_1 <= product_nan;
    positive_infinity_1 <= product_infinity & !product_sign;
    negative_infinity_1 <= product_infinity & product_sign;
    position_2 <= position_1;
    enters_2 <= enters_1;
    negative_2 <= negative_1;
    nan_2 <= nan_1;
    positive_infinity_2 <= positive_infinity_1;
    negative_infinity_2 <= negative_infinity_1;
    position_3 <= position_2;
    enters_3 <= enters_2;
    negative_3 <= negative_2;
    nan_3 <= nan_2;
    positive_infinity_3 <= positive_infinity_2;
    negative_infinity_3 <= negative_infinity_2;
  end

  // Negate the product, or clear it when it stays out
  wire [48:0] gated_product = enters_3 ? {1'b0, product} : 49'd0;
  wire [48:0] negated_product = {49{negative_3}} ^ gated_product;

  always @(posedge clk) begin
    signed_product_4 <= negated_product + {48'd0, negative_3};
    position_4 <= position_3;
    negative_4 <= negative_3;
    nan_4 <= nan_3;
    positive_infinity_4 <= positive_infinity_3;
    negative_infinity_4 <= negative_infinity_3;
  end

  // Shift the sign-extended product within its segment
  wire [127:0] extended_product = {{79{signed_product_4[48]}}, signed_product_4};

  always @(posedge clk) begin
    window <= extended_product << position_4[5:0];
    segment <= position_4[8:6];
    negative <= negative_4;
    nan <= nan_4;
    positive_infinity <= positive_infinity_4;
    negative_infinity <= negative_infinity_4;
  end

endmodule
