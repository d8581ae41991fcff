// Two-input AND built on the kit's AND2x2 cell, for gates that the flow must find by name.
module cs_and_gate (
  input  logic a,
  input  logic b,
  output logic y
);

  AND2x2_ASAP7_75t_R u_cell (
    .A (a),
    .B (b),
    .Y (y)
  );

endmodule
