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
  output wire        form_room,
  input  wire        reserve,
  input  wire        reserve_legal,
  input  wire        reserve_raw,
  input  wire        reserve_overflow,

  // Merge side
  input  wire        sum_valid,
  input  wire        sum_last,
  output wire        dot_raw,
  output wire        dot_overflow,
  output wire        dot_legal,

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

  // Size the queue
  // A DOT waits in the slices' waiting slot until the collection register
  // frees for it, so it needs its slots and its form record only three
  // cycles before its first read. A DOT of more than 128 elements right
  // behind raw DOTs of 64 elements, ten cycles apart, issues four cycles after
  // the first read of the last of them and finds the four DOTs ahead holding
  // up to 34 slots, so 44 slots start it on time. Its record must also be
  // free then, and a record is held until the DOT's last beat is written, 34
  // cycles after its first read, so the four DOTs ahead still hold theirs and
  // five records are needed. A DOT that finds no free slot or record waits.
  localparam integer SLOTS = 44;
  localparam integer FORMS = 5;

  // Reserve slots in command order
  // Every DOT reserves its slots when it issues, and the finisher fills them
  // later. An illegal DOT runs in the slices as a DOT of length 0, and its
  // slots take the error beats when the finisher fills them, so its beats
  // leave no sooner than those of a DOT of length 0 in its place.
  reg  [5:0]  reserve_pointer;
  reg  [5:0]  read_pointer;
  reg  [6:0]  used;
  wire [3:0]  reserve_count = reserve_raw ? 4'd10 : 4'd1;
  wire [6:0]  reserve_sum = {1'b0, reserve_pointer} + {3'd0, reserve_count};
  wire [6:0]  reserve_wrap = reserve_sum - SLOTS;
  wire [5:0]  reserve_next = (reserve_sum >= SLOTS) ? reserve_wrap[5:0] : reserve_sum[5:0];

  // Count the slots in use, with a reservation and a departure in one cycle
  wire        leave;
  wire [6:0]  reserve_add = reserve ? {3'd0, reserve_count} : 7'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reserve_pointer <= 6'd0;
      used <= 7'd0;
    end else begin
      if (reserve) begin
        reserve_pointer <= reserve_next;
      end
      used <= used + reserve_add - {6'd0, leave};
    end
  end

  assign free = SLOTS - used;

  // Mark the slots of a reservation
  // The run of one or ten slots is shifted to the reserve pointer in twice
  // the queue's width, and the upper half wraps onto the lower.
  wire [9:0]         run_first = reserve_raw ? 10'h3FF : 10'h001;
  wire [9:0]         run_end = reserve_raw ? 10'h200 : 10'h001;
  wire [2*SLOTS-1:0] run_wide = {{(2 * SLOTS - 10){1'b0}}, run_first} << reserve_pointer;
  wire [2*SLOTS-1:0] end_wide = {{(2 * SLOTS - 10){1'b0}}, run_end} << reserve_pointer;
  wire [SLOTS-1:0]   reserve_mask = run_wide[SLOTS-1:0] | run_wide[2*SLOTS-1:SLOTS];
  wire [SLOTS-1:0]   end_mask = end_wide[SLOTS-1:0] | end_wide[2*SLOTS-1:SLOTS];

  // Record the form of each DOT
  reg         form_raw [0:FORMS-1];
  reg         form_overflow [0:FORMS-1];
  reg         form_legal [0:FORMS-1];
  reg  [5:0]  form_base [0:FORMS-1];
  reg  [2:0]  form_tail;
  reg  [2:0]  merge_head;
  reg  [2:0]  finish_head;
  reg  [2:0]  forms_held;
  wire        form_done = finish_valid & finish_last;
  wire        merge_done = sum_valid & sum_last;
  wire [2:0]  form_tail_next = (form_tail == FORMS - 1) ? 3'd0 : form_tail + 3'd1;
  wire [2:0]  merge_head_next = (merge_head == FORMS - 1) ? 3'd0 : merge_head + 3'd1;
  wire [2:0]  finish_head_next = (finish_head == FORMS - 1) ? 3'd0 : finish_head + 3'd1;

  assign form_room = forms_held != FORMS;

  always @(posedge clk) begin
    if (reserve) begin
      form_raw[form_tail] <= reserve_raw;
      form_overflow[form_tail] <= reserve_overflow;
      form_legal[form_tail] <= reserve_legal;
      form_base[form_tail] <= reserve_pointer;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      form_tail <= 3'd0;
      merge_head <= 3'd0;
      finish_head <= 3'd0;
      forms_held <= 3'd0;
    end else begin
      if (reserve) begin
        form_tail <= form_tail_next;
      end
      if (merge_done) begin
        merge_head <= merge_head_next;
      end
      if (form_done) begin
        finish_head <= finish_head_next;
      end
      forms_held <= forms_held + {2'd0, reserve} - {2'd0, form_done};
    end
  end

  // Hold the form from the first sum beat to the last
  assign dot_raw = form_raw[merge_head];
  assign dot_overflow = form_overflow[merge_head];
  assign dot_legal = form_legal[merge_head];

  // Place the finisher beats in their slots
  reg  [5:0]  finish_next;
  reg         finish_first;
  wire [5:0]  finish_slot = finish_first ? form_base[finish_head] : finish_next;
  wire [5:0]  finish_step = (finish_slot == SLOTS - 1) ? 6'd0 : finish_slot + 6'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      finish_first <= 1'b1;
    end else if (finish_valid) begin
      finish_first <= finish_last;
    end
  end

  always @(posedge clk) begin
    if (finish_valid) begin
      finish_next <= finish_step;
    end
  end

  assign outstanding = forms_held != 3'd0;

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
  wire [63:0] slot_data [0:SLOTS-1];
  wire [1:0]  slot_kind [0:SLOTS-1];
  wire        slot_last [0:SLOTS-1];
  wire [SLOTS-1:0] slot_ready;

  wire [5:0]  head = read_pointer;
  wire        head_ready = slot_ready[head];
  assign leave = advance & head_ready;
  wire [5:0]  head_next = (head == SLOTS - 1) ? 6'd0 : head + 6'd1;

  genvar slot;
  genvar part;

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
      localparam [5:0] INDEX = slot;

      reg  [1:0]  kind;
      reg         last;
      reg         ready;

      wire        reserved = reserve & reserve_mask[slot];
      wire        filled = finish_valid & (finish_slot == INDEX);
      wire        emptied = leave & (head == INDEX);

      always @(posedge clk) begin
        if (!rst_n) begin
          ready <= 1'b0;
        end else if (reserved) begin
          ready <= 1'b0;
        end else if (filled) begin
          ready <= 1'b1;
        end else if (emptied) begin
          ready <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (reserved) begin
          last <= end_mask[slot];
          if (reserve_legal) begin
            kind <= KIND_RESULT;
          end else if (~reserve_raw) begin
            kind <= KIND_NAN;
          end else if (end_mask[slot]) begin
            kind <= KIND_FLAGS;
          end else begin
            kind <= KIND_ZERO;
          end
        end
      end

      // Gate the data clock of each quarter of a slot
      // A slot's 64 data bits change only when the finisher fills it, so clock gates take the place of an
      // enable multiplexer on every bit. Each gate clocks 16 bits, which lie together beside their read
      // multiplexers, so that every gated clock stays short and sits level with the ungated leaves.
      for (part = 0; part < 4; part = part + 1) begin : g_part
        wire        data_clk;
        reg  [15:0] data;

        kru_clock_gate u_data_gate (
          .clk         (clk),
          .enable      (filled),
          .test_enable (test_enable),
          .gated_clk   (data_clk)
        );

        always @(posedge data_clk) begin
          data <= finish_data[16*part +: 16];
        end

        assign slot_data[slot][16*part +: 16] = data;
      end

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
      read_pointer <= 6'd0;
      port_valid <= 1'b0;
    end else begin
      if (leave) begin
        read_pointer <= head_next;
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
