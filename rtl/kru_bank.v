// Lane bank

module kru_bank (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         access_valid,
  input  wire         access_write,
  input  wire [7:0]   access_address,
  input  wire [1:0]   access_target,
  input  wire [127:0] write_data,
  output reg  [127:0] operand_a,
  output reg  [127:0] operand_b,
  output wire [127:0] read_word,
  output wire         merge_valid
);

  localparam TARGET_A = 2'd1;
  localparam TARGET_B = 2'd2;
  localparam TARGET_MERGE = 2'd3;

  // Register the access for the macros
  reg       enable_d0;
  reg       enable_d1;
  reg       write_enable;
  reg [6:0] address;
  reg       request_depth;
  reg [1:0] request_target;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable_d0 <= 1'b0;
      enable_d1 <= 1'b0;
      request_target <= 2'd0;
    end else begin
      enable_d0 <= access_valid & ~access_address[7];
      enable_d1 <= access_valid & access_address[7];
      request_target <= (access_valid & ~access_write) ? access_target : 2'd0;
    end
  end

  always @(posedge clk) begin
    write_enable <= access_write;
    address <= access_address[6:0];
    request_depth <= access_address[7];
  end

  // Macros, two deep and two wide
  wire [63:0] data_d0_w0;
  wire [63:0] data_d0_w1;
  wire [63:0] data_d1_w0;
  wire [63:0] data_d1_w1;

  kru_sram_128x64 u_ram_d0_w0 (
    .clk(clk),
    .chip_enable(enable_d0),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data[63:0]),
    .read_data(data_d0_w0)
  );

  kru_sram_128x64 u_ram_d0_w1 (
    .clk(clk),
    .chip_enable(enable_d0),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data[127:64]),
    .read_data(data_d0_w1)
  );

  kru_sram_128x64 u_ram_d1_w0 (
    .clk(clk),
    .chip_enable(enable_d1),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data[63:0]),
    .read_data(data_d1_w0)
  );

  kru_sram_128x64 u_ram_d1_w1 (
    .clk(clk),
    .chip_enable(enable_d1),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data[127:64]),
    .read_data(data_d1_w1)
  );

  // Keep the depth and target of the read for its data cycle
  reg       read_depth;
  reg [1:0] read_target;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_target <= 2'd0;
    end else begin
      read_target <= request_target;
    end
  end

  always @(posedge clk) begin
    read_depth <= request_depth;
  end

  // Select the depth
  assign read_word = read_depth ? {data_d1_w1, data_d1_w0} : {data_d0_w1, data_d0_w0};
  assign merge_valid = read_target == TARGET_MERGE;

  // Capture the operand words
  // The operand registers load under an enable on the bank's clock, not behind a clock gate, because they
  // sample the macro outputs, which change on the same edge, and a gated clock would race them in simulation.
  always @(posedge clk) begin
    if (read_target == TARGET_A) begin
      operand_a <= read_word;
    end
  end

  always @(posedge clk) begin
    if (read_target == TARGET_B) begin
      operand_b <= read_word;
    end
  end

endmodule
