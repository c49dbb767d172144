// Sketch partition

module hll_partition (
  clk_core,
  rst_n,
  key_valid,
  key_data,
  epoch_swap,
  key_ready,
  hash_valid,
  hash_data,
  merge_start,
  merge_valid,
  merge_data,
  drained,
  init_done,
  scan_en,
  scan_in,
  scan_out
);

  `include "hll_config.vh"

  localparam LANES = LANES_PER_PARTITION;
  localparam QUEUES = LANES * BANKS;

  input  wire                clk_core;
  input  wire                rst_n;
  input  wire [LANES-1:0]    key_valid;
  input  wire [64*LANES-1:0] key_data;
  input  wire                epoch_swap;
  output wire [LANES-1:0]    key_ready;
  output wire [LANES-1:0]    hash_valid;
  output wire [64*LANES-1:0] hash_data;
  input  wire                merge_start;
  output wire                merge_valid;
  output wire [55:0]         merge_data;
  output wire                drained;
  output wire                init_done;
  input  wire                scan_en;
  input  wire [3:0]          scan_in;
  output wire [3:0]          scan_out;

  // Lane signals
  wire [LANES-1:0]    update_valid;
  wire [2*LANES-1:0]  update_bank;
  wire [17*LANES-1:0] update_entry;

  // Queue signals, queue q = lane * BANKS + bank
  wire [QUEUES-1:0]    queue_push;
  wire [QUEUES-1:0]    queue_pop;
  wire [17*QUEUES-1:0] queue_head;
  wire [QUEUES-1:0]    queue_empty;
  wire [5*QUEUES-1:0]  queue_count;
  wire [QUEUES-1:0]    queue_below_reserve;
  wire [QUEUES-1:0]    queue_old;

  // Bank signals
  wire [BANKS-1:0]    request_valid;
  wire [17*BANKS-1:0] request_entry;
  wire [BANKS-1:0]    bank_update_valid;
  wire [BANKS-1:0]    bank_update_select;
  wire [BANKS-1:0]    read_enable_a;
  wire [7*BANKS-1:0]  read_address_a;
  wire [56*BANKS-1:0] read_data_a;
  wire [BANKS-1:0]    write_enable_a;
  wire [7*BANKS-1:0]  write_address_a;
  wire [56*BANKS-1:0] write_data_a;
  wire [56*BANKS-1:0] write_mask_a;
  wire [BANKS-1:0]    read_enable_b;
  wire [7*BANKS-1:0]  read_address_b;
  wire [56*BANKS-1:0] read_data_b;
  wire [BANKS-1:0]    write_enable_b;
  wire [7*BANKS-1:0]  write_address_b;
  wire [56*BANKS-1:0] write_data_b;
  wire [56*BANKS-1:0] write_mask_b;

  // Maintenance signals
  wire             epoch;
  wire             word_epoch;
  wire             old_update_pending;
  wire [LANES-1:0] update_old;
  wire [BANKS-1:0] bank_old;
  wire             clearing;
  wire [6:0]       clear_address;
  wire [BANKS-1:0] merge_read_a;
  wire [BANKS-1:0] merge_read_b;
  wire [6:0]       merge_address;
  wire [BANKS-1:0] merge_erase_a;
  wire [BANKS-1:0] merge_erase_b;
  wire [6:0]       merge_erase_address;
  wire [BANKS-1:0] erase_a;
  wire [BANKS-1:0] erase_b;
  wire [6:0]       erase_address;
  reg              ready;

  genvar lane;
  genvar bank;

  // Scan chains are stitched by the flow
  assign scan_out = 4'd0;

  // Mixers and update encoders
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      hll_mixer u_mixer (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .key_valid  (key_valid[lane]),
        .key_data   (key_data[64*lane +: 64]),
        .hash_valid (hash_valid[lane]),
        .hash_data  (hash_data[64*lane +: 64])
      );

      hll_update_encoder u_encoder (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .hash_valid   (hash_valid[lane]),
        .hash_data    (hash_data[64*lane +: 64]),
        .epoch        (word_epoch),
        .update_valid (update_valid[lane]),
        .update_bank  (update_bank[2*lane +: 2]),
        .update_entry (update_entry[17*lane +: 17])
      );
    end
  endgenerate

  // Update queues, one per lane and bank
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : queue_lanes
      for (bank = 0; bank < BANKS; bank = bank + 1) begin : queue_banks
        localparam QUEUE = lane * BANKS + bank;

        assign queue_push[QUEUE] = update_valid[lane] & (update_bank[2*lane +: 2] == bank);

        hll_update_fifo u_fifo (
          .clk        (clk_core),
          .rst_n      (rst_n),
          .push       (queue_push[QUEUE]),
          .push_entry (update_entry[17*lane +: 17]),
          .pop        (queue_pop[QUEUE]),
          .head_entry (queue_head[17*QUEUE +: 17]),
          .empty      (queue_empty[QUEUE]),
          .count      (queue_count[5*QUEUE +: 5])
        );

        assign queue_below_reserve[QUEUE] = queue_count[5*QUEUE +: 5] > FIFO_DEPTH - READY_RESERVE;
        assign queue_old[QUEUE] = ~queue_empty[QUEUE] & (queue_head[17*QUEUE + 16] != epoch);
      end
    end
  endgenerate

  // Ready when every queue has room for the keys still in flight
  always @(posedge clk_core) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~|queue_below_reserve;
    end
  end

  assign key_ready = {LANES{ready}};

  // Arbiters and bank pipelines
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : banks
      wire [LANES-1:0] request;
      wire [LANES-1:0] grant;
      reg  [16:0]      granted_head;
      integer          index;

      for (lane = 0; lane < LANES; lane = lane + 1) begin : requests
        assign request[lane] = ~queue_empty[lane * BANKS + bank];
        assign queue_pop[lane * BANKS + bank] = grant[lane];
      end

      // Hold updates until the clear has finished, because it owns the write ports
      hll_bank_arbiter u_arbiter (
        .clk     (clk_core),
        .rst_n   (rst_n),
        .enable  (init_done),
        .request (request),
        .grant   (grant),
        .granted (request_valid[bank])
      );

      // Select the winner's queue head
      always @* begin
        granted_head = 17'd0;
        for (index = 0; index < LANES; index = index + 1) begin
          if (grant[index]) begin
            granted_head = granted_head | queue_head[17*(index * BANKS + bank) +: 17];
          end
        end
      end

      assign request_entry[17*bank +: 17] = granted_head;

      assign erase_a[bank] = clearing | merge_erase_a[bank];
      assign erase_b[bank] = clearing | merge_erase_b[bank];

      hll_bank_pipeline u_pipeline (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .request_valid   (request_valid[bank]),
        .request_entry   (request_entry[17*bank +: 17]),
        .merge_read_a    (merge_read_a[bank]),
        .merge_read_b    (merge_read_b[bank]),
        .merge_address   (merge_address),
        .erase_a         (erase_a[bank]),
        .erase_b         (erase_b[bank]),
        .erase_address   (erase_address),
        .read_enable_a   (read_enable_a[bank]),
        .read_address_a  (read_address_a[7*bank +: 7]),
        .read_data_a     (read_data_a[56*bank +: 56]),
        .write_enable_a  (write_enable_a[bank]),
        .write_address_a (write_address_a[7*bank +: 7]),
        .write_data_a    (write_data_a[56*bank +: 56]),
        .write_mask_a    (write_mask_a[56*bank +: 56]),
        .read_enable_b   (read_enable_b[bank]),
        .read_address_b  (read_address_b[7*bank +: 7]),
        .read_data_b     (read_data_b[56*bank +: 56]),
        .write_enable_b  (write_enable_b[bank]),
        .write_address_b (write_address_b[7*bank +: 7]),
        .write_data_b    (write_data_b[56*bank +: 56]),
        .write_mask_b    (write_mask_b[56*bank +: 56]),
        .update_valid    (bank_update_valid[bank]),
        .update_select   (bank_update_select[bank])
      );
    end
  endgenerate

  // Sketch memories
  hll_sketch_memory u_bank_0 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_enable_a   (read_enable_a[0]),
    .read_address_a  (read_address_a[6:0]),
    .read_data_a     (read_data_a[55:0]),
    .write_enable_a  (write_enable_a[0]),
    .write_address_a (write_address_a[6:0]),
    .write_data_a    (write_data_a[55:0]),
    .write_mask_a    (write_mask_a[55:0]),
    .read_enable_b   (read_enable_b[0]),
    .read_address_b  (read_address_b[6:0]),
    .read_data_b     (read_data_b[55:0]),
    .write_enable_b  (write_enable_b[0]),
    .write_address_b (write_address_b[6:0]),
    .write_data_b    (write_data_b[55:0]),
    .write_mask_b    (write_mask_b[55:0])
  );

  hll_sketch_memory u_bank_1 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_enable_a   (read_enable_a[1]),
    .read_address_a  (read_address_a[13:7]),
    .read_data_a     (read_data_a[111:56]),
    .write_enable_a  (write_enable_a[1]),
    .write_address_a (write_address_a[13:7]),
    .write_data_a    (write_data_a[111:56]),
    .write_mask_a    (write_mask_a[111:56]),
    .read_enable_b   (read_enable_b[1]),
    .read_address_b  (read_address_b[13:7]),
    .read_data_b     (read_data_b[111:56]),
    .write_enable_b  (write_enable_b[1]),
    .write_address_b (write_address_b[13:7]),
    .write_data_b    (write_data_b[111:56]),
    .write_mask_b    (write_mask_b[111:56])
  );

  hll_sketch_memory u_bank_2 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_enable_a   (read_enable_a[2]),
    .read_address_a  (read_address_a[20:14]),
    .read_data_a     (read_data_a[167:112]),
    .write_enable_a  (write_enable_a[2]),
    .write_address_a (write_address_a[20:14]),
    .write_data_a    (write_data_a[167:112]),
    .write_mask_a    (write_mask_a[167:112]),
    .read_enable_b   (read_enable_b[2]),
    .read_address_b  (read_address_b[20:14]),
    .read_data_b     (read_data_b[167:112]),
    .write_enable_b  (write_enable_b[2]),
    .write_address_b (write_address_b[20:14]),
    .write_data_b    (write_data_b[167:112]),
    .write_mask_b    (write_mask_b[167:112])
  );

  hll_sketch_memory u_bank_3 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_enable_a   (read_enable_a[3]),
    .read_address_a  (read_address_a[27:21]),
    .read_data_a     (read_data_a[223:168]),
    .write_enable_a  (write_enable_a[3]),
    .write_address_a (write_address_a[27:21]),
    .write_data_a    (write_data_a[223:168]),
    .write_mask_a    (write_mask_a[223:168]),
    .read_enable_b   (read_enable_b[3]),
    .read_address_b  (read_address_b[27:21]),
    .read_data_b     (read_data_b[223:168]),
    .write_enable_b  (write_enable_b[3]),
    .write_address_b (write_address_b[27:21]),
    .write_data_b    (write_data_b[223:168]),
    .write_mask_b    (write_mask_b[223:168])
  );

  // Clear after reset
  hll_sketch_clear u_clear (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .clearing      (clearing),
    .clear_address (clear_address),
    .init_done     (init_done)
  );

  assign erase_address = clearing ? clear_address : merge_erase_address;

  // Merge reader
  hll_merge_reader u_merge_reader (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .merge_start   (merge_start),
    .epoch         (epoch),
    .read_data_a   (read_data_a),
    .read_data_b   (read_data_b),
    .merge_read_a  (merge_read_a),
    .merge_read_b  (merge_read_b),
    .merge_address (merge_address),
    .erase_a       (merge_erase_a),
    .erase_b       (merge_erase_b),
    .erase_address (merge_erase_address),
    .merge_valid   (merge_valid),
    .merge_data    (merge_data)
  );

  // Find old-epoch updates in U1, the queues and P1
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : update_epochs
      assign update_old[lane] = update_valid[lane] & (update_entry[17*lane + 16] != epoch);
    end
  endgenerate

  assign bank_old = bank_update_valid & (bank_update_select ^ {BANKS{epoch}});
  assign old_update_pending = (|update_old) | (|queue_old) | (|bank_old);

  // Epoch and drain
  hll_epoch_tracker u_epoch (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .epoch_swap         (epoch_swap),
    .old_update_pending (old_update_pending),
    .epoch              (epoch),
    .word_epoch         (word_epoch),
    .drained            (drained)
  );

endmodule
