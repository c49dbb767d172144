// Sketch update encoder

// Entry layout: {epoch, word[6:0], field[2:0], rank[5:0]}.
module hll_update_encoder (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        hash_valid,
  input  wire [63:0] hash_data,
  input  wire        epoch,
  output reg         update_valid,
  output reg  [1:0]  update_bank,
  output reg  [16:0] update_entry
);

  wire [5:0] rank;

  hll_rank_encoder u_rank (
    .value (hash_data[51:0]),
    .rank  (rank)
  );

  // U1 register
  always @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= hash_valid;
    end
  end

  always @(posedge clk) begin
    update_bank <= hash_data[63:62];
    update_entry <= {epoch, hash_data[61:52], rank};
  end

endmodule
