// Half adder cell model

module HAxp5_ASAP7_75t_L (
  input  wire A,
  input  wire B,
  output wire CON,
  output wire SN
);

  assign CON = ~(A & B);
  assign SN = ~(A ^ B);

endmodule
