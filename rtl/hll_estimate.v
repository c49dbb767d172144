// Estimate unit
module hll_estimate (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        start,
  input  wire [75:0] sum_save,
  input  wire [75:0] sum_carry,
  input  wire [12:0] zero_count,
  input  wire [7:0]  error_count,
  output wire        done,
  output reg  [55:0] record
);

  localparam STAGES       = 9;
  localparam [23:0] K     = 24'd12098219;
  localparam [19:0] LN2   = 20'd726817;
  localparam [15:0] LC_LIMIT = 16'd7000;

  // Every stage reads registers that stay constant until the next pass, so
  // the stages below need no copies of the divisor or the count inputs.
  reg  [STAGES-1:0] token;
  wire              gated_clk;

  hll_clock_gate u_clock_gate (
    .clk       (clk_core),
    .enable    (start | (|token)),
    .force_on  (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      token <= {STAGES{1'b0}};
    end else begin
      token <= {token[STAGES-2:0], start};
    end
  end

  assign done = token[STAGES-1];

  // Resolve the harmonic sum
  reg [75:0] zacc;

  always @(posedge gated_clk) begin
    zacc <= sum_save + sum_carry;
  end

  // Normalize the sum to 24 bits, which is always possible because it is at least 2^12
  wire [5:0]  leading;
  wire [75:0] normalized;
  reg  [23:0] divisor;
  reg         scale_saturate;
  reg  [5:0]  scale_shift;

  hll_estimate_leading_zeros #(.LEVELS(6)) u_sum_zeros (
    .value (zacc[75:12]),
    .count (leading),
    .found ()
  );

  assign normalized = zacc << leading;

  always @(posedge gated_clk) begin
    divisor <= normalized[75:52];
    scale_saturate <= (leading > 6'd37);
    scale_shift <= 6'd37 - leading;
  end

  // Normalize the zero count
  wire [3:0]  count_leading;
  wire        count_nonzero;
  wire [15:0] count_normalized;
  reg  [3:0]  octaves;
  reg  [11:0] fraction;
  reg         linear_valid;

  hll_estimate_leading_zeros #(.LEVELS(4)) u_count_zeros (
    .value ({zero_count, 3'b000}),
    .count (count_leading),
    .found (count_nonzero)
  );

  assign count_normalized = {zero_count, 3'b000} << count_leading;

  always @(posedge gated_clk) begin
    octaves <= count_leading;
    fraction <= count_normalized[14:3];
    linear_valid <= count_nonzero;
  end

  // Divide, first step against the constant, then one radix-4 step
  wire        top_digit;
  wire [23:0] first_remainder;
  wire [25:0] triple;
  wire [1:0]  digit_11;
  wire [23:0] remainder_11;
  reg  [25:0] divisor_triple;
  reg  [2:0]  quotient_1;
  reg  [23:0] remainder_1;

  assign top_digit = (divisor <= K);
  assign first_remainder = top_digit ? K - divisor : K;
  assign triple = {2'b00, divisor} + {1'b0, divisor, 1'b0};

  hll_estimate_divide_step u_step_11 (
    .remainder      (first_remainder),
    .divisor        (divisor),
    .divisor_triple (triple),
    .digit          (digit_11),
    .next_remainder (remainder_11)
  );

  always @(posedge gated_clk) begin
    divisor_triple <= triple;
    quotient_1 <= {top_digit, digit_11};
    remainder_1 <= remainder_11;
  end

  // Divide, two radix-4 steps per stage
  genvar stage;
  generate
    for (stage = 2; stage <= 6; stage = stage + 1) begin : g_divide
      wire [23:0] remainder_in;
      wire [1:0]  high_digit;
      wire [1:0]  low_digit;
      wire [23:0] middle_remainder;
      wire [23:0] next_remainder;
      reg  [3:0]  quotient;
      reg  [23:0] remainder;

      if (stage == 2) begin : g_first
        assign remainder_in = remainder_1;
      end else begin : g_next
        assign remainder_in = g_divide[stage-1].remainder;
      end

      hll_estimate_divide_step u_step_high (
        .remainder      (remainder_in),
        .divisor        (divisor),
        .divisor_triple (divisor_triple),
        .digit          (high_digit),
        .next_remainder (middle_remainder)
      );

      hll_estimate_divide_step u_step_low (
        .remainder      (middle_remainder),
        .divisor        (divisor),
        .divisor_triple (divisor_triple),
        .digit          (low_digit),
        .next_remainder (next_remainder)
      );

      always @(posedge gated_clk) begin
        quotient <= {high_digit, low_digit};
        remainder <= next_remainder;
      end
    end
  endgenerate

  // Last step and scaling: E_raw = q * 2^24 >> (n - 39), saturated at 2^48 - 1
  wire [1:0]  digit_0;
  wire [24:0] quotient;
  wire [48:0] scaled;
  reg  [47:0] raw_estimate;

  hll_estimate_divide_step u_step_0 (
    .remainder      (g_divide[6].remainder),
    .divisor        (divisor),
    .divisor_triple (divisor_triple),
    .digit          (digit_0),
    .next_remainder ()
  );

  assign quotient = {quotient_1, g_divide[2].quotient, g_divide[3].quotient, g_divide[4].quotient, g_divide[5].quotient, g_divide[6].quotient, digit_0};
  assign scaled = {quotient, 24'd0} >> scale_shift;

  always @(posedge gated_clk) begin
    if (scale_saturate || scaled[48]) begin
      raw_estimate <= {48{1'b1}};
    end else begin
      raw_estimate <= scaled[47:0];
    end
  end

  // Linear counting: L = (12 - e) * LN2 - ln(1 + f/4096) * 2^20, spread over
  // five stages because its result is needed only at the selection
  wire [19:0] table_base;
  wire [13:0] table_step;
  reg  [19:0] log_base;
  reg  [13:0] log_step;
  reg  [23:0] log_octaves;
  reg  [13:0] product_low;
  reg  [16:0] product_high;
  reg  [23:0] log_partial;
  reg  [13:0] log_fraction;
  reg  [23:7] linear_log;
  reg  [15:0] linear_count;
  reg         linear_select;

  hll_estimate_ln_table u_ln_table (
    .index (fraction[11:6]),
    .base  (table_base),
    .step  (table_step)
  );

  // Drop the low bits that cannot reach the results, which are floor(step * r / 64)
  // and (L + 128) >> 8
  wire [16:0] low_product = log_step * fraction[2:0];
  wire [17:0] step_product = {1'b0, product_high} + {4'd0, product_low};
  wire [23:0] log_difference = log_partial - {10'd0, log_fraction};
  wire [17:0] rounded_log = {1'b0, linear_log} + 18'd1;

  always @(posedge gated_clk) begin
    log_base <= table_base;
    log_step <= table_step;
    log_octaves <= octaves * LN2;
    product_low <= low_product[16:3];
    product_high <= log_step * fraction[5:3];
    log_partial <= log_octaves - {4'd0, log_base};
    log_fraction <= step_product[16:3];
    linear_log <= log_difference[23:7];
    linear_count <= rounded_log[16:1];
    linear_select <= linear_valid & (rounded_log[16:1] <= LC_LIMIT);
  end

  // Bias correction and selection
  wire [15:0] bias;
  wire        small_range;
  wire [17:0] corrected;
  wire [47:0] estimate;

  hll_bias_rom u_bias_rom (
    .index (raw_estimate[14:9]),
    .bias  (bias)
  );

  assign small_range = ~|raw_estimate[47:15];
  assign corrected = {3'd0, raw_estimate[14:0]} - {{2{bias[15]}}, bias};
  assign estimate = linear_select ? {32'd0, linear_count} : small_range ? (corrected[17] ? 48'd0 : {31'd0, corrected[16:0]}) : raw_estimate;

  // Hold the result record. It has no reset, and no load while the reset is
  // asserted, so that it survives a core reset.
  always @(posedge gated_clk) begin
    if (rst_n && token[STAGES-1]) begin
      record <= {estimate, error_count};
    end
  end

endmodule
