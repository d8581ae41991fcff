// Four-state model of the kit's AND2x2 cell.
module AND2x2_ASAP7_75t_R (
  input  A,
  input  B,
  output Y
);

  assign Y = A & B;

endmodule
