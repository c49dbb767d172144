// Radix-4 division step
module hll_estimate_divide_step (
  input  wire [23:0] remainder,
  input  wire [23:0] divisor,
  input  wire [25:0] divisor_triple,
  output wire [1:0]  digit,
  output wire [23:0] next_remainder
);

  wire [26:0] shifted;
  wire [26:0] minus_one;
  wire [26:0] minus_two;
  wire [26:0] minus_three;

  // Subtract one, two and three divisors in parallel; the remainder stays below the divisor
  assign shifted = {1'b0, remainder, 2'b00};
  assign minus_one = shifted - {3'b000, divisor};
  assign minus_two = shifted - {2'b00, divisor, 1'b0};
  assign minus_three = shifted - {1'b0, divisor_triple};

  assign digit = !minus_three[26] ? 2'd3 : !minus_two[26] ? 2'd2 : !minus_one[26] ? 2'd1 : 2'd0;
  assign next_remainder = !minus_three[26] ? minus_three[23:0] : !minus_two[26] ? minus_two[23:0] : !minus_one[26] ? minus_one[23:0] : shifted[23:0];

endmodule
