// Half adder cell

// Both outputs of the kit cell are inverted (sum_n = a XNOR b, carry_n = a NAND b).
module hll_half_adder (
  input  wire a,
  input  wire b,
  output wire sum_n,
  output wire carry_n
);

  HAxp5_ASAP7_75t_L u_cell (
    .A   (a),
    .B   (b),
    .SN  (sum_n),
    .CON (carry_n)
  );

endmodule
