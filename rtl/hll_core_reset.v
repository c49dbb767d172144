// Core reset synchronizer and distribution
module hll_core_reset #(
  parameter PARTITIONS = 8
) (
  input  wire                  clk_core,
  input  wire                  rst_core_n,
  output wire                  sync_n,
  output reg  [PARTITIONS-1:0] partition_rst_n,
  output reg                   west_rst_n,
  output reg                   east_rst_n,
  output reg                   centre_rst_n
);

  reg first_rst_n;

  hll_reset_sync u_sync (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .sync_n (sync_n)
  );

  // Register the reset twice, the second stage replicated per region so that
  // every partition and every strip sees it on the same edge
  always @(posedge clk_core) begin
    first_rst_n <= sync_n;
    partition_rst_n <= {PARTITIONS{first_rst_n}};
    west_rst_n <= first_rst_n;
    east_rst_n <= first_rst_n;
    centre_rst_n <= first_rst_n;
  end

endmodule
