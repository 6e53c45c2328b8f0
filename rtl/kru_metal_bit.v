// Metal-programmable bit

module kru_metal_bit #(
  parameter VALUE = 0
) (
  output wire value
);

  (* keep *) wire high;
  (* keep *) wire low;

  // Keep both ties beside each other, so that a change of the upper layers alone can move the output to the other
  (* keep *) TIEHIx1_ASAP7_75t_L u_high (
    .H(high)
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_low (
    .L(low)
  );

  generate
    if (VALUE != 0) begin : drive_high
      assign value = high;
    end else begin : drive_low
      assign value = low;
    end
  endgenerate

endmodule
