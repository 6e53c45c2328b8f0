// Lane arithmetic

module kru_lane_math #(
  parameter TAG_WIDTH = 4
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 in_valid,
  input  wire                 in_dot,
  input  wire [31:0]          in_a,
  input  wire [31:0]          in_b,
  input  wire [31:0]          in_c,
  input  wire [TAG_WIDTH-1:0] in_tag,
  output reg                  dot_valid,
  output wire [127:0]         dot_window,
  output wire [2:0]           dot_segment,
  output wire                 dot_negative,
  output wire                 dot_nan,
  output wire                 dot_pos_inf,
  output wire                 dot_neg_inf,
  output reg  [TAG_WIDTH-1:0] dot_tag,
  output reg                  fma_valid,
  output wire [31:0]          fma_result,
  output wire                 fma_invalid,
  output wire                 fma_overflow,
  output wire                 fma_underflow,
  output wire                 fma_inexact,
  output reg  [TAG_WIDTH-1:0] fma_tag
);

  localparam DOT_LATENCY = 5;
  localparam FMA_LATENCY = 7;

  // Multiply the significands with their hidden bits
  wire [23:0] a_significand = {in_a[30:23] != 8'd0, in_a[22:0]};
  wire [23:0] b_significand = {in_b[30:23] != 8'd0, in_b[22:0]};
  wire [47:0] product;

  kru_mul24 u_multiplier (
    .clk(clk),
    .a(a_significand),
    .b(b_significand),
    .product(product)
  );

  // Align the exact product for the accumulator
  kru_product_align u_align (
    .clk(clk),
    .a(in_a),
    .b(in_b),
    .product(product),
    .window(dot_window),
    .segment(dot_segment),
    .negative(dot_negative),
    .nan(dot_nan),
    .positive_infinity(dot_pos_inf),
    .negative_infinity(dot_neg_inf)
  );

  // Add the addend and round once
  kru_fma u_fma (
    .clk(clk),
    .a(in_a),
    .b(in_b),
    .c(in_c),
    .product(product),
    .result(fma_result),
    .invalid(fma_invalid),
    .overflow(fma_overflow),
    .underflow(fma_underflow),
    .inexact(fma_inexact)
  );

  // Track valid elements of each operation
  reg [DOT_LATENCY-1:1] dot_busy;
  reg [FMA_LATENCY-1:1] fma_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      dot_busy <= {(DOT_LATENCY-1){1'b0}};
      fma_busy <= {(FMA_LATENCY-1){1'b0}};
      dot_valid <= 1'b0;
      fma_valid <= 1'b0;
    end else begin
      dot_busy <= {dot_busy[DOT_LATENCY-2:1], in_valid & in_dot};
      fma_busy <= {fma_busy[FMA_LATENCY-2:1], in_valid & !in_dot};
      dot_valid <= dot_busy[DOT_LATENCY-1];
      fma_valid <= fma_busy[FMA_LATENCY-1];
    end
  end

  // Carry the tag beside the data. The DOT output register holds the tag of every element at
  // its stage, so the FMA tag continues from it.
  reg [TAG_WIDTH-1:0] early_tag [1:DOT_LATENCY-1];
  reg [TAG_WIDTH-1:0] late_tag [DOT_LATENCY+1:FMA_LATENCY-1];

  always @(posedge clk) begin : tags
    integer stage;

    early_tag[1] <= in_tag;
    for (stage = 2; stage < DOT_LATENCY; stage = stage + 1) begin
      early_tag[stage] <= early_tag[stage-1];
    end
    dot_tag <= early_tag[DOT_LATENCY-1];
    late_tag[DOT_LATENCY+1] <= dot_tag;
    for (stage = DOT_LATENCY + 2; stage < FMA_LATENCY; stage = stage + 1) begin
      late_tag[stage] <= late_tag[stage-1];
    end
    fma_tag <= late_tag[FMA_LATENCY-1];
  end

endmodule
