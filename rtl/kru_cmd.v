// Command unit

module kru_cmd (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        port_open,
  input  wire        port_clocked,
  input  wire        pause,

  // Command port
  input  wire [63:0] cmd_data,
  input  wire        cmd_valid,
  output wire        cmd_ready,

  // Broadcast operation
  output wire        op_valid,
  output reg  [2:0]  op_code,
  output reg  [1:0]  op_dst,
  output reg  [1:0]  op_src,
  output reg         op_keep,
  output reg  [12:0] op_length,
  output reg  [31:0] op_scalar,
  input  wire [7:0]  slice_op_ready,
  input  wire [31:0] slice_wr_pending,

  // Stream beat counts
  output wire        load_add,
  output wire [8:0]  load_beats,
  output wire        store_add,
  output wire [8:0]  store_beats,

  // Return reservation
  input  wire [6:0]  return_free,
  input  wire        return_form_room,
  output wire        reserve,
  output wire        reserve_legal,
  output wire        reserve_raw,
  output wire        reserve_overflow,

  // Events
  output wire        command_accepted,
  output wire        command_illegal,
  output wire        chain_overflow,
  output wire        busy
);

  localparam [2:0] CODE_LOAD = 3'd0;
  localparam [2:0] CODE_STORE = 3'd1;
  localparam [2:0] CODE_DOT = 3'd2;
  localparam [2:0] CODE_AXPY = 3'd3;
  localparam [2:0] CODE_XPAY = 3'd4;
  localparam [22:0] CHAIN_LIMIT = 23'd2097152;

  // Register the command port
  // The fields are captured in every cycle and are used only in the cycle
  // after a transfer, when the queue below always has room for them. The
  // reserved bits are not kept.
  reg  [3:0]  port_opcode;
  reg  [1:0]  port_dst;
  reg  [1:0]  port_src;
  reg         port_keep;
  reg         port_raw;
  reg  [12:0] port_length;
  reg  [31:0] port_scalar;
  reg         port_valid;
  reg         ready;

  assign cmd_ready = ready & port_open;

  always @(posedge clk) begin
    port_opcode <= cmd_data[63:60];
    port_dst <= cmd_data[59:58];
    port_src <= cmd_data[57:56];
    port_keep <= cmd_data[55];
    port_raw <= cmd_data[54];
    port_length <= cmd_data[44:32];
    port_scalar <= cmd_data[31:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= cmd_valid & ready & port_clocked;
    end
  end

  // Decode and check the accepted command
  wire        port_known = (port_opcode >= 4'd1) & (port_opcode <= 4'd5);
  wire        port_dot = port_opcode == 4'd3;
  wire        port_legal = port_known & (port_length <= 13'd4096) & (port_dot | ~(port_keep | port_raw));

  assign command_accepted = port_valid;
  assign command_illegal = port_valid & ~port_legal;

  // Count the load beats at acceptance
  assign load_add = port_valid & port_legal & (port_opcode == 4'd1);
  assign load_beats = port_length[12:4] + {8'd0, |port_length[3:0]};

  // Queue the decoded commands
  reg         entry_legal [0:3];
  reg         entry_dot [0:3];
  reg  [2:0]  entry_code [0:3];
  reg  [1:0]  entry_dst [0:3];
  reg  [1:0]  entry_src [0:3];
  reg         entry_keep [0:3];
  reg         entry_raw [0:3];
  reg  [12:0] entry_length [0:3];
  reg  [31:0] entry_scalar [0:3];
  reg  [1:0]  write_index;
  reg  [1:0]  read_index;
  reg  [2:0]  count;

  always @(posedge clk) begin
    if (port_valid) begin
      entry_legal[write_index] <= port_legal;
      entry_dot[write_index] <= port_dot;
      entry_code[write_index] <= port_opcode[2:0] - 3'd1;
      entry_dst[write_index] <= port_dst;
      entry_src[write_index] <= port_src;
      entry_keep[write_index] <= port_keep;
      entry_raw[write_index] <= port_raw;
      entry_length[write_index] <= port_length;
      entry_scalar[write_index] <= port_scalar;
    end
  end

  // Read the head of the queue
  wire        head_valid = count != 3'd0;
  wire        head_legal = entry_legal[read_index];
  wire        head_dot = entry_dot[read_index];
  wire [2:0]  head_code = entry_code[read_index];
  wire [1:0]  head_dst = entry_dst[read_index];
  wire [1:0]  head_src = entry_src[read_index];
  wire        head_keep = entry_keep[read_index];
  wire        head_raw = entry_raw[read_index];
  wire [12:0] head_length = entry_length[read_index];
  wire [31:0] head_scalar = entry_scalar[read_index];
  wire        head_reads_src = (head_code == CODE_DOT) | (head_code == CODE_AXPY) | (head_code == CODE_XPAY);

  // Hold the operation until every slice takes it
  reg         op_pending;
  wire        op_writes = (op_code == CODE_LOAD) | (op_code == CODE_AXPY) | (op_code == CODE_XPAY);
  wire        op_taken = op_pending & (&slice_op_ready);
  wire        op_free = ~op_pending | op_taken;

  assign op_valid = op_taken;

  // Check the write scoreboard
  // A vector is blocked while any slice reports a pending write to it, and
  // while the operation register holds a write to it, because the slices
  // raise wr_pending only in the cycle after they take the operation.
  wire [3:0]  pending_any = slice_wr_pending[3:0] | slice_wr_pending[7:4] | slice_wr_pending[11:8] | slice_wr_pending[15:12] | slice_wr_pending[19:16] | slice_wr_pending[23:20] | slice_wr_pending[27:24] | slice_wr_pending[31:28];
  wire [3:0]  op_write_mask = (op_pending & op_writes) ? (4'd1 << op_dst) : 4'd0;
  wire [3:0]  blocked = pending_any | op_write_mask;
  wire [3:0]  touched = (4'd1 << head_dst) | (head_reads_src ? (4'd1 << head_src) : 4'd0);
  wire        clear = (touched & blocked) == 4'd0;

  // Check the return room
  // An illegal DOT runs in the slices as a DOT of length 0 with keep set, so
  // that its error beats leave no sooner than a DOT of length 0 in its place
  // would, and the chain is left as it was.
  wire [6:0]  return_need = head_raw ? 7'd10 : 7'd1;
  wire        return_room = return_free >= return_need;
  wire        head_runs = head_legal | head_dot;

  // Issue in order
  wire        issue = head_valid & head_runs & op_free & clear & (~head_dot | (return_room & return_form_room));
  wire        discard = head_valid & ~head_runs;
  wire        pop = issue | discard;

  // Count the terms of the keep chain
  reg  [21:0] chain_terms;
  reg         chain_over;
  wire [22:0] chain_sum = (head_keep ? {1'b0, chain_terms} : 23'd0) + {10'd0, head_length};
  wire        chain_over_next = head_keep & (chain_over | (chain_sum > CHAIN_LIMIT));

  always @(posedge clk) begin
    if (!rst_n) begin
      chain_terms <= 22'd0;
      chain_over <= 1'b0;
    end else if (issue & head_dot & head_legal) begin
      chain_terms <= chain_sum[21:0];
      chain_over <= chain_over_next;
    end
  end

  assign chain_overflow = issue & head_dot & head_legal & chain_over_next & ~(head_keep & chain_over);

  // Reserve the return beats
  assign reserve = issue & head_dot;
  assign reserve_legal = head_legal;
  assign reserve_raw = head_raw;
  assign reserve_overflow = chain_over_next;

  // Count the store beats at issue
  assign store_add = issue & (head_code == CODE_STORE);
  assign store_beats = head_length[12:4] + {8'd0, |head_length[3:0]};

  // Load the operation register
  always @(posedge clk) begin
    if (!rst_n) begin
      op_pending <= 1'b0;
    end else if (issue) begin
      op_pending <= 1'b1;
    end else if (op_taken) begin
      op_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      op_code <= head_code;
      op_dst <= head_dst;
      op_src <= head_src;
      op_keep <= head_keep | ~head_legal;
      op_length <= head_legal ? head_length : 13'd0;
      op_scalar <= head_scalar;
    end
  end

  // Move the queue pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
    end else begin
      if (port_valid) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + {2'd0, port_valid} - {2'd0, pop};
    end
  end

  // Offer room for one more command
  // A command may sit in the port register and another may arrive in this
  // cycle, so cmd_ready stays high only while the queue would still have
  // room for one more after both. It leaves reset high unless PAUSE is set.
  wire [2:0]  committed = count + {2'd0, port_valid} + {2'd0, ready};

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= ~pause;
    end else begin
      ready <= (committed <= 3'd3) & ~pause;
    end
  end

  assign busy = port_valid | head_valid | op_pending;

endmodule
