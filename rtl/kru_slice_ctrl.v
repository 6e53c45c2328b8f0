// Slice control

module kru_slice_ctrl #(
  parameter LANES = 2,
  parameter WORD_BITS = 6
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire [2:0]           slice_index,

  input  wire                 op_valid,
  input  wire [2:0]           op_code,
  input  wire [1:0]           op_dst,
  input  wire [1:0]           op_src,
  input  wire                 op_keep,
  input  wire [12:0]          op_length,
  input  wire [31:0]          op_scalar,
  output reg                  op_ready,
  input  wire                 op_hold,
  output reg  [3:0]           wr_pending,
  input  wire [63:0]          ld_data,
  input  wire                 ld_valid,
  output reg                  ld_ready,
  output reg  [63:0]          st_data,
  output reg                  st_valid,
  output reg  [3:0]           fma_flags,

  output reg  [1:0]           slot,
  output wire                 issue_valid,
  output wire                 issue_dot,
  output wire [1:0]           issue_position,
  output wire [LANES-1:0]     issue_mask,
  output wire                 issue_first,
  output wire                 issue_last,
  output wire                 issue_keep,
  output wire [1:0]           issue_vector,
  output wire [31:0]          issue_scalar,
  output wire                 operand_a_bank,
  output wire                 operand_b_bank,

  output wire                 load_valid,
  output wire [1:0]           load_position,
  output wire [LANES-1:0]     load_mask,
  output wire                 load_first,
  output wire                 load_last,
  output wire                 load_partial,
  output wire [1:0]           load_vector,
  output wire [LANES*32-1:0]  load_data,

  output reg                  store_buffer,
  output reg  [1:0]           store_position,
  input  wire [LANES*32-1:0]  store_element,

  output wire                 read_valid,
  output wire [WORD_BITS+1:0] read_address,
  output wire [1:0]           read_target,

  input  wire                 write_last,
  input  wire                 write_fma,
  input  wire [1:0]           write_vector,
  input  wire [LANES*4-1:0]   lane_fma_flags,
  input  wire [1:0]           math_done,
  input  wire                 dot_update,
  input  wire                 lane_busy,
  input  wire                 collect_busy,
  input  wire                 acc_valid,
  output wire                 lane_enable,
  output wire                 acc_enable
);

  localparam OP_LOAD = 3'd0;
  localparam OP_STORE = 3'd1;
  localparam OP_DOT = 3'd2;
  localparam OP_AXPY = 3'd3;
  localparam OP_XPAY = 3'd4;
  localparam TARGET_A = 2'd1;
  localparam TARGET_B = 2'd2;

  // Spacing of the last updates of two DOTs, so that a snapshot never lands during a collection
  localparam COLLECT_CYCLES = 10'd9;

  genvar l;
  genvar k;

  // Waiting operation
  reg        wait_valid;
  reg [2:0]  wait_code;
  reg [1:0]  wait_dst;
  reg [1:0]  wait_src;
  reg        wait_keep;
  reg [12:0] wait_length;
  reg [31:0] wait_scalar;

  wire accept = op_valid & op_ready;
  wire accept_work = accept & ((op_length != 13'd0) | (op_code == OP_DOT));
  wire accept_write = accept & (op_length != 13'd0) & ((op_code == OP_LOAD) | (op_code == OP_AXPY) | (op_code == OP_XPAY));

  // Capture whenever the slot is free, valid or not
  // op_valid is the AND of all eight slices' ready outputs and arrives late, as ld_valid does, so it only sets
  // wait_valid. An operation captured without it is never read, because wait_valid stays low.
  always @(posedge clk) begin
    if (op_ready) begin
      wait_code <= op_code;
      wait_dst <= op_dst;
      wait_src <= op_src;
      wait_keep <= op_keep;
      wait_length <= op_length;
      wait_scalar <= op_scalar;
    end
  end

  // Derive the sizes of the waiting operation
  wire [8:0] wait_count0 = wait_length[12:4] + {8'd0, wait_length[3:0] > {slice_index, 1'b0}};
  wire [8:0] wait_count1 = wait_length[12:4] + {8'd0, wait_length[3:0] > {slice_index, 1'b1}};
  wire [8:0] wait_beats = wait_length[12:4] + {8'd0, wait_length[3:0] != 4'd0};
  wire [9:0] wait_limit = (LANES == 2) ? {1'b0, wait_beats} : {wait_beats, 1'b0};
  wire       wait_zero = wait_length == 13'd0;
  wire       wait_partial = wait_length[5:0] != 6'd0;
  wire [7:0] frame_count2 = {1'b0, wait_length[12:6]} + {7'd0, wait_partial};
  wire [7:0] frame_count1 = wait_length[12:5] + {7'd0, wait_length[4:0] != 5'd0};
  wire [7:0] wait_frames = wait_zero ? 8'd1 : ((LANES == 2) ? frame_count2 : frame_count1);
  wire [9:0] wait_quads = {wait_frames, 2'b00};
  wire [9:0] wait_span = wait_zero ? 10'd0 : wait_quads - 10'd1;

  wire wait_is_dot = wait_code == OP_DOT;
  wire wait_is_load = wait_code == OP_LOAD;

  // Running operation
  reg                 run_valid;
  reg [2:0]           run_code;
  reg [1:0]           run_dst;
  reg [1:0]           run_src;
  reg                 run_keep;
  reg [31:0]          run_scalar;
  reg [8:0]           run_count0;
  reg [8:0]           run_count1;
  reg [8:0]           run_beats;
  reg [9:0]           run_limit;
  reg [7:0]           run_frames;
  reg                 run_zero;
  reg                 run_partial;
  reg [WORD_BITS-1:0] run_frame;
  reg [8:0]           load_beat;
  reg                 frame_issued;

  wire run_is_load = run_code == OP_LOAD;
  wire run_is_store = run_code == OP_STORE;
  wire run_is_dot = run_code == OP_DOT;
  wire run_is_fma = (run_code == OP_AXPY) | (run_code == OP_XPAY);
  wire frame_last = {{(8 - WORD_BITS){1'b0}}, run_frame} == run_frames - 1'b1;

  // Other state the start of an operation depends on
  reg  [9:0] collect_wait;
  reg  [6:0] fma_words;
  reg        gap_pending;
  reg  [1:0] buffer_busy;
  reg  [1:0] buffer_ready;
  reg        store_fill;
  reg        load_in_valid;
  reg        issue_active;
  wire       store_idle = buffer_busy == 2'b00;

  // Mask the elements of the current frame
  wire [LANES*4-1:0] frame_mask;
  wire [3:0]         frame_emit;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_position
      wire [WORD_BITS+1:0] position = {run_frame, k[1:0]};

      assign frame_emit[k] = {{(8 - WORD_BITS){1'b0}}, position} < run_limit;

      if (LANES == 2) begin : g_two
        assign frame_mask[k] = {1'b0, position} < run_count0;
        assign frame_mask[4+k] = {1'b0, position} < run_count1;
      end else begin : g_one
        wire [WORD_BITS:0] index = position[WORD_BITS+1:1];

        assign frame_mask[k] = {1'b0, index} < (k[0] ? run_count1 : run_count0);
      end
    end
  endgenerate

  // Decide the next frame in slot 3, or at once when nothing depends on the slot phase
  wire finishing = run_valid & ~run_is_load & frame_issued & frame_last;
  wire phase_free = ~run_valid & ~issue_active & (fma_words == 7'd0) & store_idle & ~load_in_valid & ~lane_busy & ~gap_pending;
  wire decision = (slot == 2'd3) | phase_free;
  wire gap_block = gap_pending | (finishing & run_is_fma & run_partial);

  // Hold a DOT of length 0 until the collection wait has run out
  // One cycle sooner, its segments would follow those of the DOT before it
  // with no idle cycle, which the finisher needs between two raw DOTs.
  wire collect_ready = collect_wait <= (wait_zero ? 10'd0 : wait_quads);

  reg can_start;

  always @(*) begin
    case (wait_code)
      OP_DOT: can_start = collect_ready & store_idle;
      OP_AXPY: can_start = store_idle & ~gap_block;
      OP_XPAY: can_start = store_idle & ~gap_block;
      OP_LOAD: can_start = (fma_words == 7'd0) & ~(finishing & run_is_fma) & ~gap_block;
      default: can_start = 1'b1;
    endcase
  end

  wire promote = decision & (~run_valid | finishing) & wait_valid & can_start;

  // Follow a LOAD by the next LOAD without a gap
  wire load_take = ld_valid & ld_ready;
  wire load_end = load_take & (load_beat == run_beats - 1'b1);
  wire chain_load = load_end & wait_valid & wait_is_load & ~run_partial;
  wire start = promote | chain_load;

  always @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      op_ready <= 1'b0;
    end else begin
      wait_valid <= (wait_valid & ~start) | accept_work;
      op_ready <= ~((wait_valid & ~start) | accept_work);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else if (start) begin
      run_valid <= 1'b1;
    end else if ((decision && finishing) || load_end) begin
      run_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      run_code <= wait_code;
      run_dst <= wait_dst;
      run_src <= wait_src;
      run_keep <= wait_keep;
      run_scalar <= wait_scalar;
      run_count0 <= wait_count0;
      run_count1 <= wait_count1;
      run_beats <= wait_beats;
      run_limit <= wait_limit;
      run_frames <= wait_frames;
      run_zero <= wait_zero;
      run_partial <= wait_partial;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      run_frame <= {WORD_BITS{1'b0}};
    end else if (decision && frame_issued && !frame_last) begin
      run_frame <= run_frame + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      load_beat <= 9'd0;
    end else if (load_take) begin
      load_beat <= load_beat + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else if (phase_free && promote) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      gap_pending <= 1'b0;
    end else if (load_end && run_partial) begin
      gap_pending <= 1'b1;
    end else if (decision) begin
      gap_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      collect_wait <= 10'd0;
    end else if (promote && wait_is_dot) begin
      collect_wait <= wait_span + COLLECT_CYCLES;
    end else if (collect_wait != 10'd0) begin
      collect_wait <= collect_wait - 1'b1;
    end
  end

  // Hold a STORE read into B while the last frame of a DOT or FMA still takes its B elements
  wire store_read_ok = ~op_hold & ~buffer_busy[store_fill] & ~(store_fill & issue_active);
  wire frame_go = (slot == 2'd0) & run_valid & ~run_is_load & (~run_is_store | store_read_ok);
  wire store_read = frame_go & run_is_store;

  // Issue the reads of the frame in slots 0 and 1
  always @(posedge clk) begin
    if (!rst_n) begin
      frame_issued <= 1'b0;
    end else if (slot == 2'd0) begin
      frame_issued <= frame_go;
    end
  end

  wire [1:0] vector_a = (run_code == OP_AXPY) ? run_src : run_dst;
  wire [1:0] vector_b = (run_code == OP_AXPY) ? run_dst : run_src;
  wire       second_read = (slot == 2'd1) & frame_issued & (run_is_dot | run_is_fma);

  assign read_valid = ((slot == 2'd0) & frame_go & ~run_zero) | (second_read & ~run_zero);
  assign read_address = {second_read ? vector_b : vector_a, run_frame};
  assign read_target = (second_read | (run_is_store & store_fill)) ? TARGET_B : TARGET_A;

  // Element issue of the frame, in the four cycles after its reads
  reg                 issue_dot_frame;
  reg                 issue_zero;
  reg                 issue_first_frame;
  reg                 issue_last_frame;
  reg                 issue_keep_flag;
  reg                 issue_partial;
  reg  [1:0]          issue_dst;
  reg  [31:0]         issue_scalar_value;
  reg  [LANES*4-1:0]  issue_frame_mask;
  reg                 issue_bank;
  wire                issue_load = decision & run_valid & frame_issued & (run_is_dot | run_is_fma);

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
    end else if (decision) begin
      issue_active <= issue_load;
    end
  end

  always @(posedge clk) begin
    if (issue_load) begin
      issue_dot_frame <= run_is_dot;
      issue_zero <= run_zero;
      issue_first_frame <= run_frame == {WORD_BITS{1'b0}};
      issue_last_frame <= frame_last;
      issue_keep_flag <= run_keep;
      issue_partial <= run_partial & run_is_fma;
      issue_dst <= run_dst;
      issue_scalar_value <= run_scalar;
      issue_frame_mask <= frame_mask;
      issue_bank <= run_frame[0];
    end
  end

  assign issue_valid = issue_active & (~issue_zero | (slot == 2'd0));
  assign issue_dot = issue_dot_frame;
  assign issue_position = slot;
  assign issue_first = issue_first_frame & (~issue_dot_frame | (slot == 2'd0));
  assign issue_last = issue_dot_frame ? (issue_zero | (issue_last_frame & (slot == 2'd3))) : issue_last_frame;
  assign issue_keep = issue_dot_frame ? issue_keep_flag : issue_partial;
  assign issue_vector = issue_dst;
  assign issue_scalar = issue_scalar_value;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_issue_mask
      assign issue_mask[l] = issue_frame_mask[4*l + slot];
    end
  endgenerate

  // Select the bank of each operand word when one lane serves both banks
  reg [1:0] buffer_bank;

  always @(posedge clk) begin
    if (store_read) begin
      buffer_bank[store_fill] <= run_frame[0];
    end
  end

  assign operand_a_bank = (issue_active & (slot != 2'd3)) ? issue_bank : buffer_bank[0];
  assign operand_b_bank = issue_active ? issue_bank : buffer_bank[1];

  // Count FMA words that have not been written back
  always @(posedge clk) begin
    if (!rst_n) begin
      fma_words <= 7'd0;
    end else begin
      fma_words <= fma_words + {6'd0, issue_load & run_is_fma} - {6'd0, write_fma};
    end
  end

  // Register the load beat
  reg [63:0] load_in_data;
  reg [8:0]  load_in_beat;
  reg        load_in_last;
  reg        load_in_mask0;
  reg        load_in_mask1;
  reg        load_in_partial;
  reg [1:0]  load_in_vector;
  reg        load_in_half;

  always @(posedge clk) begin
    if (!rst_n) begin
      load_in_valid <= 1'b0;
      load_in_half <= 1'b0;
    end else if (load_take) begin
      load_in_valid <= 1'b1;
      load_in_half <= 1'b0;
    end else if (LANES == 1 && load_in_valid && !load_in_half) begin
      load_in_half <= 1'b1;
    end else begin
      load_in_valid <= 1'b0;
      load_in_half <= 1'b0;
    end
  end

  // Capture whenever the port is ready, valid or not
  // ld_valid is the AND of all eight slices' ready outputs and reaches the slice late in the cycle, so it only
  // qualifies load_in_valid. The words captured without it are never read, because load_in_valid stays low.
  always @(posedge clk) begin
    if (ld_ready) begin
      load_in_data <= ld_data;
      load_in_beat <= load_beat;
      load_in_last <= load_beat == run_beats - 1'b1;
      load_in_mask0 <= load_beat < run_count0;
      load_in_mask1 <= load_beat < run_count1;
      load_in_partial <= run_partial;
      load_in_vector <= run_dst;
    end
  end

  assign load_valid = load_in_valid;
  assign load_partial = load_in_partial;
  assign load_vector = load_in_vector;

  generate
    if (LANES == 2) begin : g_load_two
      assign load_position = load_in_beat[1:0];
      assign load_first = load_in_beat[8:2] == 7'd0;
      assign load_last = load_in_last;
      assign load_mask = {load_in_mask1, load_in_mask0};
      assign load_data = load_in_data;
    end else begin : g_load_one
      assign load_position = {load_in_beat[0], load_in_half};
      assign load_first = load_in_beat[8:1] == 8'd0;
      assign load_last = load_in_last & load_in_half;
      assign load_mask = load_in_half ? load_in_mask1 : load_in_mask0;
      assign load_data = load_in_half ? load_in_data[63:32] : load_in_data[31:0];
    end
  endgenerate

  // Open the load port for the running or the next LOAD
  wire load_next = (run_valid & run_is_load & ~load_end) | chain_load | (promote & wait_is_load);

  always @(posedge clk) begin
    if (!rst_n) begin
      ld_ready <= 1'b0;
    end else begin
      ld_ready <= load_next & ((LANES == 2) | ~load_take);
    end
  end

  // Track the two store buffers from read to last element
  reg [LANES*4-1:0] buffer_mask [0:1];
  reg [3:0]         buffer_emit [0:1];
  reg               land_valid;
  reg               land_buffer;
  reg               landed_valid;
  reg               landed_buffer;

  wire       consume = ~op_hold & buffer_ready[store_buffer];
  wire [3:0] consume_emit = buffer_emit[store_buffer];
  wire       consume_end = consume & ((store_position == 2'd3) | ~consume_emit[store_position + 1'b1]);

  always @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      landed_valid <= 1'b0;
    end else begin
      land_valid <= store_read;
      landed_valid <= land_valid;
    end
  end

  always @(posedge clk) begin
    land_buffer <= store_fill;
    landed_buffer <= land_buffer;
  end

  always @(posedge clk) begin
    if (store_read) begin
      buffer_mask[store_fill] <= frame_mask;
      buffer_emit[store_fill] <= frame_emit;
    end
  end

  always @(posedge clk) begin : buffers
    integer i;

    if (!rst_n) begin
      buffer_busy <= 2'b00;
      buffer_ready <= 2'b00;
      store_fill <= 1'b0;
      store_buffer <= 1'b0;
      store_position <= 2'd0;
    end else begin
      for (i = 0; i < 2; i = i + 1) begin
        if (store_read && store_fill == i[0]) begin
          buffer_busy[i] <= 1'b1;
        end else if (consume_end && store_buffer == i[0]) begin
          buffer_busy[i] <= 1'b0;
        end
        if (landed_valid && landed_buffer == i[0]) begin
          buffer_ready[i] <= 1'b1;
        end else if (consume_end && store_buffer == i[0]) begin
          buffer_ready[i] <= 1'b0;
        end
      end
      store_fill <= store_fill ^ store_read;
      if (consume_end) begin
        store_buffer <= ~store_buffer;
        store_position <= 2'd0;
      end else if (consume) begin
        store_position <= store_position + 1'b1;
      end
    end
  end

  // Send masked elements as zero
  wire [LANES*4-1:0] consume_mask = buffer_mask[store_buffer];
  wire [LANES*32-1:0] store_masked;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_store
      assign store_masked[32*l +: 32] = consume_mask[4*l + store_position] ? store_element[32*l +: 32] : 32'd0;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
    end else if (!op_hold) begin
      st_valid <= consume & ((LANES == 2) | store_position[0]);
    end
  end

  generate
    if (LANES == 2) begin : g_store_two
      always @(posedge clk) begin
        if (consume) begin
          st_data <= store_masked;
        end
      end
    end else begin : g_store_one
      reg [31:0] store_low;

      always @(posedge clk) begin
        if (consume && !store_position[0]) begin
          store_low <= store_masked;
        end
      end

      always @(posedge clk) begin
        if (consume && store_position[0]) begin
          st_data <= {store_masked, store_low};
        end
      end
    end
  endgenerate

  // Hold each written vector as pending until its last word is in the bank
  reg       clear_valid;
  reg [1:0] clear_vector;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= write_last;
    end
  end

  always @(posedge clk) begin
    clear_vector <= write_vector;
  end

  always @(posedge clk) begin : pending
    integer i;

    if (!rst_n) begin
      wr_pending <= 4'd0;
    end else begin
      for (i = 0; i < 4; i = i + 1) begin
        if (accept_write && op_dst == i[1:0]) begin
          wr_pending[i] <= 1'b1;
        end else if (clear_valid && clear_vector == i[1:0]) begin
          wr_pending[i] <= 1'b0;
        end
      end
    end
  end

  // Collect the FMA flags of both lanes
  reg [3:0] flags_any;

  always @(*) begin : flags
    integer i;

    flags_any = 4'd0;
    for (i = 0; i < LANES; i = i + 1) begin
      flags_any = flags_any | lane_fma_flags[4*i +: 4];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fma_flags <= 4'd0;
    end else begin
      fma_flags <= flags_any;
    end
  end

  // Enable the lane and accumulator clocks while they have work
  reg [5:0] math_count;
  reg [1:0] acc_linger;

  always @(posedge clk) begin
    if (!rst_n) begin
      math_count <= 6'd0;
    end else begin
      math_count <= math_count + {5'd0, issue_valid} - {4'd0, math_done};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      acc_linger <= 2'd0;
    end else if (dot_update) begin
      acc_linger <= 2'd3;
    end else if (acc_linger != 2'd0) begin
      acc_linger <= acc_linger - 1'b1;
    end
  end

  wire dot_work = (wait_valid & wait_is_dot) | (run_valid & run_is_dot) | (issue_active & issue_dot_frame);

  assign lane_enable = ~rst_n | wait_valid | run_valid | issue_active | load_in_valid | (math_count != 6'd0) | lane_busy;
  assign acc_enable = ~rst_n | dot_work | (math_count != 6'd0) | (acc_linger != 2'd0) | collect_busy | acc_valid;

endmodule
