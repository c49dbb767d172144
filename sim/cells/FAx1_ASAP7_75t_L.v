// Full adder cell model

module FAx1_ASAP7_75t_L (
  input  wire A,
  input  wire B,
  input  wire CI,
  output wire CON,
  output wire SN
);

  assign CON = ~((A & B) | (A & CI) | (B & CI));
  assign SN = ~(A ^ B ^ CI);

endmodule
