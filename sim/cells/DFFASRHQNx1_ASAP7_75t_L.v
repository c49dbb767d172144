// Asynchronous set and reset flop model

// RESETN low forces QN high and SETN low forces QN low; with both low the
// cell leaves QN low.
module DFFASRHQNx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  output reg  QN
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule
