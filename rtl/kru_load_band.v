// Load stream band

module kru_load_band (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_open,
  input  wire         port_clocked,

  // Load port
  input  wire [511:0] ld_data,
  input  wire         ld_valid,
  output wire         ld_ready,

  // Beats of accepted LOADs
  input  wire         load_add,
  input  wire [8:0]   load_beats,

  // Slices
  output wire [511:0] slice_ld_data,
  output wire         slice_ld_valid,
  input  wire [7:0]   slice_ld_ready,

  output wire         busy
);

  // Control the port buffer
  // The three entries are the port registers. A beat is written into the
  // free entry in every cycle, and the write pointer moves only on a
  // transfer, so the wide data never waits on ld_valid.
  reg  [2:0]  write_slot;
  reg  [2:0]  read_slot;
  reg  [1:0]  count;
  reg  [12:0] owed;
  reg         ready;

  wire        full = count == 2'd3;
  wire        transfer = ld_valid & ready & port_clocked;
  wire        present = count != 2'd0;
  wire        take = present & (&slice_ld_ready);

  assign ld_ready = ready & port_open;
  assign slice_ld_valid = take;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 3'b001;
      read_slot <= 3'b001;
      count <= 2'd0;
    end else begin
      if (transfer) begin
        write_slot <= {write_slot[1:0], write_slot[2]};
      end
      if (take) begin
        read_slot <= {read_slot[1:0], read_slot[2]};
      end
      count <= count + {1'b0, transfer} - {1'b0, take};
    end
  end

  // Track the beats still owed to accepted LOADs
  // Both counts are formed ahead and the transfer only selects one, so that ld_valid reaches a multiplexer select.
  wire [12:0] owed_added = owed + (load_add ? {4'd0, load_beats} : 13'd0);
  wire [12:0] owed_taken = owed_added - 13'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      owed <= 13'd0;
    end else if (transfer) begin
      owed <= owed_taken;
    end else begin
      owed <= owed_added;
    end
  end

  // Raise ld_ready only for beats that are owed and have room
  // A transfer may happen in this cycle and another in the next, so both
  // the owed count and the free entries must cover two beats when ld_ready
  // is already high.
  wire        more_owed = owed_added > {12'd0, ready};
  wire        room = ({1'b0, count} + {2'd0, ready}) <= 3'd2;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= more_owed & room;
    end
  end

  // Hold the beats under each column
  genvar column;

  generate
    for (column = 0; column < 4; column = column + 1) begin : g_column
      reg  [127:0] entry [0:2];
      wire [127:0] port_bits = {ld_data[64*(column+4) +: 64], ld_data[64*column +: 64]};
      wire [127:0] head = ({128{read_slot[0]}} & entry[0]) | ({128{read_slot[1]}} & entry[1]) | ({128{read_slot[2]}} & entry[2]);

      always @(posedge clk) begin
        if (write_slot[0] & ~full) begin
          entry[0] <= port_bits;
        end
        if (write_slot[1] & ~full) begin
          entry[1] <= port_bits;
        end
        if (write_slot[2] & ~full) begin
          entry[2] <= port_bits;
        end
      end

      assign slice_ld_data[64*column +: 64] = head[63:0];
      assign slice_ld_data[64*(column+4) +: 64] = head[127:64];
    end
  endgenerate

  assign busy = (owed != 13'd0) | present;

endmodule
