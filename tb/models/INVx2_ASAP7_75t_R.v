// Behavioural model of the INVx2 kit cell

module INVx2_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
