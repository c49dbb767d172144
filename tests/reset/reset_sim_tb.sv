// Reset from an unknown state

`timescale 1ns/1ps

module reset_sim_tb;

  localparam real CORE_PERIOD_NS = 0.943;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_PHASE_NS = 0.611;
  localparam int RUN_IN_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  // Two synchronizer edges, two distribution stages, the clearing and its flag
  localparam int CLEAR_CYCLES = 4 + 128 + 1;
  localparam int MARGIN_CYCLES = 8;
  localparam int SETTLED_CYCLES = 128;

`ifdef SLICE
  localparam int LANES = 16;
`else
  localparam int LANES = 2;
`endif

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  wire [LANES-1:0] key_ready;
  wire [LANES-1:0] hash_valid;
  wire reg_ack;
  wire merge_valid;
  wire drained;
  wire init_done;

  // Functional mode with every request input quiet
`ifdef SLICE
  assign merge_valid = 1'b0;
  assign drained = 1'b0;
  assign init_done = 1'b1;

  hll_slice dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .key_valid  ('0),
    .key_data   ('0),
    .key_ready  (key_ready),
    .hash_valid (hash_valid),
    .hash_data  (),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (reg_ack),
    .reg_rdata  (),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );
`else
  assign reg_ack = 1'b0;

  hll_partition dut (
    .clk_core    (clk_core),
    .rst_n       (rst_core_n),
    .key_valid   ('0),
    .key_data    ('0),
    .epoch_swap  (1'b0),
    .key_ready   (key_ready),
    .hash_valid  (hash_valid),
    .hash_data   (),
    .merge_start (1'b0),
    .merge_valid (merge_valid),
    .merge_data  (),
    .drained     (drained),
    .init_done   (init_done),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );
`endif

  // Clocks, asynchronous to each other
  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;
  end

  // From the release of each reset on, every control output must be known
  bit core_checked = 0;
  bit reg_checked = 0;
  string phase = "reset";
  int unknown_count = 0;

  // Report a bit when it turns unknown and when it is known again
  bit unknown_now [string];

  function automatic void report(string name, logic [LANES-1:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      string label = width == 1 ? name : $sformatf("%s[%0d]", name, bit_index);
      bit unknown = $isunknown(value[bit_index]);
      bit was_unknown = unknown_now.exists(label) ? unknown_now[label] : 1'b0;
      if (unknown && !was_unknown) begin
        unknown_count++;
        $display("X: %s is %b at %0.3f ns (%s)", label, value[bit_index], $realtime, phase);
      end else if (!unknown && was_unknown) begin
        $display("   %s is known again at %0.3f ns", label, $realtime);
      end
      unknown_now[label] = unknown;
    end
  endfunction

  task automatic check_core();
    report("key_ready", key_ready, LANES);
    report("hash_valid", hash_valid, LANES);
`ifndef SLICE
    report("merge_valid", merge_valid, 1);
    report("drained", drained, 1);
    report("init_done", init_done, 1);
`endif
  endtask

  task automatic check_reg();
`ifdef SLICE
    report("reg_ack", reg_ack, 1);
`endif
  endtask

  // Report each output that turns unknown at the time it does
  always @(key_ready or hash_valid or merge_valid or drained or init_done)
    if (core_checked)
      check_core();

  always @(reg_ack)
    if (reg_checked)
      check_reg();

  // Both resets asserted together at their minimum lengths, from an unknown
  // state with the clocks already running
  initial begin
    repeat (RUN_IN_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD_NS / 4);
`ifdef SLICE
    $display("reset: before reset key_ready %b, hash_valid %b, reg_ack %b", key_ready, hash_valid, reg_ack);
`else
    $display("reset: before reset key_ready %b, hash_valid %b, merge_valid %b, drained %b, init_done %b",
             key_ready, hash_valid, merge_valid, drained, init_done);
`endif
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    $display("reset: both resets asserted at %0.3f ns", $realtime);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(CORE_PERIOD_NS / 4);
        rst_core_n = 1'b1;
        $display("reset: core reset released at %0.3f ns after %0d clk_core edges", $realtime, CORE_RESET_CYCLES);
        core_checked = 1;
        phase = "clearing";
        check_core();
      end
      begin
`ifdef SLICE
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        #(REG_PERIOD_NS / 4);
`endif
        rst_reg_n = 1'b1;
`ifdef SLICE
        $display("reset: register reset released at %0.3f ns after %0d clk_reg edges", $realtime, REG_RESET_CYCLES);
`endif
      end
    join
    reg_checked = 1;
    check_reg();

    repeat (CLEAR_CYCLES + MARGIN_CYCLES) @(posedge clk_core);
    phase = "after clearing";
    $display("reset: clearing over at %0.3f ns", $realtime);
    check_core();
    check_reg();
    repeat (SETTLED_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD_NS / 4);
    finish_run();
  end

  task automatic finish_run();
`ifdef SLICE
    $display("reset: at %0.3f ns key_ready %b, hash_valid %b, reg_ack %b",
             $realtime, key_ready, hash_valid, reg_ack);
    if (key_ready !== '1) begin
      $display("ERROR: key_ready is %b after the clearing, all ones expected", key_ready);
      unknown_count++;
    end
`else
    $display("reset: at %0.3f ns key_ready %b, hash_valid %b, merge_valid %b, drained %b, init_done %b",
             $realtime, key_ready, hash_valid, merge_valid, drained, init_done);
    if (init_done !== 1'b1) begin
      $display("ERROR: init_done is %b after the clearing, 1 expected", init_done);
      unknown_count++;
    end
`endif
    if (unknown_count == 0)
      $display("BENCH PASS: every control output known from the release of reset on");
    else
      $error("BENCH FAIL: %0d unknown or wrong control output values", unknown_count);
    $finish;
  endtask

endmodule
