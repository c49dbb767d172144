// Swap and merge pass controller
module hll_pass_control #(
  parameter PARTITIONS = 8
) (
  input  wire                  clk_core,
  input  wire                  rst_n,
  input  wire                  swap_req,
  output wire                  swap_ack,
  input  wire [PARTITIONS-1:0] init_done,
  output reg                   init_done_all,
  output reg                   core_down,
  input  wire [PARTITIONS-1:0] drained,
  output wire                  swap_marker,
  output reg  [PARTITIONS-1:0] merge_start,
  output reg                   merge_clear,
  output reg                   merge_active,
  input  wire                  merge_done,
  input  wire                  estimate_done,
  output reg                   pass_running,
  output reg                   pass_toggle
);

  localparam IDLE      = 2'd0;
  localparam WAIT_LOW  = 2'd1;
  localparam WAIT_HIGH = 2'd2;
  localparam MERGE     = 2'd3;

  wire       req_sync;
  reg        req_seen;
  reg        drained_low;
  reg        drained_high;
  reg  [1:0] state;
  wire       launch;

  hll_sync #(.STAGES(2)) u_req_sync (
    .clk (clk_core),
    .d   (swap_req),
    .q   (req_sync)
  );

  // Follow the synchronized request also in reset, so that a request held
  // high through a core reset is not taken as a new one
  always @(posedge clk_core) begin
    req_seen <= req_sync;
  end

  assign swap_ack = req_seen;

  // Start a pass on a new request only when idle and out of reset and clearing
  assign swap_marker = req_sync & ~req_seen & (state == IDLE) & ~core_down;
  assign launch = (state == WAIT_HIGH) & drained_high;

  // Track partition status
  always @(posedge clk_core) begin
    if (!rst_n) begin
      init_done_all <= 1'b0;
      core_down <= 1'b1;
      drained_low <= 1'b0;
      drained_high <= 1'b0;
    end else begin
      init_done_all <= &init_done;
      core_down <= ~init_done_all;
      drained_low <= ~|drained;
      drained_high <= &drained;
    end
  end

  // Sequence the pass
  always @(posedge clk_core) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_running <= 1'b0;
      pass_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (swap_marker) begin
            state <= WAIT_LOW;
            pass_running <= 1'b1;
          end
        end
        WAIT_LOW: begin
          if (drained_low) begin
            state <= WAIT_HIGH;
          end
        end
        WAIT_HIGH: begin
          if (drained_high) begin
            state <= MERGE;
          end
        end
        MERGE: begin
          if (estimate_done) begin
            state <= IDLE;
            pass_running <= 1'b0;
            pass_toggle <= ~pass_toggle;
          end
        end
      endcase
    end
  end

  // Issue merge_start to every partition and to the merge unit on one edge
  always @(posedge clk_core) begin
    if (!rst_n) begin
      merge_start <= {PARTITIONS{1'b0}};
      merge_clear <= 1'b0;
      merge_active <= 1'b0;
    end else begin
      merge_start <= {PARTITIONS{launch}};
      merge_clear <= launch;
      if (launch) begin
        merge_active <= 1'b1;
      end else if (merge_done) begin
        merge_active <= 1'b0;
      end
    end
  end

endmodule
