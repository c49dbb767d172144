// Sketch bank memory

// Bits 63:56 of every word are written as zero on every write.
module hll_sketch_memory (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        read_enable_a,
  input  wire [6:0]  read_address_a,
  output wire [55:0] read_data_a,
  input  wire        write_enable_a,
  input  wire [6:0]  write_address_a,
  input  wire [55:0] write_data_a,
  input  wire [55:0] write_mask_a,
  input  wire        read_enable_b,
  input  wire [6:0]  read_address_b,
  output wire [55:0] read_data_b,
  input  wire        write_enable_b,
  input  wire [6:0]  write_address_b,
  input  wire [55:0] write_data_b,
  input  wire [55:0] write_mask_b
);

  wire        reset_active;
  wire        read_clk_a;
  wire        write_clk_a;
  wire        read_clk_b;
  wire        write_clk_b;
  wire [63:0] macro_data_a;
  wire [63:0] macro_data_b;

  assign reset_active = ~rst_n;

  // Set A
  hll_clock_gate u_read_gate_a (
    .clk       (clk),
    .enable    (read_enable_a),
    .force_on  (reset_active),
    .scan_en   (scan_en),
    .gated_clk (read_clk_a)
  );

  hll_clock_gate u_write_gate_a (
    .clk       (clk),
    .enable    (write_enable_a),
    .force_on  (reset_active),
    .scan_en   (scan_en),
    .gated_clk (write_clk_a)
  );

  fakeregfile_128x64 u_macro_a (
    .rclk      (read_clk_a),
    .ren_in    (read_enable_a),
    .raddr_in  (read_address_a),
    .rdata_out (macro_data_a),
    .wclk      (write_clk_a),
    .wen_in    (write_enable_a),
    .waddr_in  (write_address_a),
    .wdata_in  ({8'h00, write_data_a}),
    .wmask_in  ({8'hff, write_mask_a})
  );

  assign read_data_a = macro_data_a[55:0];

  // Set B
  hll_clock_gate u_read_gate_b (
    .clk       (clk),
    .enable    (read_enable_b),
    .force_on  (reset_active),
    .scan_en   (scan_en),
    .gated_clk (read_clk_b)
  );

  hll_clock_gate u_write_gate_b (
    .clk       (clk),
    .enable    (write_enable_b),
    .force_on  (reset_active),
    .scan_en   (scan_en),
    .gated_clk (write_clk_b)
  );

  fakeregfile_128x64 u_macro_b (
    .rclk      (read_clk_b),
    .ren_in    (read_enable_b),
    .raddr_in  (read_address_b),
    .rdata_out (macro_data_b),
    .wclk      (write_clk_b),
    .wen_in    (write_enable_b),
    .waddr_in  (write_address_b),
    .wdata_in  ({8'h00, write_data_b}),
    .wmask_in  ({8'hff, write_mask_b})
  );

  assign read_data_b = macro_data_b[55:0];

endmodule
