// Behavioural ASAP7 inverter
module INVx1_ASAP7_75t_L (
  Y,
  A
);

  output Y;
  input  A;

  assign Y = ~A;

endmodule
