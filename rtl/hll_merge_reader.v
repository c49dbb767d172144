// Merge reader

// Word w (bank w[8:7], address w[6:0]) is read on edge m+1+w after the edge m
// that samples merge_start, presented from edge m+2+w and erased on that edge.
module hll_merge_reader (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         merge_start,
  input  wire         epoch,
  input  wire [223:0] read_data_a,
  input  wire [223:0] read_data_b,
  output wire [3:0]   merge_read_a,
  output wire [3:0]   merge_read_b,
  output wire [6:0]   merge_address,
  output wire [3:0]   erase_a,
  output wire [3:0]   erase_b,
  output wire [6:0]   erase_address,
  output reg          merge_valid,
  output reg  [55:0]  merge_data
);

  wire       reader_enable;
  wire       reader_clk;
  wire       start;
  reg        active;
  reg        old_set;
  reg  [8:0] read_index;
  reg        erase_valid;
  reg  [8:0] erase_index;
  wire [3:0] read_bank;
  wire [3:0] erase_bank;
  wire [55:0] old_word_a;
  wire [55:0] old_word_b;

  assign start = merge_start & ~active;

  // Gate the reader clock
  assign reader_enable = merge_start | active | erase_valid | merge_valid;

  hll_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (reader_enable),
    .force_on  (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (reader_clk)
  );

  // Control
  always @(posedge reader_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      erase_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (read_index == 9'd511) begin
        active <= 1'b0;
      end
      erase_valid <= active;
      merge_valid <= erase_valid;
    end
  end

  // Latch the old set and step through its words
  always @(posedge reader_clk) begin
    if (start) begin
      old_set <= ~epoch;
      read_index <= 9'd0;
    end else if (active) begin
      read_index <= read_index + 9'd1;
    end
    erase_index <= read_index;
  end

  // Read the old set
  assign read_bank = active ? (4'd1 << read_index[8:7]) : 4'd0;
  assign merge_read_a = old_set ? 4'd0 : read_bank;
  assign merge_read_b = old_set ? read_bank : 4'd0;
  assign merge_address = read_index[6:0];

  // Erase each word on the edge after its read
  assign erase_bank = erase_valid ? (4'd1 << erase_index[8:7]) : 4'd0;
  assign erase_a = old_set ? 4'd0 : erase_bank;
  assign erase_b = old_set ? erase_bank : 4'd0;
  assign erase_address = erase_index[6:0];

  // Present the word
  assign old_word_a = read_data_a[56*erase_index[8:7] +: 56];
  assign old_word_b = read_data_b[56*erase_index[8:7] +: 56];

  always @(posedge reader_clk) begin
    merge_data <= old_set ? old_word_b : old_word_a;
  end

endmodule
