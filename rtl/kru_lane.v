// Slice lane

module kru_lane #(
  parameter WORD_BITS = 6
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire [1:0]           slot,

  input  wire                 issue_valid,
  input  wire                 issue_dot,
  input  wire [1:0]           issue_position,
  input  wire                 issue_mask,
  input  wire                 issue_first,
  input  wire                 issue_last,
  input  wire                 issue_keep,
  input  wire [1:0]           issue_vector,
  input  wire [31:0]          issue_scalar,

  input  wire                 load_valid,
  input  wire [1:0]           load_position,
  input  wire                 load_mask,
  input  wire                 load_first,
  input  wire                 load_last,
  input  wire                 load_partial,
  input  wire [1:0]           load_vector,
  input  wire [31:0]          load_data,

  input  wire                 store_buffer,
  input  wire [1:0]           store_position,
  output wire [31:0]          store_element,

  input  wire                 read_valid,
  input  wire [WORD_BITS+1:0] read_address,
  input  wire [1:0]           read_target,

  input  wire [127:0]         operand_a,
  input  wire [127:0]         operand_b,
  input  wire [127:0]         read_word,
  input  wire                 merge_valid,
  output wire                 access_valid,
  output wire                 access_write,
  output wire [WORD_BITS+1:0] access_address,
  output wire [1:0]           access_target,
  output wire [127:0]         write_data,

  output wire                 dot_valid,
  output wire                 dot_first,
  output wire                 dot_last,
  output wire                 dot_keep,
  output wire                 window_valid,
  output wire [127:0]         window_data,
  output wire [2:0]           window_segment,
  output wire                 window_negative,
  output wire                 window_nan,
  output wire                 window_pos_inf,
  output wire                 window_neg_inf,
  output wire [1:0]           math_done,
  output wire [3:0]           fma_flags,

  output wire                 write_last,
  output wire                 write_fma,
  output wire [1:0]           write_vector,
  output wire                 busy
);

  localparam TAG_WIDTH = 8;
  localparam TAG_MASK = 0;
  localparam TAG_POSITION = 1;
  localparam TAG_FIRST = 3;
  localparam TAG_LAST = 4;
  localparam TAG_KEEP = 5;
  localparam TAG_VECTOR = 6;
  localparam TARGET_MERGE = 2'd3;

  // Pick the elements of this cycle
  reg  [31:0] held_a;
  wire [31:0] element_a = (issue_position == 2'd3) ? held_a : operand_a[32*issue_position +: 32];
  wire [31:0] element_b = operand_b[32*issue_position +: 32];

  assign store_element = store_buffer ? operand_b[32*store_position +: 32] : operand_a[32*store_position +: 32];

  // Keep the fourth A element, because the next A word lands before it is used
  always @(posedge clk) begin
    if (issue_valid && issue_position == 2'd2) begin
      held_a <= operand_a[127:96];
    end
  end

  // Register the arithmetic inputs
  reg                 math_valid;
  reg                 math_dot;
  reg [31:0]          math_a;
  reg [31:0]          math_b;
  reg [31:0]          math_c;
  reg [TAG_WIDTH-1:0] math_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      math_valid <= 1'b0;
    end else begin
      math_valid <= issue_valid;
    end
  end

  always @(posedge clk) begin
    math_dot <= issue_dot;
    math_a <= issue_dot ? element_b : issue_scalar;
    math_b <= element_a;
    math_c <= element_b;
    math_tag <= {issue_vector, issue_keep, issue_last, issue_first, issue_position, issue_mask};
  end

  // Lane arithmetic
  wire                 math_dot_valid;
  wire [TAG_WIDTH-1:0] math_dot_tag;
  wire                 math_fma_valid;
  wire [31:0]          math_fma_result;
  wire [TAG_WIDTH-1:0] math_fma_tag;
  wire                 math_invalid;
  wire                 math_overflow;
  wire                 math_underflow;
  wire                 math_inexact;
  wire                 math_negative;
  wire                 math_nan;
  wire                 math_pos_inf;
  wire                 math_neg_inf;

  kru_lane_math #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_math (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(math_valid),
    .in_dot(math_dot),
    .in_a(math_a),
    .in_b(math_b),
    .in_c(math_c),
    .in_tag(math_tag),
    .dot_valid(math_dot_valid),
    .dot_window(window_data),
    .dot_segment(window_segment),
    .dot_negative(math_negative),
    .dot_nan(math_nan),
    .dot_pos_inf(math_pos_inf),
    .dot_neg_inf(math_neg_inf),
    .dot_tag(math_dot_tag),
    .fma_valid(math_fma_valid),
    .fma_result(math_fma_result),
    .fma_invalid(math_invalid),
    .fma_overflow(math_overflow),
    .fma_underflow(math_underflow),
    .fma_inexact(math_inexact),
    .fma_tag(math_fma_tag)
  );

  // Mask the products beyond the length
  assign dot_valid = math_dot_valid;
  assign dot_first = math_dot_tag[TAG_FIRST];
  assign dot_last = math_dot_tag[TAG_LAST];
  assign dot_keep = math_dot_tag[TAG_KEEP];
  assign window_valid = math_dot_valid & math_dot_tag[TAG_MASK];
  assign window_negative = window_valid & math_negative;
  assign window_nan = window_valid & math_nan;
  assign window_pos_inf = window_valid & math_pos_inf;
  assign window_neg_inf = window_valid & math_neg_inf;
  // Count both completions, because a DOT element issued two cycles after an FMA element leaves with it
  assign math_done = {1'b0, math_dot_valid} + {1'b0, math_fma_valid};

  wire fma_counted = math_fma_valid & math_fma_tag[TAG_MASK];

  assign fma_flags = {4{fma_counted}} & {math_inexact, math_underflow, math_overflow, math_invalid};

  // Write buffer
  reg  [95:0]          assembly;
  reg  [2:0]           assembly_mask;
  reg  [127:0]         write_word;
  reg  [3:0]           write_mask;
  reg                  write_valid;
  reg                  write_merge;
  reg                  write_merge_sent;
  reg                  write_last_word;
  reg                  write_from_fma;
  reg  [WORD_BITS+1:0] write_address;
  reg  [WORD_BITS-1:0] next_word;
  reg  [127:0]         complete_data;
  reg  [3:0]           complete_mask;

  // Choose the element for the write buffer
  wire        source_valid = math_fma_valid | load_valid;
  wire [1:0]  source_position = math_fma_valid ? math_fma_tag[TAG_POSITION +: 2] : load_position;
  wire        source_mask = math_fma_valid ? math_fma_tag[TAG_MASK] : load_mask;
  wire        source_first = math_fma_valid ? math_fma_tag[TAG_FIRST] : load_first;
  wire        source_last = math_fma_valid ? math_fma_tag[TAG_LAST] : load_last;
  wire        source_partial = math_fma_valid ? math_fma_tag[TAG_KEEP] : load_partial;
  wire [1:0]  source_vector = math_fma_valid ? math_fma_tag[TAG_VECTOR +: 2] : load_vector;
  wire [31:0] source_data = math_fma_valid ? math_fma_result : load_data;
  wire        source_end = (source_position == 2'd3) | (load_valid & load_last);

  // Hold a LOAD word that ends early in the assembly until the write buffer is free
  reg        deferred;
  reg [1:0]  deferred_position;
  reg        deferred_first;
  reg        deferred_last;
  reg        deferred_partial;
  reg [1:0]  deferred_vector;
  wire       defer = load_valid & source_end & write_valid;
  wire       release_word = deferred & ~write_valid;

  wire [1:0]  end_position = release_word ? deferred_position : source_position;
  wire [3:0]   assembly_mask_read = {assembly_mask[2], assembly_mask};
  wire [127:0] assembly_read = {assembly[95:64], assembly};
  wire         end_mask = release_word ? assembly_mask_read[deferred_position] : source_mask;
  wire [31:0]  end_data = release_word ? assembly_read[32*deferred_position +: 32] : source_data;
  wire        end_first = release_word ? deferred_first : source_first;
  wire        end_last = release_word ? deferred_last : source_last;
  wire        end_partial = release_word ? deferred_partial : source_partial;
  wire [1:0]  end_vector = release_word ? deferred_vector : source_vector;

  always @(posedge clk) begin
    if (!rst_n) begin
      deferred <= 1'b0;
    end else if (defer) begin
      deferred <= 1'b1;
    end else if (release_word) begin
      deferred <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (defer) begin
      deferred_position <= source_position;
      deferred_first <= source_first;
      deferred_last <= source_last;
      deferred_partial <= source_partial;
      deferred_vector <= source_vector;
    end
  end

  // A LOAD that ends inside a word completes it early
  wire                 complete = (source_valid & source_end & ~defer) | release_word;
  wire                 complete_merge = complete & end_last & end_partial;
  wire [WORD_BITS-1:0] complete_word = end_first ? {WORD_BITS{1'b0}} : next_word;

  always @(*) begin : assemble
    integer p;

    for (p = 0; p < 4; p = p + 1) begin
      if (p[1:0] < end_position) begin
        complete_data[32*p +: 32] = assembly[32*p +: 32];
        complete_mask[p] = assembly_mask[p];
      end else begin
        complete_data[32*p +: 32] = end_data;
        complete_mask[p] = (p[1:0] == end_position) & end_mask;
      end
    end
  end

  // Gather the first three elements of a word by constant position, since position 3 has no place here
  always @(posedge clk) begin : gather
    integer p;

    for (p = 0; p < 3; p = p + 1) begin
      if (source_valid && (!source_end || defer) && source_position == p[1:0]) begin
        assembly[32*p +: 32] <= source_data;
        assembly_mask[p] <= source_mask;
      end
    end
  end

  // Write the word in slot 2, after a read of the old word in slot 3 when elements are masked
  wire want_write = (write_valid & (~write_merge | write_merge_sent)) | (complete & ~complete_merge);
  wire want_merge = (write_valid & write_merge & ~write_merge_sent) | complete_merge;
  wire do_write = (slot == 2'd2) & want_write;
  wire do_merge = (slot == 2'd3) & want_merge;

  wire [WORD_BITS+1:0] buffer_address = write_valid ? write_address : {end_vector, complete_word};

  assign access_valid = read_valid | do_write | do_merge;
  assign access_write = do_write;
  assign access_address = (do_write | do_merge) ? buffer_address : read_address;
  assign access_target = do_merge ? TARGET_MERGE : read_target;
  assign write_data = write_word;

  assign write_last = do_write & (write_valid ? write_last_word : end_last);
  assign write_fma = do_write & (write_valid ? write_from_fma : math_fma_valid);
  assign write_vector = buffer_address[WORD_BITS +: 2];

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_merge_sent <= 1'b0;
    end else if (complete) begin
      write_valid <= ~do_write;
      write_merge_sent <= do_merge;
    end else begin
      if (do_write) begin
        write_valid <= 1'b0;
      end
      if (do_merge) begin
        write_merge_sent <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (complete) begin
      write_merge <= complete_merge;
      write_last_word <= end_last;
      write_from_fma <= math_fma_valid;
      write_address <= {end_vector, complete_word};
      write_mask <= complete_mask;
      next_word <= complete_word + 1'b1;
    end
  end

  // Fill the masked elements from the old word
  always @(posedge clk) begin : fill
    integer p;

    for (p = 0; p < 4; p = p + 1) begin
      if (complete) begin
        write_word[32*p +: 32] <= complete_data[32*p +: 32];
      end else if (merge_valid && !write_mask[p]) begin
        write_word[32*p +: 32] <= read_word[32*p +: 32];
      end
    end
  end

  assign busy = math_valid | write_valid | deferred | math_dot_valid | math_fma_valid;

endmodule
