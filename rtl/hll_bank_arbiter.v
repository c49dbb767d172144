// Bank arbiter

// Round robin: the lane after the one served last has the highest priority.
module hll_bank_arbiter (
  clk,
  rst_n,
  enable,
  request,
  grant,
  granted
);

  `include "hll_config.vh"

  input  wire                           clk;
  input  wire                           rst_n;
  input  wire                           enable;
  input  wire [LANES_PER_PARTITION-1:0] request;
  output reg  [LANES_PER_PARTITION-1:0] grant;
  output wire                           granted;

  reg [1:0] winner;
  reg [1:0] last_served;
  integer   offset;
  integer   candidate;

  // Pick the first requesting lane after the last one served
  always @* begin
    grant = {LANES_PER_PARTITION{1'b0}};
    winner = 2'd0;
    for (offset = LANES_PER_PARTITION; offset >= 1; offset = offset - 1) begin
      candidate = ({30'd0, last_served} + offset) % LANES_PER_PARTITION;
      if (enable && request[candidate]) begin
        grant = {LANES_PER_PARTITION{1'b0}};
        grant[candidate] = 1'b1;
        winner = candidate[1:0];
      end
    end
  end

  assign granted = |grant;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_served <= LANES_PER_PARTITION - 1;
    end else if (granted) begin
      last_served <= winner;
    end
  end

endmodule
