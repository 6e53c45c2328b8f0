// Sticky flags and event counters

module kru_status (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ctl_edge,
  input  wire        command_accepted,
  input  wire        command_illegal,
  input  wire        chain_overflow,
  input  wire        sum_valid,
  input  wire        sum_last,
  input  wire        sum_legal,
  input  wire [2:0]  sum_flags,
  input  wire [31:0] slice_fma_flags,
  input  wire        dot_returned,
  input  wire        core_busy,
  input  wire [7:0]  flags_clear,
  output reg  [7:0]  flags,
  output reg  [31:0] command_count,
  output reg  [31:0] dot_count,
  output reg  [31:0] error_count,
  output reg         busy
);

  // Classify the result of each legal DOT
  wire       result_done = sum_valid & sum_last & sum_legal;
  wire       result_nan = result_done & (sum_flags[0] | (sum_flags[1] & sum_flags[2]));
  wire       result_infinity = result_done & ~result_nan & (sum_flags[1] | sum_flags[2]);

  // Collect the FMA flags of every slice
  wire [3:0] fma_flags = slice_fma_flags[3:0] | slice_fma_flags[7:4] | slice_fma_flags[11:8] | slice_fma_flags[15:12] | slice_fma_flags[19:16] | slice_fma_flags[23:20] | slice_fma_flags[27:24] | slice_fma_flags[31:28];

  wire [7:0] flags_set = {fma_flags, chain_overflow, result_infinity, result_nan, command_illegal};

  // Clear once for each control write
  // A clear request from the control domain is held for a whole ctl_clk
  // cycle, which spans two clk cycles, so it acts only in the clk cycle that
  // ends on a ctl_clk edge. A bit set in that cycle stays set.
  wire [7:0] flags_cleared = flags_clear & {8{ctl_edge}};

  always @(posedge clk) begin
    if (!rst_n) begin
      flags <= 8'd0;
    end else begin
      flags <= (flags & ~flags_cleared) | flags_set;
    end
  end

  // Count events
  always @(posedge clk) begin
    if (!rst_n) begin
      command_count <= 32'd0;
      dot_count <= 32'd0;
      error_count <= 32'd0;
    end else begin
      if (command_accepted) begin
        command_count <= command_count + 32'd1;
      end
      if (dot_returned) begin
        dot_count <= dot_count + 32'd1;
      end
      if (command_illegal) begin
        error_count <= error_count + 32'd1;
      end
    end
  end

  // Register the busy level for the status register
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= core_busy;
    end
  end

endmodule
