// Store stream band

module kru_store_band (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_open,
  input  wire         port_clocked,

  // Store port
  output wire [511:0] st_data,
  output wire         st_valid,
  input  wire         st_ready,

  // Slices
  input  wire [511:0] slice_st_data,
  input  wire [7:0]   slice_st_valid,
  output reg          op_hold,

  // Beats of issued STOREs
  input  wire         store_add,
  input  wire [8:0]   store_beats,

  output wire         busy
);

  // Control the skid buffer
  // st_ready low in cycle t stops the port register at edge t+1, the count
  // sees it in cycle t+1, and op_hold is high from cycle t+2. Beats taken at
  // edges t+1 and t+2 join the one already waiting, so three entries behind
  // the port register never overflow.
  reg  [2:0]  write_slot;
  reg  [2:0]  read_slot;
  reg  [1:0]  count;
  reg         port_valid;

  wire        full = count == 2'd3;
  wire        arrive = (|slice_st_valid) & ~op_hold;
  wire        sent = port_valid & port_clocked & st_ready;
  wire        advance = ~port_valid | sent;
  wire        present = count != 2'd0;
  wire        leave = advance & present;

  assign st_valid = port_valid & port_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 3'b001;
      read_slot <= 3'b001;
      count <= 2'd0;
    end else begin
      if (arrive) begin
        write_slot <= {write_slot[1:0], write_slot[2]};
      end
      if (leave) begin
        read_slot <= {read_slot[1:0], read_slot[2]};
      end
      count <= count + {1'b0, arrive} - {1'b0, leave};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (advance) begin
      port_valid <= present;
    end
  end

  // Hold the slices before the buffer can fill
  // The count is taken as if nothing left in this cycle or the next, and a
  // beat as if it arrived in every cycle without hold.
  wire [2:0]  committed = {1'b0, count} + {2'd0, ~op_hold};

  always @(posedge clk) begin
    if (!rst_n) begin
      op_hold <= 1'b0;
    end else begin
      op_hold <= committed >= 3'd3;
    end
  end

  // Hold the beats under each column
  genvar column;

  generate
    for (column = 0; column < 4; column = column + 1) begin : g_column
      reg  [127:0] entry [0:2];
      reg  [127:0] port_bits;
      wire [127:0] slice_bits = {slice_st_data[64*(column+4) +: 64], slice_st_data[64*column +: 64]};
      wire [127:0] head = ({128{read_slot[0]}} & entry[0]) | ({128{read_slot[1]}} & entry[1]) | ({128{read_slot[2]}} & entry[2]);

      always @(posedge clk) begin
        if (write_slot[0] & ~full) begin
          entry[0] <= slice_bits;
        end
        if (write_slot[1] & ~full) begin
          entry[1] <= slice_bits;
        end
        if (write_slot[2] & ~full) begin
          entry[2] <= slice_bits;
        end
      end

      always @(posedge clk) begin
        if (advance) begin
          port_bits <= head;
        end
      end

      assign st_data[64*column +: 64] = port_bits[63:0];
      assign st_data[64*(column+4) +: 64] = port_bits[127:64];
    end
  endgenerate

  // Count the store beats still to leave
  // Both counts are formed ahead and st_ready only selects one, because its input budget leaves no time for the
  // subtraction behind it.
  reg  [12:0] owed;
  wire [12:0] owed_added = owed + (store_add ? {4'd0, store_beats} : 13'd0);
  wire [12:0] owed_sent = owed_added - 13'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      owed <= 13'd0;
    end else if (sent) begin
      owed <= owed_sent;
    end else begin
      owed <= owed_added;
    end
  end

  assign busy = (owed != 13'd0) | present | port_valid;

endmodule
