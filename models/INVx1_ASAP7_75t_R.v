// simulation model of the kit's inverter, for the project's own simulator runs
module INVx1_ASAP7_75t_R (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule
