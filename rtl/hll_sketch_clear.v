// Sketch clear after reset

// Erases word 0 to 127 of every macro on the 128 edges from the first edge
// that samples rst_n high. init_done rises on the last of them.
module hll_sketch_clear (
  input  wire       clk,
  input  wire       rst_n,
  output reg        clearing,
  output reg  [6:0] clear_address,
  output reg        init_done
);

  always @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= 7'd0;
      init_done <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        clearing <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

endmodule
