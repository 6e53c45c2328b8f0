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

  // Count the reserved slots in command order
  // Every DOT reserves its slots when it issues, and the finisher fills them
  // later, one beat a cycle in ring order, since DOTs finish in the order in
  // which they reserve. A slot is free again when its beat leaves.
  reg  [6:0]  used;
  wire        leave;
  wire [6:0]  reserve_add = !reserve ? 7'd0 : (reserve_raw ? 7'd10 : 7'd1);

  always @(posedge clk) begin
    if (!rst_n) begin
      used <= 7'd0;
    end else begin
      used <= used + reserve_add - {6'd0, leave};
    end
  end

  assign free = SLOTS - used;

  // Record the form of each DOT
  reg         form_raw [0:FORMS-1];
  reg         form_overflow [0:FORMS-1];
  reg         form_legal [0:FORMS-1];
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

  assign outstanding = forms_held != 3'd0;

  // Hold the form from the first sum beat to the last
  assign dot_raw = form_raw[merge_head];
  assign dot_overflow = form_overflow[merge_head];
  assign dot_legal = form_legal[merge_head];

  // Replace the beats of an illegal DOT by its error beats
  // An illegal DOT runs in the slices as a DOT of length 0, so the finisher
  // sends its beats no sooner than those of a DOT of length 0 in its place.
  wire        finish_legal = form_legal[finish_head];
  wire        finish_raw = form_raw[finish_head];
  reg  [63:0] fill_data;

  always @(*) begin
    if (finish_legal) begin
      fill_data = finish_data;
    end else if (!finish_raw) begin
      fill_data = CANONICAL_NAN;
    end else if (finish_last) begin
      fill_data = ERROR_FLAGS;
    end else begin
      fill_data = 64'd0;
    end
  end

  // Fill the slots in ring order
  reg  [5:0]  fill_pointer;
  reg  [5:0]  read_pointer;
  reg  [5:0]  ready_count;
  wire [5:0]  fill_next = (fill_pointer == SLOTS - 1) ? 6'd0 : fill_pointer + 6'd1;
  wire [5:0]  read_next = (read_pointer == SLOTS - 1) ? 6'd0 : read_pointer + 6'd1;
  wire        head_ready = ready_count != 6'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer <= 6'd0;
      ready_count <= 6'd0;
    end else begin
      if (finish_valid) begin
        fill_pointer <= fill_next;
      end
      ready_count <= ready_count + {5'd0, finish_valid} - {5'd0, leave};
    end
  end

  // Register the return port
  reg         port_valid;
  reg  [63:0] port_data;
  reg         port_last;
  wire        sent = port_valid & port_clocked & ret_ready;
  wire        advance = ~port_valid | sent;

  assign leave = advance & head_ready;
  assign ret_valid = port_valid & port_open;
  assign ret_data = port_data;
  assign dot_returned = sent & port_last;

  // Keep the beat of each slot
  wire [63:0] slot_data [0:SLOTS-1];
  wire        slot_last [0:SLOTS-1];

  genvar slot;
  genvar part;

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
      localparam [5:0] INDEX = slot;

      wire        filled = finish_valid & (fill_pointer == INDEX);

      // Gate the data clock of each quarter of a slot
      // A slot changes only when the finisher fills it, so clock gates take the place of an enable multiplexer on
      // every bit. Each gate clocks 16 bits, which lie together beside their read multiplexers, so that every gated
      // clock stays short and sits level with the ungated leaves. The first quarter also holds the beat's last flag.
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
          data <= fill_data[16*part +: 16];
        end

        assign slot_data[slot][16*part +: 16] = data;

        if (part == 0) begin : g_last
          reg last;

          always @(posedge data_clk) begin
            last <= finish_last;
          end

          assign slot_last[slot] = last;
        end
      end
    end
  endgenerate

  // Load the head beat into the port register
  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 6'd0;
      port_valid <= 1'b0;
    end else begin
      if (leave) begin
        read_pointer <= read_next;
      end
      if (advance) begin
        port_valid <= head_ready;
      end
    end
  end

  always @(posedge clk) begin
    if (leave) begin
      port_data <= slot_data[read_pointer];
      port_last <= slot_last[read_pointer];
    end
  end

  assign busy = (used != 7'd0) | port_valid;

endmodule
