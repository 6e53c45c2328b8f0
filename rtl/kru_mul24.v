// Lane multiplier

module kru_mul24 (
  input  wire        clk,
  input  wire [23:0] a,
  input  wire [23:0] b,
  output reg  [47:0] product
);

  reg [23:0] low_low;
  reg [23:0] low_high;
  reg [23:0] high_low;
  reg [23:0] high_high;
  reg [24:0] middle_sum;
  reg [47:0] outer_pair;

  // Form the four 12x12 partial products
  always @(posedge clk) begin
    low_low <= a[11:0] * b[11:0];
    low_high <= a[11:0] * b[23:12];
    high_low <= a[23:12] * b[11:0];
    high_high <= a[23:12] * b[23:12];
  end

  // Add the two middle products
  always @(posedge clk) begin
    middle_sum <= low_high + high_low;
    outer_pair <= {high_high, low_low};
  end

  // Add the middle sum at bit 12
  always @(posedge clk) begin
    product <= outer_pair + {11'd0, middle_sum, 12'd0};
  end

endmodule
