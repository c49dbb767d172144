// Bank read-max-write pipeline

// Request entries are {epoch, word[6:0], field[2:0], rank[5:0]}; the epoch bit
// selects the macro (0 = set A, 1 = set B).
module hll_bank_pipeline (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        request_valid,
  input  wire [16:0] request_entry,
  input  wire        merge_read_a,
  input  wire        merge_read_b,
  input  wire [6:0]  merge_address,
  input  wire        erase_a,
  input  wire        erase_b,
  input  wire [6:0]  erase_address,
  output wire        read_enable_a,
  output wire [6:0]  read_address_a,
  input  wire [55:0] read_data_a,
  output wire        write_enable_a,
  output wire [6:0]  write_address_a,
  output wire [55:0] write_data_a,
  output wire [55:0] write_mask_a,
  output wire        read_enable_b,
  output wire [6:0]  read_address_b,
  input  wire [55:0] read_data_b,
  output wire        write_enable_b,
  output wire [6:0]  write_address_b,
  output wire [55:0] write_data_b,
  output wire [55:0] write_mask_b,
  output reg         update_valid,
  output reg         update_select
);

  wire        request_select;
  wire [6:0]  request_word;
  wire        pipeline_enable;
  wire        pipeline_clk;
  reg  [6:0]  update_word;
  reg  [2:0]  update_field;
  reg  [5:0]  update_rank;
  reg         update_rank_parity;
  reg         forward_hit;
  reg  [55:0] forward_data;
  wire        next_forward_hit;
  wire [55:0] stored_word;
  wire [55:0] source_word;
  wire [5:0]  source_value;
  wire        rank_wins;
  wire [5:0]  maximum;
  wire        maximum_parity;
  wire [6:0]  new_field;
  reg  [55:0] updated_word;
  reg  [55:0] field_mask;
  integer     field;

  assign request_select = request_entry[16];
  assign request_word = request_entry[15:9];

  // Gate the pipeline clock
  // forward_hit is only ever set together with update_valid, so it is always
  // reloaded on the next edge.
  assign pipeline_enable = request_valid | update_valid;

  hll_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (pipeline_enable),
    .force_on  (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // Read request to the macro of the update's epoch
  // A merge read goes to the set that is not filling, so it never meets an update.
  assign read_enable_a = (request_valid & ~request_select) | merge_read_a;
  assign read_enable_b = (request_valid & request_select) | merge_read_b;
  assign read_address_a = merge_read_a ? merge_address : request_word;
  assign read_address_b = merge_read_b ? merge_address : request_word;

  // Forward the word written on the edge that samples this read.
  // The macro returns undefined data for a read of a word written on the same
  // edge. The hit is decided a cycle early, from the request and the update in
  // P1, and lasts one cycle, so no stale word is ever used.
  assign next_forward_hit = request_valid & update_valid & (request_select == update_select) & (request_word == update_word);

  // P1 register
  always @(posedge pipeline_clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      forward_hit <= 1'b0;
    end else begin
      update_valid <= request_valid;
      forward_hit <= next_forward_hit;
    end
  end

  always @(posedge pipeline_clk) begin
    update_select <= request_select;
    update_word <= request_word;
    update_field <= request_entry[8:6];
    update_rank <= request_entry[5:0];
    update_rank_parity <= ^request_entry[5:0];
  end

  // Select the stored field
  assign stored_word = update_select ? read_data_b : read_data_a;
  assign source_word = forward_hit ? forward_data : stored_word;
  assign source_value = source_word[7*update_field +: 6];

  // Take the maximum and add even parity
  assign rank_wins = update_rank > source_value;
  assign maximum = rank_wins ? update_rank : source_value;
  assign maximum_parity = rank_wins ? update_rank_parity : ^source_value;
  assign new_field = {maximum_parity, maximum};

  // Build the word after the write
  always @* begin
    for (field = 0; field < 8; field = field + 1) begin
      if (update_field == field[2:0]) begin
        updated_word[7*field +: 7] = new_field;
        field_mask[7*field +: 7] = 7'h7f;
      end else begin
        updated_word[7*field +: 7] = source_word[7*field +: 7];
        field_mask[7*field +: 7] = 7'h00;
      end
    end
  end

  // Forwarding register
  always @(posedge pipeline_clk) begin
    forward_data <= updated_word;
  end

  // Write port, shared with the erase of the clear and merge passes.
  // The whole updated word is offered so that each data pin has its own
  // driver; the mask writes only the target field.
  assign write_enable_a = erase_a | (update_valid & ~update_select);
  assign write_enable_b = erase_b | (update_valid & update_select);
  assign write_address_a = erase_a ? erase_address : update_word;
  assign write_address_b = erase_b ? erase_address : update_word;
  assign write_data_a = erase_a ? 56'd0 : updated_word;
  assign write_data_b = erase_b ? 56'd0 : updated_word;
  assign write_mask_a = erase_a ? {56{1'b1}} : field_mask;
  assign write_mask_b = erase_b ? {56{1'b1}} : field_mask;

endmodule
