// Key mixer

module hll_mixer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        key_valid,
  input  wire [63:0] key_data,
  output wire        hash_valid,
  output reg  [63:0] hash_data
);

  localparam [63:0] ROUND_1 = 64'hff51afd7ed558ccd;
  localparam [63:0] ROUND_2 = 64'hc4ceb9fe1a85ec53;

  reg  [63:0] key_s1;
  reg  [63:0] shifted_s3;
  reg  [63:0] product_s5;
  reg  [6:1]  valid;
  wire [63:0] shifted_1;
  wire [63:0] product_1;
  wire [63:0] product_2;

  // Valid through S1 to S6
  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 6'd0;
    end else begin
      valid <= {valid[5:1], key_valid};
    end
  end

  assign hash_valid = valid[6];

  // S1 input register
  always @(posedge clk) begin
    key_s1 <= key_data;
  end

  // S2 and S3 round 1
  assign shifted_1 = key_s1 ^ (key_s1 >> 33);

  hll_csd_multiplier #(
    .MULTIPLIER (ROUND_1)
  ) u_round_1 (
    .clk     (clk),
    .operand (shifted_1),
    .product (product_1)
  );

  // Take the round 2 xorshift into S3, so that the S4 tree starts at a register
  always @(posedge clk) begin
    shifted_s3 <= product_1 ^ (product_1 >> 33);
  end

  // S4 and S5 round 2
  hll_csd_multiplier #(
    .MULTIPLIER (ROUND_2)
  ) u_round_2 (
    .clk     (clk),
    .operand (shifted_s3),
    .product (product_2)
  );

  always @(posedge clk) begin
    product_s5 <= product_2;
  end

  // S6 final xorshift
  always @(posedge clk) begin
    hash_data <= product_s5 ^ (product_s5 >> 33);
  end

endmodule
