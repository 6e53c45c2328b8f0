// Scalar return queue

module kru_ret_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire        port_open,
  input  wire        port_clocked,

  // Return port
  output wire [63:0] ret_data,
  output wire        ret_valid,
  input  wire        ret_ready,

  // Reservation in command order
  output wire [6:0]  free,
  input  wire        reserve,
  input  wire        reserve_legal,
  input  wire        reserve_raw,
  input  wire        reserve_overflow,

  // Merge side
  input  wire        sum_valid,
  input  wire        sum_last,
  output wire        dot_raw,
  output wire        dot_overflow,

  // Finisher side
  input  wire        finish_valid,
  input  wire [63:0] finish_data,
  input  wire        finish_last,

  output wire        dot_returned,
  output wire        outstanding,
  output wire        busy
);

  localparam [1:0]  KIND_RESULT = 2'd0;
  localparam [1:0]  KIND_ZERO = 2'd1;
  localparam [1:0]  KIND_FLAGS = 2'd2;
  localparam [1:0]  KIND_NAN = 2'd3;
  localparam [63:0] CANONICAL_NAN = 64'h7FF8000000000000;
  localparam [63:0] ERROR_FLAGS = 64'h0000000000000011;

  // Reserve slots in command order
  // Every DOT reserves its slots when it issues. The finisher fills the
  // slots of a legal DOT later, while the slots of an illegal DOT are marked
  // ready at once with its error beats, so the beats of both leave in DOT
  // order.
  reg  [6:0]  reserve_pointer;
  reg  [6:0]  read_pointer;
  wire [6:0]  used = reserve_pointer - read_pointer;
  wire [5:0]  reserve_count = reserve_raw ? 6'd10 : 6'd1;

  // Offer 64 slots
  // A raw DOT in a run of raw DOTs of one length issues while up to 47 slots
  // are still held by those before it, 30 at 4,096 elements. With 64 slots, a
  // power of two, each finds its ten at once and the pointers wrap on their own.
  assign free = 7'd64 - used;

  always @(posedge clk) begin
    if (!rst_n) begin
      reserve_pointer <= 7'd0;
    end else if (reserve) begin
      reserve_pointer <= reserve_pointer + {1'b0, reserve_count};
    end
  end

  // Record the form of each legal DOT
  reg         form_raw [0:63];
  reg         form_overflow [0:63];
  reg  [5:0]  form_base [0:63];
  reg  [6:0]  form_tail;
  reg  [6:0]  merge_head;
  reg  [6:0]  finish_head;

  always @(posedge clk) begin
    if (reserve & reserve_legal) begin
      form_raw[form_tail[5:0]] <= reserve_raw;
      form_overflow[form_tail[5:0]] <= reserve_overflow;
      form_base[form_tail[5:0]] <= reserve_pointer[5:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      form_tail <= 7'd0;
      merge_head <= 7'd0;
    end else begin
      if (reserve & reserve_legal) begin
        form_tail <= form_tail + 7'd1;
      end
      if (sum_valid & sum_last) begin
        merge_head <= merge_head + 7'd1;
      end
    end
  end

  // Hold the form from the first sum beat to the last
  assign dot_raw = form_raw[merge_head[5:0]];
  assign dot_overflow = form_overflow[merge_head[5:0]];

  // Place the finisher beats in their slots
  reg  [5:0]  finish_next;
  reg         finish_first;
  wire [5:0]  finish_slot = finish_first ? form_base[finish_head[5:0]] : finish_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      finish_head <= 7'd0;
      finish_first <= 1'b1;
    end else if (finish_valid) begin
      finish_first <= finish_last;
      if (finish_last) begin
        finish_head <= finish_head + 7'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (finish_valid) begin
      finish_next <= finish_slot + 6'd1;
    end
  end

  assign outstanding = form_tail != finish_head;

  // Register the return port
  reg         port_valid;
  reg  [63:0] port_data;
  reg         port_last;
  wire        sent = port_valid & port_clocked & ret_ready;
  wire        advance = ~port_valid | sent;

  assign ret_valid = port_valid & port_open;
  assign ret_data = port_data;
  assign dot_returned = sent & port_last;

  // Keep the state of each slot
  wire [63:0] slot_data [0:63];
  wire [1:0]  slot_kind [0:63];
  wire        slot_last [0:63];
  wire [63:0] slot_ready;

  wire [5:0]  head = read_pointer[5:0];
  wire        head_ready = slot_ready[head];
  wire        leave = advance & head_ready;

  genvar slot;

  generate
    for (slot = 0; slot < 64; slot = slot + 1) begin : g_slot
      localparam [5:0] INDEX = slot;

      reg  [63:0] data;
      reg  [1:0]  kind;
      reg         last;
      reg         ready;

      wire [5:0]  offset = INDEX - reserve_pointer[5:0];
      wire        reserved = reserve & (offset < reserve_count);
      wire        filled = finish_valid & (finish_slot == INDEX);
      wire        emptied = leave & (head == INDEX);

      always @(posedge clk) begin
        if (!rst_n) begin
          ready <= 1'b0;
        end else if (reserved) begin
          ready <= ~reserve_legal;
        end else if (filled) begin
          ready <= 1'b1;
        end else if (emptied) begin
          ready <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (reserved) begin
          last <= offset == (reserve_count - 6'd1);
          if (reserve_legal) begin
            kind <= KIND_RESULT;
          end else if (~reserve_raw) begin
            kind <= KIND_NAN;
          end else if (offset == 6'd9) begin
            kind <= KIND_FLAGS;
          end else begin
            kind <= KIND_ZERO;
          end
        end
      end

      // Gate the data clock of each slot
      // A slot's 64 data bits change only when the finisher fills it, so a clock gate takes the place of an enable
      // multiplexer on every bit, which would add about 4,000 cells to the top.
      wire        data_clk;

      kru_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (filled),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
      );

      always @(posedge data_clk) begin
        data <= finish_data;
      end

      assign slot_data[slot] = data;
      assign slot_kind[slot] = kind;
      assign slot_last[slot] = last;
      assign slot_ready[slot] = ready;
    end
  endgenerate

  // Pick the head beat
  reg  [63:0] head_data;

  always @(*) begin
    case (slot_kind[head])
      KIND_ZERO: head_data = 64'd0;
      KIND_FLAGS: head_data = ERROR_FLAGS;
      KIND_NAN: head_data = CANONICAL_NAN;
      default: head_data = slot_data[head];
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 7'd0;
      port_valid <= 1'b0;
    end else begin
      if (leave) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (advance) begin
        port_valid <= head_ready;
      end
    end
  end

  always @(posedge clk) begin
    if (leave) begin
      port_data <= head_data;
      port_last <= slot_last[head];
    end
  end

  assign busy = (used != 7'd0) | port_valid;

endmodule
