// Merge unit
module hll_merge_unit #(
  parameter PARTITIONS = 8
) (
  input  wire                     clk_core,
  input  wire                     rst_n,
  input  wire                     scan_en,
  input  wire                     clear,
  input  wire                     active,
  input  wire [PARTITIONS-1:0]    merge_valid,
  input  wire [56*PARTITIONS-1:0] merge_data,
  output reg  [75:0]              sum_save,
  output wire [75:0]              sum_carry,
  output reg  [12:0]              zero_count,
  output reg  [7:0]               error_count,
  output reg                      done
);

  localparam FIELDS = 8;
  localparam [8:0] LAST_WORD = 9'd511;
  localparam PAIRS  = PARTITIONS / 2;

  wire       gated_clk;
  reg [75:2] carry_bits;

  // The two low bits of the carry vector are always zero
  assign sum_carry = {carry_bits, 2'b00};

  hll_clock_gate u_clock_gate (
    .clk       (clk_core),
    .enable    (active),
    .force_on  (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  function [5:0] max6;
    input [5:0] a;
    input [5:0] b;
    begin
      max6 = (a > b) ? a : b;
    end
  endfunction

  function [75:0] majority;
    input [75:0] a;
    input [75:0] b;
    input [75:0] c;
    begin
      majority = (a & b) | (a & c) | (b & c);
    end
  endfunction

  function [3:0] count8;
    input [7:0] bits;
    begin
      count8 = (({3'd0, bits[0]} + {3'd0, bits[1]}) + ({3'd0, bits[2]} + {3'd0, bits[3]})) + (({3'd0, bits[4]} + {3'd0, bits[5]}) + ({3'd0, bits[6]} + {3'd0, bits[7]}));
    end
  endfunction

  function [6:0] sum8;
    input [31:0] counts;
    begin
      sum8 = (({3'd0, counts[3:0]} + {3'd0, counts[7:4]}) + ({3'd0, counts[11:8]} + {3'd0, counts[15:12]})) + (({3'd0, counts[19:16]} + {3'd0, counts[23:20]}) + ({3'd0, counts[27:24]} + {3'd0, counts[31:28]}));
    end
  endfunction

  // Parity check and first maximum level
  reg  [8:0]                    word_count;
  reg                           valid_1;
  reg                           last_1;
  reg  [4*FIELDS-1:0]           error_1;
  reg  [6*FIELDS*PAIRS-1:0]     max_1;
  wire                          word_valid;

  assign word_valid = &merge_valid;

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      word_count <= 9'd0;
      valid_1 <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      if (clear) begin
        word_count <= 9'd0;
      end else if (word_valid) begin
        word_count <= word_count + 9'd1;
      end
      valid_1 <= word_valid;
      last_1 <= word_valid & (word_count == LAST_WORD);
    end
  end

  genvar field_index;
  genvar part_index;
  generate
    for (field_index = 0; field_index < FIELDS; field_index = field_index + 1) begin : g_field_1
      wire [PARTITIONS-1:0] field_error;
      for (part_index = 0; part_index < PARTITIONS; part_index = part_index + 1) begin : g_check
        assign field_error[part_index] = ^merge_data[56*part_index+7*field_index +: 7];
      end
      always @(posedge gated_clk) begin
        error_1[4*field_index +: 4] <= count8(field_error);
      end
      for (part_index = 0; part_index < PAIRS; part_index = part_index + 1) begin : g_pair
        always @(posedge gated_clk) begin
          max_1[6*(field_index*PAIRS+part_index) +: 6] <= max6(merge_data[56*(2*part_index)+7*field_index +: 6], merge_data[56*(2*part_index+1)+7*field_index +: 6]);
        end
      end
    end
  endgenerate

  // Field maximum and parity error count
  reg              valid_2;
  reg              last_2;
  reg  [6*FIELDS-1:0] max_2;
  reg  [6:0]       errors_2;

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      last_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      last_2 <= last_1;
    end
  end

  always @(posedge gated_clk) begin
    errors_2 <= sum8(error_1);
  end

  generate
    for (field_index = 0; field_index < FIELDS; field_index = field_index + 1) begin : g_field_2
      wire [5:0] low_pair;
      wire [5:0] high_pair;
      assign low_pair = max6(max_1[6*(field_index*PAIRS+0) +: 6], max_1[6*(field_index*PAIRS+1) +: 6]);
      assign high_pair = max6(max_1[6*(field_index*PAIRS+2) +: 6], max_1[6*(field_index*PAIRS+3) +: 6]);
      always @(posedge gated_clk) begin
        max_2[6*field_index +: 6] <= max6(low_pair, high_pair);
      end
    end
  endgenerate

  // Decode each maximum M to the term 2^(63-M)
  wire [75:0] term [0:FIELDS-1];
  wire [FIELDS-1:0] zero_field;

  generate
    for (field_index = 0; field_index < FIELDS; field_index = field_index + 1) begin : g_term
      assign term[field_index] = {12'd0, 64'h8000_0000_0000_0000} >> max_2[6*field_index +: 6];
      assign zero_field[field_index] = (max_2[6*field_index +: 6] == 6'd0);
    end
  endgenerate

  // Reduce the eight terms to a carry-save pair
  wire [75:0] save_a  = term[0] ^ term[1] ^ term[2];
  wire [75:0] carry_a = majority(term[0], term[1], term[2]) << 1;
  wire [75:0] save_b  = term[3] ^ term[4] ^ term[5];
  wire [75:0] carry_b = majority(term[3], term[4], term[5]) << 1;
  wire [75:0] save_c  = save_a ^ carry_a ^ save_b;
  wire [75:0] carry_c = majority(save_a, carry_a, save_b) << 1;
  wire [75:0] save_d  = carry_b ^ term[6] ^ term[7];
  wire [75:0] carry_d = majority(carry_b, term[6], term[7]) << 1;
  wire [75:0] save_e  = save_c ^ carry_c ^ save_d;
  wire [75:0] carry_e = majority(save_c, carry_c, save_d) << 1;
  wire [75:0] save_f  = save_e ^ carry_e ^ carry_d;
  wire [75:0] carry_f = majority(save_e, carry_e, carry_d) << 1;

  // Add the pair to the accumulator late, to keep the feedback loop short
  wire [75:0] save_g  = save_f ^ carry_f ^ sum_save;
  wire [75:0] carry_g = majority(save_f, carry_f, sum_save) << 1;
  wire [75:0] save_h  = save_g ^ carry_g ^ sum_carry;
  wire [75:0] carry_h = majority(save_g, carry_g, sum_carry) << 1;

  wire [3:0] zero_sum = count8(zero_field);

  wire [8:0] error_total = {1'b0, error_count} + {2'd0, errors_2};

  // Accumulate. The sum of 4096 terms is below 2^76, so carries out of bit 75 are dropped.
  always @(posedge gated_clk) begin
    if (!rst_n) begin
      sum_save <= 76'd0;
      carry_bits <= 74'd0;
      zero_count <= 13'd0;
      error_count <= 8'd0;
      done <= 1'b0;
    end else begin
      if (clear) begin
        sum_save <= 76'd0;
        carry_bits <= 74'd0;
        zero_count <= 13'd0;
        error_count <= 8'd0;
      end else if (valid_2) begin
        sum_save <= save_h;
        carry_bits <= carry_h[75:2];
        zero_count <= zero_count + {9'd0, zero_sum};
        error_count <= error_total[8] ? 8'hff : error_total[7:0];
      end
      done <= last_2;
    end
  end

endmodule
