// Leading zero count
module hll_estimate_leading_zeros #(
  parameter LEVELS = 6
) (
  input  wire [(1<<LEVELS)-1:0] value,
  output wire [LEVELS-1:0]      count,
  output wire                   found
);

  genvar level;
  genvar node;
  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : g_level
      wire [(1<<(LEVELS-level))-1:0]       valid;
      wire [level*(1<<(LEVELS-level))-1:0] zeros;
      for (node = 0; node < (1 << (LEVELS - level)); node = node + 1) begin : g_node
        if (level == 1) begin : g_leaf
          assign valid[node] = value[2*node+1] | value[2*node];
          assign zeros[node] = ~value[2*node+1];
        end else begin : g_merge
          wire       high_valid;
          wire [level-2:0] high_zeros;
          wire [level-2:0] low_zeros;
          assign high_valid = g_level[level-1].valid[2*node+1];
          assign high_zeros = g_level[level-1].zeros[(level-1)*(2*node+1) +: level-1];
          assign low_zeros = g_level[level-1].zeros[(level-1)*(2*node) +: level-1];
          assign valid[node] = high_valid | g_level[level-1].valid[2*node];
          assign zeros[level*node +: level] = high_valid ? {1'b0, high_zeros} : {1'b1, low_zeros};
        end
      end
    end
  endgenerate

  assign count = g_level[LEVELS].zeros;
  assign found = g_level[LEVELS].valid;

endmodule
