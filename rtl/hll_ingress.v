// Key ingress and ready registers
module hll_ingress #(
  parameter LANES      = 16,
  parameter PARTITIONS = 8
) (
  input  wire                  clk_core,
  input  wire                  rst_n,
  input  wire                  core_sync_n,
  input  wire                  init_done_all,
  input  wire [LANES-1:0]      key_valid,
  input  wire [64*LANES-1:0]   key_data,
  output wire [LANES-1:0]      key_ready,
  input  wire [LANES-1:0]      partition_ready,
  input  wire                  swap_marker,
  output reg  [LANES-1:0]      stage_valid,
  output reg  [64*LANES-1:0]   stage_data,
  output reg  [PARTITIONS-1:0] stage_swap
);

  reg  [LANES-1:0] ready;
  wire [LANES-1:0] accept;

  // Drop ready at once when the core reset is asserted
  assign key_ready = ready & {LANES{core_sync_n}};
  assign accept = key_valid & key_ready;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      ready <= {LANES{1'b0}};
      stage_valid <= {LANES{1'b0}};
      stage_swap <= {PARTITIONS{1'b0}};
    end else begin
      ready <= partition_ready & {LANES{init_done_all}};
      stage_valid <= accept;
      stage_swap <= {PARTITIONS{swap_marker}};
    end
  end

  // Load key data on every edge, since only valid data is used downstream
  always @(posedge clk_core) begin
    stage_data <= key_data;
  end

endmodule
