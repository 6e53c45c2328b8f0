// AXI4-Lite register block

module kru_axil_regs (
  input  wire        ctl_clk,
  input  wire        rst_n,
  input  wire        port_open,
  input  wire        port_clocked,
  input  wire        test_enable,

  // AXI4-Lite port
  input  wire [11:0] s_axil_awaddr,
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  output wire [1:0]  s_axil_bresp,
  output wire        s_axil_bvalid,
  input  wire        s_axil_bready,
  input  wire [11:0] s_axil_araddr,
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  output wire [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  output wire        s_axil_rvalid,
  input  wire        s_axil_rready,

  // Core status, read as levels
  input  wire        core_reset,
  input  wire        core_busy,
  input  wire [7:0]  flags,
  input  wire [31:0] command_count,
  input  wire [31:0] dot_count,
  input  wire [31:0] error_count,

  // Control
  output reg         pause,
  output reg  [7:0]  flags_clear
);

  localparam [23:0] UNIT_CODE = 24'h4B5255;
  localparam [3:0]  BASE_REVISION = 4'd7;
  localparam [3:0]  METAL_REVISION = 4'd0;
  localparam [9:0]  WORD_ID = 10'd0;
  localparam [9:0]  WORD_CONTROL = 10'd1;
  localparam [9:0]  WORD_STATUS = 10'd2;
  localparam [9:0]  WORD_FLAGS = 10'd3;
  localparam [9:0]  WORD_COMMAND_COUNT = 10'd4;
  localparam [9:0]  WORD_DOT_COUNT = 10'd5;
  localparam [9:0]  WORD_ERROR_COUNT = 10'd6;

  // Port state
  reg        awready;
  reg        wready;
  reg        bvalid;
  reg        arready;
  reg        rvalid;
  reg        address_held;
  reg        data_held;
  reg        read_held;
  reg [9:0]  write_word;
  reg [7:0]  write_data;
  reg        write_strobe;
  reg [9:0]  read_word;
  reg [31:0] read_data;
  reg        write_error;
  reg        read_error;

  // Gate the block's clock while it is idle
  // The enable reads the valid inputs directly, so a request that arrives
  // on an idle port is registered on the next ctl_clk edge.
  wire       active = ~rst_n | s_axil_awvalid | s_axil_wvalid | s_axil_arvalid | address_held | data_held | read_held | bvalid | rvalid | (|flags_clear);
  wire       axil_clk;

  kru_clock_gate u_gate (
    .clk         (ctl_clk),
    .enable      (active),
    .test_enable (test_enable),
    .gated_clk   (axil_clk)
  );

  // Close the port in reset
  assign s_axil_awready = awready & port_open;
  assign s_axil_wready = wready & port_open;
  assign s_axil_bvalid = bvalid & port_open;
  assign s_axil_arready = arready & port_open;
  assign s_axil_rvalid = rvalid & port_open;
  assign s_axil_bresp = {write_error & port_open, 1'b0};
  assign s_axil_rresp = {read_error & port_open, 1'b0};
  assign s_axil_rdata = read_data;

  // Take handshakes by the clocked gate
  wire       address_taken = s_axil_awvalid & awready & port_clocked;
  wire       data_taken = s_axil_wvalid & wready & port_clocked;
  wire       response_taken = bvalid & port_clocked & s_axil_bready;
  wire       read_taken = s_axil_arvalid & arready & port_clocked;
  wire       result_taken = rvalid & port_clocked & s_axil_rready;

  // Capture the write address and data
  always @(posedge axil_clk) begin
    if (address_taken) begin
      write_word <= s_axil_awaddr[11:2];
    end
    if (data_taken) begin
      write_data <= s_axil_wdata[7:0];
      write_strobe <= s_axil_wstrb[0];
    end
  end

  // Perform the write once both have arrived
  wire       write_now = address_held & data_held;
  wire       address_held_next = (address_held | address_taken) & ~write_now;
  wire       data_held_next = (data_held | data_taken) & ~write_now;
  wire       bvalid_next = write_now | (bvalid & ~response_taken);

  always @(posedge axil_clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      bvalid <= 1'b0;
      awready <= 1'b1;
      wready <= 1'b1;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      bvalid <= bvalid_next;
      awready <= ~address_held_next & ~bvalid_next;
      wready <= ~data_held_next & ~bvalid_next;
    end
  end

  // Answer a write to an unlisted offset with SLVERR
  // The flag loads with the response's valid, so it reads OKAY while no response waits. The word stays put until
  // the response is taken, because no address is accepted before that.
  wire       write_unlisted = write_word > WORD_ERROR_COUNT;

  always @(posedge axil_clk) begin
    if (!rst_n) begin
      write_error <= 1'b0;
    end else begin
      write_error <= bvalid_next & write_unlisted;
    end
  end

  always @(posedge axil_clk) begin
    if (!rst_n) begin
      pause <= 1'b0;
    end else if (write_now & (write_word == WORD_CONTROL) & write_strobe) begin
      pause <= write_data[0];
    end
  end

  // Request a flag clear for one ctl_clk cycle
  always @(posedge axil_clk) begin
    if (!rst_n) begin
      flags_clear <= 8'd0;
    end else if (write_now & (write_word == WORD_FLAGS) & write_strobe) begin
      flags_clear <= write_data;
    end else begin
      flags_clear <= 8'd0;
    end
  end

  // Capture the read address
  always @(posedge axil_clk) begin
    if (read_taken) begin
      read_word <= s_axil_araddr[11:2];
    end
  end

  // Drive the metal revision from tie pairs
  // Synthesis must not fold these bits into the read multiplexer, so that a metal change can still set them.
  wire [3:0] metal_revision;

  kru_metal_bit #(.VALUE(METAL_REVISION[0])) u_metal_revision_0 (.value(metal_revision[0]));
  kru_metal_bit #(.VALUE(METAL_REVISION[1])) u_metal_revision_1 (.value(metal_revision[1]));
  kru_metal_bit #(.VALUE(METAL_REVISION[2])) u_metal_revision_2 (.value(metal_revision[2]));
  kru_metal_bit #(.VALUE(METAL_REVISION[3])) u_metal_revision_3 (.value(metal_revision[3]));

  // Select the register
  reg [31:0] selected;

  always @(*) begin
    case (read_word)
      WORD_ID: selected = {UNIT_CODE, BASE_REVISION, metal_revision};
      WORD_CONTROL: selected = {31'd0, pause};
      WORD_STATUS: selected = {29'd0, pause & ~core_busy, core_busy, core_reset};
      WORD_FLAGS: selected = {24'd0, flags};
      WORD_COMMAND_COUNT: selected = command_count;
      WORD_DOT_COUNT: selected = dot_count;
      WORD_ERROR_COUNT: selected = error_count;
      default: selected = 32'd0;
    endcase
  end

  // Return the read data
  wire       read_held_next = read_taken;
  wire       rvalid_next = read_held | (rvalid & ~result_taken);

  always @(posedge axil_clk) begin
    if (!rst_n) begin
      read_held <= 1'b0;
      rvalid <= 1'b0;
      arready <= 1'b1;
    end else begin
      read_held <= read_held_next;
      rvalid <= rvalid_next;
      arready <= ~read_held_next & ~rvalid_next;
    end
  end

  always @(posedge axil_clk) begin
    if (read_held) begin
      read_data <= selected;
    end
  end

  // Answer a read of an unlisted offset with SLVERR
  wire       read_unlisted = read_word > WORD_ERROR_COUNT;

  always @(posedge axil_clk) begin
    if (!rst_n) begin
      read_error <= 1'b0;
    end else begin
      read_error <= rvalid_next & read_unlisted;
    end
  end

endmodule
