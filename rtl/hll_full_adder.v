// Full adder cell

// Both outputs of the kit cell are inverted. Because a full adder is self-dual,
// feeding it inverted inputs gives true outputs, so the carry-save tree tracks
// polarity per level instead of adding inverters here.
module hll_full_adder (
  input  wire a,
  input  wire b,
  input  wire c,
  output wire sum_n,
  output wire carry_n
);

  FAx1_ASAP7_75t_L u_cell (
    .A   (a),
    .B   (b),
    .CI  (c),
    .SN  (sum_n),
    .CON (carry_n)
  );

endmodule
