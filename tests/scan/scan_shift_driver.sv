// Scan shift driver

module scan_shift_driver #(
  parameter CHAINS = 4,
  parameter MAX_CYCLES = 8192
) (
  output reg               clk,
  output reg  [CHAINS-1:0] scan_in,
  input  wire [CHAINS-1:0] scan_out
);

  reg [CHAINS-1:0]     patterns [0:MAX_CYCLES-1];
  reg [MAX_CYCLES-1:0] seen [0:CHAINS-1];
  string               pattern_file;
  integer              cycles;
  integer              cycle;
  integer              chain;

  initial begin
    clk = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $error("scan-shift-tb: +patterns and +cycles are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $error("scan-shift-tb: %0d cycles exceed %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, patterns, 0, cycles - 1);
    $display("scan-shift-tb: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Drive each bit half a cycle ahead of its edge and sample half a cycle after it
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = patterns[cycle];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[chain][cycle] = scan_out[chain];
      end
      if (cycle % 1000 == 999) begin
        $display("scan-shift-tb: cycle %0d", cycle + 1);
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan-shift-tb: chain %0d out %b", chain, seen[chain]);
    end
    $display("scan-shift-tb: done %0d cycles", cycles);
    $finish;
  end

endmodule
