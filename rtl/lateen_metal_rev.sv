// Metal revision: a kit tie pair for each bit, of which the metal joins one to the bit.
module lateen_metal_rev #(
  parameter int REVISION = 0
) (
  output logic [7:0] revision
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_tie_low (
      .L (low)
    );

    // The cell that is not joined keeps an open output, so that a metal edit can move the bit to it.
    if (REVISION[b]) begin : g_one
      assign revision[b] = high;
    end else begin : g_zero
      assign revision[b] = low;
    end
  end

endmodule
