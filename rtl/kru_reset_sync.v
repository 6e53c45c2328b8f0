// Reset synchronizer

module kru_reset_sync #(
  parameter PORTS = 1
) (
  input  wire             clk,
  input  wire             release_clk,
  input  wire             reset_in_n,
  output wire             stable_n,
  output wire             reset_n,
  output reg  [PORTS-1:0] port_open,
  output reg  [PORTS-1:0] port_clocked
);

  reg             first_stage;
  reg             second_stage;
  reg             release_stage;
  reg             final_stage;
  reg [PORTS-1:0] port_armed;
  reg [PORTS-1:0] copy_armed;

  // Synchronize assertion and release
  // The domain's logic sees the reset only through these flip-flops, so it
  // enters and leaves reset on one edge and never samples an asynchronous
  // clear in the middle of a cycle.
  always @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  always @(posedge release_clk) begin
    release_stage <= second_stage;
    final_stage <= release_stage;
  end

  // Close the ports at once
  // These and the copies' first stages below are the only flip-flops of the design with an asynchronous clear,
  // two in a row as in any reset synchronizer. Their clear releases while the second stage still holds the
  // reset, and they reopen on the edge on which the final stage releases the logic, as long as the reset input
  // stays low for at least four clk cycles.
  always @(posedge release_clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      port_armed <= {PORTS{1'b0}};
      port_open <= {PORTS{1'b0}};
    end else begin
      port_armed <= {PORTS{second_stage}};
      port_open <= port_armed;
    end
  end

  // Copy the port gates on clock edges
  // The logic takes its transfers by this copy, which rises with port_open and falls on the first edge after an
  // assertion. It may take the transfer of the cycle in which the reset falls, whose beat a valid source still
  // holds, and never a later one. An assertion close to an edge can leave the copy metastable or high one cycle
  // longer, as it can a synchronizer's first stage, and a held beat may then be taken twice. The copy has a
  // first stage of its own, equal to port_armed, so that each cleared first stage feeds one flip-flop alone.
  always @(posedge release_clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      copy_armed <= {PORTS{1'b0}};
    end else begin
      copy_armed <= {PORTS{second_stage}};
    end
  end

  always @(posedge release_clk) begin
    port_clocked <= copy_armed;
  end

  // Hand out the synchronized resets
  // There is no test-mode bypass, because the final stage is a scan flip-flop that the chains control,
  // and a path from the reset pin around the stages would reach the logic in the middle of a cycle.
  assign stable_n = second_stage;
  assign reset_n = final_stage;

endmodule
