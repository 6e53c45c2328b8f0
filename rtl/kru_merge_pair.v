// Merge adder for two segment streams

module kru_merge_pair (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire        in_first,
  input  wire [63:0] a_data,
  input  wire [2:0]  a_carry,
  input  wire [63:0] b_data,
  input  wire [2:0]  b_carry,
  output reg         out_valid,
  output reg         out_first,
  output reg  [63:0] out_data
);

  reg [2:0] a_carry_held;
  reg [2:0] b_carry_held;
  reg [1:0] own_carry;

  // Add the carries out of the segment below
  wire [2:0]  a_carry_in = in_first ? 3'd0 : a_carry_held;
  wire [2:0]  b_carry_in = in_first ? 3'd0 : b_carry_held;
  wire [1:0]  own_carry_in = in_first ? 2'd0 : own_carry;
  wire [65:0] total = {2'b00, a_data} + {2'b00, b_data} + {63'd0, a_carry_in} + {63'd0, b_carry_in} + {64'd0, own_carry_in};

  always @(posedge clk) begin
    if (in_valid) begin
      out_data <= total[63:0];
      own_carry <= total[65:64];
      a_carry_held <= a_carry;
      b_carry_held <= b_carry;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_valid & in_first;
    end
  end

endmodule
