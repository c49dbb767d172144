// HyperLogLog slice
module hll_slice (
  clk_core,
  rst_core_n,
  clk_reg,
  rst_reg_n,
  key_valid,
  key_data,
  key_ready,
  hash_valid,
  hash_data,
  reg_req,
  reg_write,
  reg_addr,
  reg_wdata,
  reg_ack,
  reg_rdata,
  scan_en,
  scan_in,
  scan_out
);

`include "hll_config.vh"

  localparam SLICE_LANES      = PARTITIONS * LANES_PER_PARTITION;
  localparam PARTITION_CHAINS = 4;
  localparam TOP_CHAINS       = 5;
  localparam SCAN_CHAINS      = PARTITIONS * PARTITION_CHAINS + TOP_CHAINS;

  input  wire                       clk_core;
  input  wire                       rst_core_n;
  input  wire                       clk_reg;
  input  wire                       rst_reg_n;
  input  wire [SLICE_LANES-1:0]     key_valid;
  input  wire [64*SLICE_LANES-1:0]  key_data;
  output wire [SLICE_LANES-1:0]     key_ready;
  output wire [SLICE_LANES-1:0]     hash_valid;
  output wire [64*SLICE_LANES-1:0]  hash_data;
  input  wire                       reg_req;
  input  wire                       reg_write;
  input  wire [4:0]                 reg_addr;
  input  wire [31:0]                reg_wdata;
  output wire                       reg_ack;
  output wire [31:0]                reg_rdata;
  input  wire                       scan_en;
  input  wire [SCAN_CHAINS-1:0]     scan_in;
  output wire [SCAN_CHAINS-1:0]     scan_out;


  // Core reset
  wire                         core_sync_n;
  wire [PARTITIONS-1:0]   partition_rst_n;
  wire                         west_rst_n;
  wire                         east_rst_n;
  wire                         centre_rst_n;

  hll_core_reset #(.PARTITIONS(PARTITIONS)) u_core_reset (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .sync_n          (core_sync_n),
    .partition_rst_n (partition_rst_n),
    .west_rst_n      (west_rst_n),
    .east_rst_n      (east_rst_n),
    .centre_rst_n    (centre_rst_n)
  );

  // Ingress
  wire                         init_done_all;
  wire                         swap_marker;
  wire [SLICE_LANES-1:0]       partition_ready;
  wire [SLICE_LANES-1:0]       stage_valid;
  wire [64*SLICE_LANES-1:0]    stage_data;
  wire [PARTITIONS-1:0]   stage_swap;

  hll_ingress #(.LANES(SLICE_LANES), .PARTITIONS(PARTITIONS)) u_ingress (
    .clk_core        (clk_core),
    .rst_n           (west_rst_n),
    .core_sync_n     (core_sync_n),
    .init_done_all   (init_done_all),
    .key_valid       (key_valid),
    .key_data        (key_data),
    .key_ready       (key_ready),
    .partition_ready (partition_ready),
    .swap_marker     (swap_marker),
    .stage_valid     (stage_valid),
    .stage_data      (stage_data),
    .stage_swap      (stage_swap)
  );

  // Partitions
  wire [SLICE_LANES-1:0]       partition_hash_valid;
  wire [64*SLICE_LANES-1:0]    partition_hash_data;
  wire [PARTITIONS-1:0]   merge_start;
  wire [PARTITIONS-1:0]   merge_valid;
  wire [56*PARTITIONS-1:0] merge_data;
  wire [PARTITIONS-1:0]   drained;
  wire [PARTITIONS-1:0]   init_done;
  wire [PARTITIONS*PARTITION_CHAINS-1:0] partition_scan_out;

  hll_partition u_partition_0 (
    .clk_core    (clk_core),
    .rst_n       (partition_rst_n[0]),
    .key_valid   (stage_valid[0*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .key_data    (stage_data[64*0*LANES_PER_PARTITION +: 64*LANES_PER_PARTITION]),
    .epoch_swap  (stage_swap[0]),
    .key_ready   (partition_ready[0*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .hash_valid  (partition_hash_valid[0*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .hash_data   (partition_hash_data[64*0*LANES_PER_PARTITION +: 64*LANES_PER_PARTITION]),
    .merge_start (merge_start[0]),
    .merge_valid (merge_valid[0]),
    .merge_data  (merge_data[56*0 +: 56]),
    .drained     (drained[0]),
    .init_done   (init_done[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out    (partition_scan_out[0*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  hll_partition u_partition_1 (
    .clk_core    (clk_core),
    .rst_n       (partition_rst_n[1]),
    .key_valid   (stage_valid[1*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .key_data    (stage_data[64*1*LANES_PER_PARTITION +: 64*LANES_PER_PARTITION]),
    .epoch_swap  (stage_swap[1]),
    .key_ready   (partition_ready[1*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .hash_valid  (partition_hash_valid[1*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .hash_data   (partition_hash_data[64*1*LANES_PER_PARTITION +: 64*LANES_PER_PARTITION]),
    .merge_start (merge_start[1]),
    .merge_valid (merge_valid[1]),
    .merge_data  (merge_data[56*1 +: 56]),
    .drained     (drained[1]),
    .init_done   (init_done[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out    (partition_scan_out[1*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  hll_partition u_partition_2 (
    .clk_core    (clk_core),
    .rst_n       (partition_rst_n[2]),
    .key_valid   (stage_valid[2*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .key_data    (stage_data[64*2*LANES_PER_PARTITION +: 64*LANES_PER_PARTITION]),
    .epoch_swap  (stage_swap[2]),
    .key_ready   (partition_ready[2*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .hash_valid  (partition_hash_valid[2*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .hash_data   (partition_hash_data[64*2*LANES_PER_PARTITION +: 64*LANES_PER_PARTITION]),
    .merge_start (merge_start[2]),
    .merge_valid (merge_valid[2]),
    .merge_data  (merge_data[56*2 +: 56]),
    .drained     (drained[2]),
    .init_done   (init_done[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out    (partition_scan_out[2*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  hll_partition u_partition_3 (
    .clk_core    (clk_core),
    .rst_n       (partition_rst_n[3]),
    .key_valid   (stage_valid[3*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .key_data    (stage_data[64*3*LANES_PER_PARTITION +: 64*LANES_PER_PARTITION]),
    .epoch_swap  (stage_swap[3]),
    .key_ready   (partition_ready[3*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .hash_valid  (partition_hash_valid[3*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .hash_data   (partition_hash_data[64*3*LANES_PER_PARTITION +: 64*LANES_PER_PARTITION]),
    .merge_start (merge_start[3]),
    .merge_valid (merge_valid[3]),
    .merge_data  (merge_data[56*3 +: 56]),
    .drained     (drained[3]),
    .init_done   (init_done[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out    (partition_scan_out[3*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  hll_partition u_partition_4 (
    .clk_core    (clk_core),
    .rst_n       (partition_rst_n[4]),
    .key_valid   (stage_valid[4*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .key_data    (stage_data[64*4*LANES_PER_PARTITION +: 64*LANES_PER_PARTITION]),
    .epoch_swap  (stage_swap[4]),
    .key_ready   (partition_ready[4*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .hash_valid  (partition_hash_valid[4*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .hash_data   (partition_hash_data[64*4*LANES_PER_PARTITION +: 64*LANES_PER_PARTITION]),
    .merge_start (merge_start[4]),
    .merge_valid (merge_valid[4]),
    .merge_data  (merge_data[56*4 +: 56]),
    .drained     (drained[4]),
    .init_done   (init_done[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out    (partition_scan_out[4*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  hll_partition u_partition_5 (
    .clk_core    (clk_core),
    .rst_n       (partition_rst_n[5]),
    .key_valid   (stage_valid[5*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .key_data    (stage_data[64*5*LANES_PER_PARTITION +: 64*LANES_PER_PARTITION]),
    .epoch_swap  (stage_swap[5]),
    .key_ready   (partition_ready[5*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .hash_valid  (partition_hash_valid[5*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .hash_data   (partition_hash_data[64*5*LANES_PER_PARTITION +: 64*LANES_PER_PARTITION]),
    .merge_start (merge_start[5]),
    .merge_valid (merge_valid[5]),
    .merge_data  (merge_data[56*5 +: 56]),
    .drained     (drained[5]),
    .init_done   (init_done[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out    (partition_scan_out[5*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  hll_partition u_partition_6 (
    .clk_core    (clk_core),
    .rst_n       (partition_rst_n[6]),
    .key_valid   (stage_valid[6*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .key_data    (stage_data[64*6*LANES_PER_PARTITION +: 64*LANES_PER_PARTITION]),
    .epoch_swap  (stage_swap[6]),
    .key_ready   (partition_ready[6*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .hash_valid  (partition_hash_valid[6*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .hash_data   (partition_hash_data[64*6*LANES_PER_PARTITION +: 64*LANES_PER_PARTITION]),
    .merge_start (merge_start[6]),
    .merge_valid (merge_valid[6]),
    .merge_data  (merge_data[56*6 +: 56]),
    .drained     (drained[6]),
    .init_done   (init_done[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out    (partition_scan_out[6*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  hll_partition u_partition_7 (
    .clk_core    (clk_core),
    .rst_n       (partition_rst_n[7]),
    .key_valid   (stage_valid[7*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .key_data    (stage_data[64*7*LANES_PER_PARTITION +: 64*LANES_PER_PARTITION]),
    .epoch_swap  (stage_swap[7]),
    .key_ready   (partition_ready[7*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .hash_valid  (partition_hash_valid[7*LANES_PER_PARTITION +: LANES_PER_PARTITION]),
    .hash_data   (partition_hash_data[64*7*LANES_PER_PARTITION +: 64*LANES_PER_PARTITION]),
    .merge_start (merge_start[7]),
    .merge_valid (merge_valid[7]),
    .merge_data  (merge_data[56*7 +: 56]),
    .drained     (drained[7]),
    .init_done   (init_done[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out    (partition_scan_out[7*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  // Egress
  hll_egress #(.LANES(SLICE_LANES)) u_egress (
    .clk_core        (clk_core),
    .rst_n           (east_rst_n),
    .partition_valid (partition_hash_valid),
    .partition_data  (partition_hash_data),
    .hash_valid      (hash_valid),
    .hash_data       (hash_data)
  );

  // Pass control
  wire                         swap_req;
  wire                         swap_ack;
  wire                         core_down;
  wire                         merge_clear;
  wire                         merge_active;
  wire                         merge_done;
  wire                         estimate_done;
  wire                         pass_running;
  wire                         pass_toggle;

  hll_pass_control #(.PARTITIONS(PARTITIONS)) u_pass_control (
    .clk_core      (clk_core),
    .rst_n         (centre_rst_n),
    .swap_req      (swap_req),
    .swap_ack      (swap_ack),
    .init_done     (init_done),
    .init_done_all (init_done_all),
    .core_down     (core_down),
    .drained       (drained),
    .swap_marker   (swap_marker),
    .merge_start   (merge_start),
    .merge_clear   (merge_clear),
    .merge_active  (merge_active),
    .merge_done    (merge_done),
    .estimate_done (estimate_done),
    .pass_running  (pass_running),
    .pass_toggle   (pass_toggle)
  );

  // Merge and estimate
  wire [75:0]                  sum_save;
  wire [75:0]                  sum_carry;
  wire [12:0]                  zero_count;
  wire [7:0]                   error_count;
  wire [55:0]                  record;

  hll_merge_unit #(.PARTITIONS(PARTITIONS)) u_merge_unit (
    .clk_core    (clk_core),
    .rst_n       (centre_rst_n),
    .scan_en     (scan_en),
    .clear       (merge_clear),
    .active      (merge_active),
    .merge_valid (merge_valid),
    .merge_data  (merge_data),
    .sum_save    (sum_save),
    .sum_carry   (sum_carry),
    .zero_count  (zero_count),
    .error_count (error_count),
    .done        (merge_done)
  );

  hll_estimate u_estimate (
    .clk_core    (clk_core),
    .rst_n       (centre_rst_n),
    .scan_en     (scan_en),
    .start       (merge_done),
    .sum_save    (sum_save),
    .sum_carry   (sum_carry),
    .zero_count  (zero_count),
    .error_count (error_count),
    .done        (estimate_done),
    .record      (record)
  );

  // Register port
  hll_register_port u_register_port (
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .swap_req     (swap_req),
    .swap_ack     (swap_ack),
    .core_down    (core_down),
    .pass_running (pass_running),
    .pass_toggle  (pass_toggle),
    .record       (record)
  );

  // Scan chains are stitched by the flow; the top's own outputs are tied low until then
  assign scan_out = {{TOP_CHAINS{1'b0}}, partition_scan_out};

endmodule
