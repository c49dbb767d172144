// Hash egress registers
module hll_egress #(
  parameter LANES = 16
) (
  input  wire                clk_core,
  input  wire                rst_n,
  input  wire [LANES-1:0]    partition_valid,
  input  wire [64*LANES-1:0] partition_data,
  output reg  [LANES-1:0]    hash_valid,
  output reg  [64*LANES-1:0] hash_data
);

  always @(posedge clk_core) begin
    if (!rst_n) begin
      hash_valid <= {LANES{1'b0}};
    end else begin
      hash_valid <= partition_valid;
    end
  end

  always @(posedge clk_core) begin
    hash_data <= partition_data;
  end

endmodule
