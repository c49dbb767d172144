// Rank encoder

// Rank is one plus the leading zeros of the 52 low hash bits (1 to 53).
module hll_rank_encoder (
  input  wire [51:0] value,
  output reg  [5:0]  rank
);

  integer position;

  always @* begin
    rank = 6'd53;
    for (position = 0; position < 52; position = position + 1) begin
      if (value[position]) begin
        rank = 6'd52 - position[5:0];
      end
    end
  end

endmodule
