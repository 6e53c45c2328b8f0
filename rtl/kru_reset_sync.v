// Reset synchronizer

module kru_reset_sync #(
  parameter PORTS = 1
) (
  input  wire             clk,
  input  wire             release_clk,
  input  wire             test_mode,
  input  wire             reset_in_n,
  output wire             stable_n,
  output wire             reset_n,
  output reg  [PORTS-1:0] port_open
);

  reg first_stage;
  reg second_stage;
  reg final_stage;

  // Synchronize assertion and release
  // The domain's logic sees the reset only through these flip-flops, so it
  // enters and leaves reset on one edge and never samples an asynchronous
  // clear in the middle of a cycle.
  always @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  always @(posedge release_clk) begin
    final_stage <= second_stage;
  end

  // Close the ports at once
  // These are the only flip-flops of the design with an asynchronous clear.
  // They reopen on the edge on which the final stage releases the logic, which
  // holds as long as the reset input stays low for at least four clk cycles.
  always @(posedge release_clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      port_open <= {PORTS{1'b0}};
    end else begin
      port_open <= {PORTS{second_stage}};
    end
  end

  // Bypass the stages in test mode
  assign stable_n = test_mode ? reset_in_n : second_stage;
  assign reset_n = test_mode ? reset_in_n : final_stage;

endmodule
