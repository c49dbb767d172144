// Clock gate cell

// The enable is forced on while the domain is in reset, so the flops behind the
// gate see the synchronous reset.
module hll_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire force_on,
  input  wire scan_en,
  output wire gated_clk
);

  wire cell_enable;

  assign cell_enable = enable | force_on;

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
