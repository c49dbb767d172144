// Constant multiplier

// The product modulo 2^64 of the operand and a constant: a carry-save tree of
// the constant's canonical signed digits, registered as two rows, then a
// carry-propagate add that the next register of the caller captures.
module hll_csd_multiplier #(
  parameter [63:0] MULTIPLIER = 64'd1
) (
  input  wire        clk,
  input  wire [63:0] operand,
  output wire [63:0] product
);

  // Recode into {negative digits, positive digits}
  function [127:0] csd_digits;
    input [63:0] value;
    reg [64:0] rest;
    reg [63:0] positive;
    reg [63:0] negative;
    integer position;
    begin
      rest = {1'b0, value};
      positive = 64'd0;
      negative = 64'd0;
      for (position = 0; position < 64; position = position + 1) begin
        if (rest[position]) begin
          if (rest[position + 1]) begin
            negative[position] = 1'b1;
            rest = rest + (65'd1 << position);
          end else begin
            positive[position] = 1'b1;
            rest = rest - (65'd1 << position);
          end
        end
      end
      csd_digits = {negative, positive};
    end
  endfunction

  // Count the digits below a position
  function integer digits_below;
    input [63:0] digits;
    input integer position;
    integer index;
    begin
      digits_below = 0;
      for (index = 0; index < position; index = index + 1) begin
        digits_below = digits_below + digits[index];
      end
    end
  endfunction

  // Column heights and frozen columns at one level of the tree.
  // A column is frozen once it holds two bits or fewer and every column below
  // it is frozen, so it gets no more carries. Its bits then leave the tree as
  // they are. Every other bit at level L has polarity L mod 2 (1 = inverted):
  // full adders flip the polarity, half adders run only at even levels (true
  // inputs), and bits passed down a level are inverted.
  // The result holds 8 bits per column: bits 6:0 height, bit 7 frozen.
  function [511:0] tree_level;
    input [63:0] digits;
    input integer level;
    reg [511:0] state;
    reg [511:0] next_state;
    integer step;
    integer column;
    integer height;
    integer full;
    integer half;
    integer kept;
    integer carries;
    begin
      height = 0;
      for (column = 0; column < 64; column = column + 1) begin
        height = height + digits[column];
        state[8*column +: 8] = height[7:0];
      end
      for (step = 0; step <= level; step = step + 1) begin
        for (column = 0; column < 64; column = column + 1) begin
          if (state[8*column +: 7] <= 7'd2 && (column == 0 || state[8*column - 1])) begin
            state[8*column + 7] = 1'b1;
          end
        end
        if (step < level) begin
          next_state = 512'd0;
          for (column = 0; column < 64; column = column + 1) begin
            height = {25'd0, state[8*column +: 7]};
            full = adders(height, state[8*column + 7]);
            half = half_adders(height, state[8*column + 7], step);
            kept = full + half + passed(height, state[8*column + 7], step) + column_height(next_state, column);
            next_state[8*column +: 8] = kept[7:0];
            if (column < 63) begin
              carries = full + half;
              next_state[8*(column + 1) +: 8] = carries[7:0];
            end
          end
          state = next_state;
        end
      end
      tree_level = state;
    end
  endfunction

  // Read one column of a level
  function integer column_height;
    input [511:0] state;
    input integer column;
    begin
      column_height = 0;
      if (column >= 0 && column < 64) begin
        column_height = {25'd0, state[8*column +: 7]};
      end
    end
  endfunction

  function column_frozen;
    input [511:0] state;
    input integer column;
    begin
      column_frozen = 1'b1;
      if (column >= 0 && column < 64) begin
        column_frozen = state[8*column + 7];
      end
    end
  endfunction

  // Full adders in a column
  function integer adders;
    input integer height;
    input frozen;
    begin
      adders = frozen ? 0 : height / 3;
    end
  endfunction

  // Half adders in a column (true-polarity levels only)
  function integer half_adders;
    input integer height;
    input frozen;
    input integer level;
    begin
      half_adders = (!frozen && height % 3 == 2 && level % 2 == 0) ? 1 : 0;
    end
  endfunction

  // Bits passed down without an adder
  function integer passed;
    input integer height;
    input frozen;
    input integer level;
    begin
      if (frozen) begin
        passed = height;
      end else if (half_adders(height, frozen, level) == 1) begin
        passed = 0;
      end else begin
        passed = height % 3;
      end
    end
  endfunction

  // Find the number of reduction levels
  function integer tree_depth;
    input [63:0] digits;
    reg [511:0] state;
    integer level;
    integer column;
    integer tallest;
    begin
      tree_depth = 0;
      for (level = 15; level >= 0; level = level - 1) begin
        state = tree_level(digits, level);
        tallest = 0;
        for (column = 0; column < 64; column = column + 1) begin
          if (column_height(state, column) > tallest) begin
            tallest = column_height(state, column);
          end
        end
        if (tallest <= 2) begin
          tree_depth = level;
        end
      end
    end
  endfunction

  // Mark the inverted bits of one final row.
  // A column frozen at level L keeps polarity L mod 2.
  function [63:0] final_inverted;
    input [63:0] digits;
    input integer depth;
    input integer row;
    reg [511:0] state;
    reg [63:0] decided;
    integer level;
    integer column;
    begin
      final_inverted = 64'd0;
      decided = 64'd0;
      for (level = 0; level <= depth; level = level + 1) begin
        state = tree_level(digits, level);
        for (column = 0; column < 64; column = column + 1) begin
          if (!decided[column] && (state[8*column + 7] || level == depth)) begin
            decided[column] = 1'b1;
            final_inverted[column] = (column_height(state, column) > row) && (level % 2 == 1);
          end
        end
      end
    end
  endfunction

  localparam [127:0] RECODED = csd_digits(MULTIPLIER);
  localparam [63:0] POSITIVE = RECODED[63:0];
  localparam [63:0] NEGATIVE = RECODED[127:64];
  localparam [63:0] DIGITS = POSITIVE | NEGATIVE;
  localparam integer ROWS = digits_below(DIGITS, 64);
  localparam integer DEPTH = tree_depth(DIGITS);
  localparam integer LEVEL_BITS = 64 * ROWS;
  localparam [63:0] SUM_INVERTED = final_inverted(DIGITS, DEPTH, 0);
  localparam [63:0] CARRY_INVERTED = final_inverted(DIGITS, DEPTH, 1);
  localparam [511:0] FINAL_STATE = tree_level(DIGITS, DEPTH);

  // Bit p of column k in a level is bit k*ROWS + p
  wire [LEVEL_BITS-1:0] partial_bits;
  wire [63:0] operand_n;
  wire [63:0] sum_row;
  wire [63:0] carry_row;
  reg  [63:0] sum_row_q;
  reg  [63:0] carry_row_q;

  assign operand_n = ~operand;

  genvar level;
  genvar column;
  genvar index;

  generate
    // Place the partial products
    // A digit -1 at position s adds (~operand << s) here and 2^s to the correction.
    for (column = 0; column < 64; column = column + 1) begin : partial_column
      localparam integer BASE = column * ROWS;
      for (index = 0; index <= column; index = index + 1) begin : digit
        if (POSITIVE[index]) begin : positive
          assign partial_bits[BASE + digits_below(DIGITS, index)] = operand[column - index];
        end
        if (NEGATIVE[index]) begin : negative
          assign partial_bits[BASE + digits_below(DIGITS, index)] = operand_n[column - index];
        end
      end
      for (index = digits_below(DIGITS, column + 1); index < ROWS; index = index + 1) begin : unused
        assign partial_bits[BASE + index] = 1'b0;
      end
    end

    // Reduce each level with full and half adders
    for (level = 0; level < DEPTH; level = level + 1) begin : reduce
      localparam [511:0] STATE = tree_level(DIGITS, level);

      wire [LEVEL_BITS-1:0] level_in;
      wire [LEVEL_BITS-1:0] level_out;

      if (level == 0) begin : first
        assign level_in = partial_bits;
      end else begin : later
        assign level_in = reduce[level - 1].level_out;
      end

      for (column = 0; column < 64; column = column + 1) begin : reduce_column
        localparam integer HEIGHT = column_height(STATE, column);
        localparam FROZEN = column_frozen(STATE, column);
        localparam integer FULL = adders(HEIGHT, FROZEN);
        localparam integer HALF = half_adders(HEIGHT, FROZEN, level);
        localparam integer PASSED = passed(HEIGHT, FROZEN, level);
        localparam integer KEPT = FULL + HALF + PASSED;
        localparam integer BELOW_HEIGHT = column_height(STATE, column - 1);
        localparam BELOW_FROZEN = column_frozen(STATE, column - 1);
        localparam integer CARRIES_IN = adders(BELOW_HEIGHT, BELOW_FROZEN) + half_adders(BELOW_HEIGHT, BELOW_FROZEN, level);
        localparam integer ABOVE_HEIGHT = column_height(STATE, column + 1);
        localparam ABOVE_FROZEN = column_frozen(STATE, column + 1);
        localparam integer ABOVE_KEPT = adders(ABOVE_HEIGHT, ABOVE_FROZEN) + half_adders(ABOVE_HEIGHT, ABOVE_FROZEN, level) + passed(ABOVE_HEIGHT, ABOVE_FROZEN, level);
        localparam integer BASE = column * ROWS;
        localparam integer CARRY_BASE = (column + 1) * ROWS + ABOVE_KEPT;

        // Carries out of column 63 fall outside the product and are left open
        wire [FULL + HALF:0] carry_out;

        for (index = 0; index < FULL; index = index + 1) begin : full
          hll_full_adder u_adder (
            .a       (level_in[BASE + 3*index]),
            .b       (level_in[BASE + 3*index + 1]),
            .c       (level_in[BASE + 3*index + 2]),
            .sum_n   (level_out[BASE + index]),
            .carry_n (carry_out[index])
          );
        end

        if (HALF == 1) begin : half
          hll_half_adder u_adder (
            .a       (level_in[BASE + 3*FULL]),
            .b       (level_in[BASE + 3*FULL + 1]),
            .sum_n   (level_out[BASE + FULL]),
            .carry_n (carry_out[FULL])
          );
        end

        assign carry_out[FULL + HALF] = 1'b0;

        // Pass the rest down, inverted unless the column is frozen
        for (index = 0; index < PASSED; index = index + 1) begin : pass
          if (FROZEN) begin : keep
            assign level_out[BASE + index] = level_in[BASE + index];
          end else begin : invert
            assign level_out[BASE + FULL + index] = ~level_in[BASE + 3*FULL + index];
          end
        end

        if (column < 63) begin : carry
          for (index = 0; index < FULL + HALF; index = index + 1) begin : route
            assign level_out[CARRY_BASE + index] = carry_out[index];
          end
        end

        for (index = KEPT + CARRIES_IN; index < ROWS; index = index + 1) begin : unused
          assign level_out[BASE + index] = 1'b0;
        end
      end
    end

    // Take the two final rows
    for (column = 0; column < 64; column = column + 1) begin : final_column
      localparam integer HEIGHT = column_height(FINAL_STATE, column);
      localparam integer BASE = column * ROWS;
      if (HEIGHT > 0) begin : sum_bit
        assign sum_row[column] = reduce[DEPTH - 1].level_out[BASE];
      end else begin : sum_zero
        assign sum_row[column] = 1'b0;
      end
      if (HEIGHT > 1) begin : carry_bit
        assign carry_row[column] = reduce[DEPTH - 1].level_out[BASE + 1];
      end else begin : carry_zero
        assign carry_row[column] = 1'b0;
      end
    end
  endgenerate

  // Register the carry-save rows
  always @(posedge clk) begin
    sum_row_q <= sum_row;
    carry_row_q <= carry_row;
  end

  // Restore polarity, add the rows and the correction of the negative digits
  assign product = (sum_row_q ^ SUM_INVERTED) + (carry_row_q ^ CARRY_INVERTED) + NEGATIVE;

endmodule
