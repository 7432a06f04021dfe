module revision_ties #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // One kit tie cell per bit, under one name whatever its value, so that a
  // change in metal alone can set a bit by moving its connection.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    if (VALUE[bit_index]) begin : g_tie
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (revision[bit_index])
      );
    end else begin : g_tie
      TIELOx1_ASAP7_75t_R u_tie (
        .L (revision[bit_index])
      );
    end
  end

endmodule
