// Leading zero counter

module kru_lzc #(
  parameter WIDTH = 77,
  parameter COUNT_WIDTH = 7
) (
  input  wire [WIDTH-1:0]       value,
  output wire [COUNT_WIDTH-1:0] count,
  output wire                   zero
);

  localparam LEAVES = 1 << COUNT_WIDTH;

  // Nodes of a binary tree in heap order: node 1 is the root, node i has children 2i (upper half)
  // and 2i+1 (lower half), and leaf LEAVES+k holds bit k counted from the most significant end.
  wire                   found [1:2*LEAVES-1];
  wire [COUNT_WIDTH-1:0] partial [1:2*LEAVES-1];

  genvar i;
  generate
    // Load the leaves, padding below the value
    for (i = 0; i < LEAVES; i = i + 1) begin : leaf
      if (i < WIDTH) begin : used
        assign found[LEAVES+i] = value[WIDTH-1-i];
      end else begin : padding
        assign found[LEAVES+i] = 1'b0;
      end
      assign partial[LEAVES+i] = {COUNT_WIDTH{1'b0}};
    end

    // Merge each pair, preferring the upper half
    for (i = 1; i < LEAVES; i = i + 1) begin : node
      localparam [COUNT_WIDTH-1:0] LOWER = 1 << (COUNT_WIDTH - $clog2(i + 1));
      assign found[i] = found[2*i] | found[2*i+1];
      assign partial[i] = found[2*i] ? partial[2*i] : (partial[2*i+1] | LOWER);
    end
  endgenerate

  assign count = partial[1];
  assign zero = !found[1];

endmodule
