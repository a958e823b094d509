// -----------------------------------------------------------------------------
// cells.v : kit buffer as a wire, for the proofs
// -----------------------------------------------------------------------------

module BUFx4_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = A;

endmodule
