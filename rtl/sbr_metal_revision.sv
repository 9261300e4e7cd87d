module sbr_metal_revision #(
  parameter logic [3:0] VALUE = 4'd0
) (
  output logic [3:0] revision
);

  // each bit has a tie-high and a tie-low cell side by side, so that a metal
  // change can move the bit from one to the other
  for (genvar i = 0; i < 4; i++) begin : bit_cell
    logic high;
    logic low;

    (* keep *)
    TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    (* keep *)
    TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    if (VALUE[i]) begin : joined_high
      assign revision[i] = high;
    end else begin : joined_low
      assign revision[i] = low;
    end
  end

endmodule
