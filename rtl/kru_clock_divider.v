// Control clock divider

module kru_clock_divider (
  input  wire clk,
  input  wire test_enable,
  input  wire core_stable_n,
  input  wire control_stable_n,
  output wire ctl_clk,
  output wire ctl_edge,
  output reg  ctl_clk_en
);

  reg  phase;
  wire both_in_reset;
  wire phase_next;

  // Toggle the gate enable
  // The toggle is forced high only while both domains are in reset, so that
  // ctl_clk follows clk and both domains see edges. A reset of one domain
  // alone never moves the phase.
  assign both_in_reset = ~core_stable_n & ~control_stable_n;
  assign phase_next = both_in_reset | ~phase;

  always @(posedge clk) begin
    phase <= phase_next;
  end

  // Copy the phase to the port
  always @(posedge clk) begin
    ctl_clk_en <= phase_next;
  end

  // Pass every other edge of clk
  kru_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (test_enable),
    .gated_clk   (ctl_clk)
  );

  assign ctl_edge = phase;

endmodule
