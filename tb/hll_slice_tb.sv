// Slice testbench

`timescale 1ns/1ps

module hll_slice_tb;

  localparam int PARTITIONS = 8;
  localparam int LANES_PER_PARTITION = 2;
  localparam int LANES = PARTITIONS * LANES_PER_PARTITION;
  localparam int REGISTERS = 4096;
  localparam int BANKS = 4;
  localparam int BACKLOG_PARTITIONS = 4;
  localparam int BACKLOG_WORDS = 8;

  localparam real REG_PERIOD_NS = 4.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int CLEAR_CYCLES = 128;
  localparam int READY_AFTER_RESET = CLEAR_CYCLES + 4;
  localparam int HASH_LATENCY = 8;
  localparam int HASH_LATENCY_LIMIT = 9;
  localparam int REG_LIVE_EDGES = 4;
  localparam int REG_ACK_TIMEOUT = 40;

  localparam logic [4:0] ADDR_ID = 5'h00;
  localparam logic [4:0] ADDR_CONTROL = 5'h01;
  localparam logic [4:0] ADDR_STATUS = 5'h02;
  localparam logic [4:0] ADDR_ESTIMATE_LO = 5'h03;
  localparam logic [4:0] ADDR_ESTIMATE_HI = 5'h04;
  localparam logic [4:0] ADDR_PARITY_COUNT = 5'h05;
  localparam logic [31:0] ID_VALUE = 32'h484c_4c01;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_ABORTED = 1;
  localparam int STATUS_REFUSED = 2;
  localparam int STATUS_PARITY = 3;
  localparam int STATUS_CORE_DOWN = 4;
  localparam int STATUS_VALID = 5;

  `include "hll_reference.svh"

  // Ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic [LANES-1:0] key_valid = '0;
  logic [64*LANES-1:0] key_data = '0;
  wire [LANES-1:0] key_ready;
  wire [LANES-1:0] hash_valid;
  wire [64*LANES-1:0] hash_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [4:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  hll_slice dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_ready(key_ready),
    .hash_valid(hash_valid),
    .hash_data(hash_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // Run settings
  string test_name;
  int seed = 1;
  real core_period_ns = 0.943;
  real core_high_ns;
  real core_low_ns;
  real reg_phase_ns;
  int reg_phase_ps = 0;
  longint corrupt_ns = -1;
  longint corrupt_parity_ns = -1;
  bit parity_broken = 1'b0;
  real watchdog_limit_ns;
  int error_count = 0;
  int max_errors_shown = 40;
  int latency_max = 0;
  int latency_seen = 0;
  int lane_latency [LANES];

  // Bench random streams (own generator, so that every simulator draws the same keys)
  logic [63:0] driver_state;
  logic [63:0] test_state;

  function automatic logic [63:0] splitmix(ref logic [63:0] state);
    logic [63:0] z;
    state = state + 64'h9e37_79b9_7f4a_7c15;
    z = state;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] test_random();
    return splitmix(test_state);
  endfunction

  function automatic int test_range(input int low, input int high);
    logic [63:0] draw;
    draw = splitmix(test_state);
    return low + int'(draw[31:0] % 32'(high - low + 1));
  endfunction

  // Error reporting
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= max_errors_shown)
      $display("ERROR %0.1f ns [%s]: %s", $realtime, test_name, message);
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.943;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    core_high_ns = $itor($rtoi(core_period_ns * 500.0)) / 1000.0;
    core_low_ns = $itor($rtoi(core_period_ns * 1000.0 + 0.5)) / 1000.0 - core_high_ns;
    reg_phase_ns = 0.611 + 0.173 * (seed % 13);

    // Delay the first clk_reg edge to sweep its phase against clk_core
    if ($value$plusargs("reg_phase_ps=%d", reg_phase_ps)) begin
      if (reg_phase_ps < 0 || reg_phase_ps > 3999) begin
        fail($sformatf("+reg_phase_ps=%0d is outside 0 to 3999", reg_phase_ps));
        reg_phase_ps = 0;
      end
      reg_phase_ns = reg_phase_ns + reg_phase_ps / 1000.0;
    end
    fork
      forever begin
        #(core_low_ns) clk_core = 1'b1;
        #(core_high_ns) clk_core = 1'b0;
      end
      begin
        #(reg_phase_ns);
        forever begin
          clk_reg = 1'b1;
          #(REG_PERIOD_NS / 2.0) clk_reg = 1'b0;
          #(REG_PERIOD_NS / 2.0);
        end
      end
    join
  end

  // Sketch scoreboard
  logic [5:0] sketch_value [2][PARTITIONS][REGISTERS];
  bit sketch_bad [2][PARTITIONS][REGISTERS];
  int filling_set = 0;

  function automatic void sketch_clear_set(input int set);
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int j = 0; j < REGISTERS; j++) begin
        sketch_value[set][p][j] = '0;
        sketch_bad[set][p][j] = 1'b0;
      end
    end
  endfunction

  function automatic void sketch_update(input int lane, input logic [63:0] key);
    logic [63:0] hash;
    int p;
    int j;
    int rank;
    hash = fmix64(key);
    p = lane / LANES_PER_PARTITION;
    j = hash_index(hash);
    rank = hash_rank(hash);
    if (int'(sketch_value[filling_set][p][j]) < rank)
      sketch_value[filling_set][p][j] = 6'(rank);
    sketch_bad[filling_set][p][j] = 1'b0;
  endfunction

  // Merge the set that is not filling and clear it, as one pass does
  function automatic void sketch_merge(input int set, output logic [47:0] result, output int parity_errors,
                                       output int zeros);
    logic [75:0] zacc;
    int merged;
    zacc = '0;
    zeros = 0;
    parity_errors = 0;
    for (int j = 0; j < REGISTERS; j++) begin
      merged = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (sketch_bad[set][p][j] || parity_broken)
          parity_errors++;
        if (int'(sketch_value[set][p][j]) > merged)
          merged = int'(sketch_value[set][p][j]);
      end
      if (merged == 0)
        zeros++;
      zacc = zacc + (76'd1 << (63 - merged));
    end
    result = estimate(zeros, zacc);
    sketch_clear_set(set);
  endfunction

  // Mirror the macro model's fault on bit 0 of word 5 in every macro
  function automatic void sketch_corrupt();
    int j;
    for (int set = 0; set < 2; set++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          j = b * 1024 + 5 * 8;
          sketch_value[set][p][j][0] = ~sketch_value[set][p][j][0];
          sketch_bad[set][p][j] = ~sketch_bad[set][p][j];
        end
      end
    end
  endfunction

  // Expected register side
  logic [47:0] expect_estimate = '0;
  logic expect_valid = 1'b0;
  int expect_parity_count = 0;
  logic expect_parity = 1'b0;
  logic [47:0] pass_estimate;
  int pass_errors;
  int pass_zeros;
  int passes_checked = 0;

  // Lane sources
  typedef enum int {LANE_IDLE, LANE_RANDOM, LANE_LIST, LANE_BRIDGE, LANE_REPEAT} lane_mode_t;

  typedef struct {
    longint cycle;
    logic [63:0] key;
    bit optional;
  } expect_entry_t;

  lane_mode_t lane_mode [LANES];
  lane_mode_t lane_after_list [LANES];
  logic [64:0] lane_list [LANES][$];
  logic [63:0] lane_pool [LANES][$];
  logic [63:0] lane_repeat_key [LANES];
  bit lane_skip [LANES];
  int offer_percent = 100;
  expect_entry_t expect_queue [LANES][$];
  longint cycle = 0;
  longint accepted_total = 0;
  bit hash_checks_on = 1'b0;
  bit core_reset_active = 1'b1;
  longint core_release_cycle = 0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      lane_mode[l] = LANE_IDLE;
      lane_after_list[l] = LANE_IDLE;
      lane_skip[l] = 1'b0;
      lane_repeat_key[l] = '0;
      lane_latency[l] = 0;
    end
  end

  function automatic bit lane_next(input int l, output logic [63:0] key, output bit skip);
    logic [63:0] draw;
    logic [64:0] entry;
    int pool_size;
    int pick;
    skip = 1'b0;
    key = '0;
    if (lane_mode[l] == LANE_LIST && lane_list[l].size() == 0)
      lane_mode[l] = lane_after_list[l];
    case (lane_mode[l])
      LANE_RANDOM: begin
        draw = splitmix(driver_state);
        if (offer_percent >= 100 || int'(draw[6:0] % 7'd100) < offer_percent) begin
          key = splitmix(driver_state);
          return 1'b1;
        end
      end
      LANE_LIST: begin
        entry = lane_list[l].pop_front();
        key = entry[63:0];
        return entry[64];
      end
      LANE_BRIDGE: begin
        pool_size = lane_pool[l].size();
        if (pool_size > 0) begin
          draw = splitmix(driver_state);
          pick = int'(draw[31:0] % 32'(pool_size));
          key = lane_pool[l][pick];
          skip = 1'b1;
          return 1'b1;
        end
      end
      LANE_REPEAT: begin
        key = lane_repeat_key[l];
        return 1'b1;
      end
      default: ;
    endcase
    return 1'b0;
  endfunction

  // Lane driver, acceptance and hash check
  always @(posedge clk_core) begin : lane_driver
    logic [LANES-1:0] valid_next;
    logic [64*LANES-1:0] data_next;
    logic [63:0] key;
    logic [63:0] observed;
    bit skip;
    int limit;
    int latency;
    expect_entry_t entry;

    cycle = cycle + 1;
    valid_next = key_valid;
    data_next = key_data;

    // Check hashes
    if (hash_checks_on) begin
      limit = (latency_seen != 0) ? latency_seen : HASH_LATENCY_LIMIT;
      for (int l = 0; l < LANES; l++) begin
        while (expect_queue[l].size() > 0 && expect_queue[l][0].optional
               && cycle - expect_queue[l][0].cycle > longint'(HASH_LATENCY_LIMIT))
          void'(expect_queue[l].pop_front());
        if ($isunknown(hash_valid[l])) begin
          fail($sformatf("hash_valid[%0d] is unknown", l));
        end else if (hash_valid[l]) begin
          if (expect_queue[l].size() == 0) begin
            fail($sformatf("lane %0d: hash_valid with no accepted key", l));
          end else begin
            entry = expect_queue[l].pop_front();
            latency = int'(cycle - entry.cycle);
            observed = hash_data[64*l +: 64];
            if (latency_seen == 0)
              latency_seen = latency;
            if (latency != latency_seen)
              fail($sformatf("lane %0d: latency %0d cycles, other keys took %0d", l, latency, latency_seen));
            if (latency > HASH_LATENCY_LIMIT)
              fail($sformatf("lane %0d: latency %0d cycles is over %0d", l, latency, HASH_LATENCY_LIMIT));
            if (latency > latency_max)
              latency_max = latency;
            lane_latency[l] = latency;
            if (observed !== fmix64(entry.key))
              fail($sformatf("lane %0d: key %h hashed to %h, expected %h", l, entry.key, observed,
                             fmix64(entry.key)));
          end
        end else if (expect_queue[l].size() > 0 && !expect_queue[l][0].optional
                     && cycle - expect_queue[l][0].cycle >= longint'(limit)) begin
          fail($sformatf("lane %0d: no hash for key %h accepted at cycle %0d", l, expect_queue[l][0].key,
                         expect_queue[l][0].cycle));
          void'(expect_queue[l].pop_front());
        end
      end
    end

    // Take accepted keys and offer the next ones
    for (int l = 0; l < LANES; l++) begin
      if (hash_checks_on && key_valid[l] && $isunknown(key_ready[l]))
        fail($sformatf("key_ready[%0d] is unknown", l));
      if (key_valid[l] && key_ready[l] === 1'b1) begin
        if (core_reset_active)
          fail($sformatf("lane %0d: key accepted while rst_core_n is low", l));
        else if (cycle - core_release_cycle <= longint'(READY_AFTER_RESET))
          fail($sformatf("lane %0d: key accepted %0d cycles after reset, before the sketch can be clear", l,
                         cycle - core_release_cycle));
        entry.cycle = cycle;
        entry.key = key_data[64*l +: 64];
        entry.optional = 1'b0;
        expect_queue[l].push_back(entry);
        accepted_total++;
        if (!lane_skip[l])
          sketch_update(l, entry.key);
        valid_next[l] = 1'b0;
      end
      if (!valid_next[l]) begin
        if (lane_next(l, key, skip)) begin
          valid_next[l] = 1'b1;
          data_next[64*l +: 64] = key;
          lane_skip[l] = skip;
        end
      end
    end
    key_valid <= valid_next;
    key_data <= data_next;
  end

  // Ports in reset
  always @(negedge rst_core_n) begin
    if ($time > 0) begin
      #0.001;
      if (key_ready !== '0)
        fail($sformatf("key_ready is %b in the cycle that rst_core_n is asserted", key_ready));
    end
  end

  always @(negedge rst_reg_n) begin
    if ($time > 0) begin
      #0.001;
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b in the cycle that rst_reg_n is asserted", reg_ack));
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n && key_ready !== '0 && $time > 0)
      fail($sformatf("key_ready is %b while rst_core_n is low", key_ready));
  end

  // Register port protocol
  int reg_live_edges = 0;

  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n)
      reg_live_edges <= 0;
    else if (reg_live_edges < 15)
      reg_live_edges <= reg_live_edges + 1;
  end

  wire reg_live = rst_reg_n && (reg_live_edges >= REG_LIVE_EDGES);

  always @(posedge clk_reg) begin
    if (!rst_reg_n && reg_ack !== 1'b0 && $time > 0)
      fail("reg_ack is high while rst_reg_n is low");
  end

  property ack_answers_request;
    @(posedge clk_reg) disable iff (!reg_live)
      (reg_req && !reg_ack) |=> reg_ack;
  endproperty

  property ack_holds_while_requested;
    @(posedge clk_reg) disable iff (!reg_live)
      (reg_req && reg_ack) |=> reg_ack;
  endproperty

  property ack_clears_after_request;
    @(posedge clk_reg) disable iff (!reg_live)
      (!reg_req && reg_ack) |=> !reg_ack;
  endproperty

  property no_ack_without_request;
    @(posedge clk_reg) disable iff (!rst_reg_n)
      (!reg_req && !reg_ack) |=> !reg_ack;
  endproperty

  property read_data_stable;
    @(posedge clk_reg) disable iff (!reg_live)
      (reg_ack && $past(reg_ack)) |-> $stable(reg_rdata);
  endproperty

  property read_data_zero_without_ack;
    @(posedge clk_reg) disable iff (!reg_live)
      !reg_ack |-> (reg_rdata == 32'h0);
  endproperty

  property write_returns_zero;
    @(posedge clk_reg) disable iff (!reg_live)
      (reg_req && !reg_ack && reg_write) |=> (reg_rdata == 32'h0);
  endproperty

  property ack_known;
    @(posedge clk_reg) disable iff (!rst_reg_n)
      !$isunknown(reg_ack) && (!reg_ack || !$isunknown(reg_rdata));
  endproperty

  property host_waits_for_ack_low;
    @(posedge clk_reg) disable iff (!rst_reg_n)
      $rose(reg_req) |-> !reg_ack;
  endproperty

  property host_holds_request;
    @(posedge clk_reg) disable iff (!rst_reg_n)
      (reg_req && $past(reg_req)) |-> $stable({reg_write, reg_addr, reg_wdata});
  endproperty

  assert property (ack_answers_request)
    else fail("reg_ack did not rise at the edge after a request");
  assert property (ack_holds_while_requested)
    else fail("reg_ack fell while reg_req was high");
  assert property (ack_clears_after_request)
    else fail("reg_ack did not clear at the first edge with reg_req low");
  assert property (no_ack_without_request)
    else fail("reg_ack rose without a request");
  assert property (read_data_stable)
    else fail("reg_rdata changed while reg_ack was high");
  assert property (read_data_zero_without_ack)
    else fail($sformatf("reg_rdata is %h while reg_ack is low", $sampled(reg_rdata)));
  assert property (write_returns_zero)
    else fail($sformatf("reg_rdata is %h on a write acknowledge", $sampled(reg_rdata)));
  assert property (ack_known)
    else fail("reg_ack or reg_rdata is unknown");
  assert property (host_waits_for_ack_low)
    else fail("bench raised reg_req while reg_ack was high");
  assert property (host_holds_request)
    else fail("bench changed the request while reg_req was high");

  // Register accesses
  task automatic reg_access(input bit write, input logic [4:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed, input bit aligned = 1'b1);
    int waited;
    completed = 1'b0;
    read_data = '0;

    // Change the request only on the falling edge, away from the edge that samples it
    if (aligned)
      @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      @(posedge clk_reg or negedge rst_reg_n);
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > REG_ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of address %0h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    completed = 1'b1;
    @(negedge clk_reg or negedge rst_reg_n);
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_reg or negedge rst_reg_n);
      if (!rst_reg_n || reg_ack === 1'b0)
        break;
      waited++;
      if (waited > REG_ACK_TIMEOUT) begin
        fail("reg_ack did not clear");
        break;
      end
    end
  endtask

  task automatic reg_read(input logic [4:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, '0, data, completed);
    if (!completed)
      fail($sformatf("read of address %0h did not complete", address));
  endtask

  task automatic reg_write_word(input logic [4:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    reg_access(1'b1, address, data, ignored, completed);
    if (!completed)
      fail($sformatf("write of address %0h did not complete", address));
  endtask

  task automatic expect_register(input logic [4:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: address %0h read %h, expected %h", what, address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic expect_status_bits(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== (value & mask))
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, value & mask, mask));
  endtask

  // Poll STATUS until BUSY clears
  task automatic wait_not_busy(input real timeout_ns, output logic [31:0] status, output real waited_ns);
    realtime start;
    start = $realtime;
    forever begin
      read_status(status);
      if (status[STATUS_BUSY] === 1'b0)
        break;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("STATUS.BUSY still set after %0.1f ns", timeout_ns));
        break;
      end
    end
    waited_ns = $realtime - start;
  endtask

  task automatic read_estimate(output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(ADDR_ESTIMATE_LO, low);
    reg_read(ADDR_ESTIMATE_HI, high);
    if (high[31:16] !== 16'h0)
      fail($sformatf("ESTIMATE_HI bits 31:16 read %h", high[31:16]));
    value = {high[15:0], low};
  endtask

  // Core side helpers
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_ready(input string what);
    int waited;
    waited = 0;
    @(negedge clk_core);
    while (key_ready !== '1) begin
      @(negedge clk_core);
      waited++;
      if (waited > 4 * CLEAR_CYCLES + 200) begin
        fail($sformatf("%s: key_ready still %b after %0d cycles", what, key_ready, waited));
        break;
      end
    end
  endtask

  function automatic bit lanes_quiet();
    for (int l = 0; l < LANES; l++) begin
      if (lane_list[l].size() != 0 || lane_mode[l] == LANE_RANDOM || lane_mode[l] == LANE_BRIDGE
          || lane_mode[l] == LANE_REPEAT)
        return 1'b0;
    end
    return key_valid == '0;
  endfunction

  // Wait until every list is taken and the updates have reached the sketch
  task automatic wait_quiet(input string what);
    int waited;
    waited = 0;
    @(negedge clk_core);
    while (!lanes_quiet()) begin
      @(negedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: lanes still busy after %0d cycles", what, waited));
        break;
      end
    end
    core_cycles(48);
  endtask

  task automatic set_all_lanes(input lane_mode_t mode);
    @(negedge clk_core);
    for (int l = 0; l < LANES; l++) begin
      lane_mode[l] = mode;
      lane_after_list[l] = mode == LANE_LIST ? LANE_IDLE : mode;
    end
  endtask

  function automatic void push_key(input int l, input logic [63:0] key);
    lane_list[l].push_back({1'b1, key});
  endfunction

  function automatic void push_bubble(input int l);
    lane_list[l].push_back({1'b0, 64'd0});
  endfunction

  // Queue one key for every register not excluded, at the given rank
  function automatic void queue_background(input int rank, ref bit excluded [REGISTERS]);
    int l;
    l = 0;
    for (int j = 0; j < REGISTERS; j++) begin
      if (!excluded[j]) begin
        push_key(l, make_key(j, rank, test_random()));
        l = (l + 1) % LANES;
      end
    end
  endfunction

  task automatic send_lists(input string what);
    @(negedge clk_core);
    for (int l = 0; l < LANES; l++) begin
      lane_mode[l] = LANE_LIST;
      lane_after_list[l] = LANE_IDLE;
    end
    wait_quiet(what);
  endtask

  // Reset control
  // Hashes sampled up to the third edge after the assertion must still come; later ones may be lost
  function automatic void mark_in_flight_optional();
    int latency;
    latency = (latency_seen != 0) ? latency_seen : HASH_LATENCY;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < expect_queue[l].size(); i++) begin
        if (expect_queue[l][i].cycle + latency > cycle + 3)
          expect_queue[l][i].optional = 1'b1;
      end
    end
  endfunction

  function automatic void core_reset_begin();
    rst_core_n = 1'b0;
    core_reset_active = 1'b1;
    mark_in_flight_optional();
    sketch_clear_set(0);
    sketch_clear_set(1);
    filling_set = 0;
  endfunction

  function automatic void core_reset_end();
    rst_core_n = 1'b1;
    core_reset_active = 1'b0;
    core_release_cycle = cycle;
  endfunction

  function automatic void reg_reset_begin();
    rst_reg_n = 1'b0;
    expect_valid = 1'b0;
    expect_estimate = '0;
    expect_parity_count = 0;
    expect_parity = 1'b0;
  endfunction

  task automatic pulse_core_reset(input int cycles);
    core_reset_begin();
    #(core_period_ns * cycles);
    core_reset_end();
  endtask

  task automatic pulse_reg_reset(input int cycles);
    reg_reset_begin();
    #(REG_PERIOD_NS * cycles);
    rst_reg_n = 1'b1;
  endtask

  // Both resets from the start of the run
  task automatic initial_reset();
    logic [31:0] status;
    real waited_ns;

    // Assert both resets after time 0, so that the asynchronous reset sees an edge in every simulator
    #0.1;
    core_reset_begin();
    reg_reset_begin();
    #(REG_PERIOD_NS * (REG_RESET_CYCLES + 2) + 0.37);
    core_reset_end();
    hash_checks_on = 1'b1;
    #(REG_PERIOD_NS * 0.5);
    rst_reg_n = 1'b1;
    wait_ready("initial reset");
    expect_register(ADDR_ID, ID_VALUE, "ID after reset");
    wait_not_busy(2000.0, status, waited_ns);
    if (status !== 32'h0)
      fail($sformatf("STATUS %h after reset, expected 0", status));
    $display("%s: out of reset at %0.1f ns, cycle %0d", test_name, $realtime, cycle);
  endtask

  // Swap and pass
  task automatic begin_pass();
    int zeros;
    sketch_merge(filling_set, pass_estimate, pass_errors, zeros);
    pass_zeros = zeros;
    filling_set ^= 1;
  endtask

  task automatic request_swap(input string what);
    logic [31:0] status;
    begin_pass();
    reg_write_word(ADDR_CONTROL, 32'h1);
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1)
      fail($sformatf("%s: STATUS %h after the swap write, BUSY expected", what, status));
  endtask

  task automatic finish_pass(input string what, input real timeout_ns = 6000.0);
    logic [31:0] status;
    logic [31:0] count;
    logic [47:0] value;
    real waited_ns;
    wait_not_busy(timeout_ns, status, waited_ns);
    read_estimate(value);
    reg_read(ADDR_PARITY_COUNT, count);
    expect_estimate = pass_estimate;
    expect_valid = 1'b1;
    expect_parity_count = expect_parity_count + ((pass_errors > 255) ? 255 : pass_errors);
    if (expect_parity_count > 65535)
      expect_parity_count = 65535;
    if (pass_errors != 0)
      expect_parity = 1'b1;
    passes_checked++;
    if (value !== expect_estimate)
      fail($sformatf("%s: estimate %0d, expected %0d (zero registers %0d)", what, value, expect_estimate,
                     pass_zeros));
    if (count !== 32'(expect_parity_count))
      fail($sformatf("%s: PARITY_COUNT %0d, expected %0d", what, count, expect_parity_count));
    if (status[STATUS_VALID] !== 1'b1 || status[STATUS_ABORTED] !== 1'b0 || status[STATUS_PARITY] !== expect_parity)
      fail($sformatf("%s: STATUS %h after the pass (VALID 1, ABORTED 0, PARITY %0d expected)", what, status,
                     expect_parity));
    $display("%s: %s estimate %0d, parity errors %0d, busy for %0.0f ns", test_name, what, value, pass_errors,
             waited_ns);
  endtask

  // A pass with no traffic ends within the pass time, the drain and the crossing back
  task automatic quiet_swap(input string what);
    realtime start;
    real limit_ns;
    request_swap(what);
    start = $realtime;
    finish_pass(what);
    limit_ns = (528 + 64) * core_period_ns + 12 * REG_PERIOD_NS + 4 * 16.0;
    if ($realtime - start > limit_ns)
      fail($sformatf("%s: the quiet pass took %0.1f ns, over %0.1f ns", what, $realtime - start, limit_ns));
  endtask

  // Swap under traffic: every key offered while the swap marker can enter is a key that the lane sent before
  // the request and sends again afterwards, so the epoch boundary cannot change either sketch
  task automatic swap_under_traffic(input string what, input lane_mode_t resume, input int pool_size = 16,
                                    input int hot_base = -1);
    bit all_bridge;
    for (int l = 0; l < LANES; l++)
      lane_pool[l].delete();
    @(negedge clk_core);
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < pool_size; i++) begin
        if (hot_base >= 0)
          lane_pool[l].push_back(make_key(hot_base + test_range(0, 7), test_range(1, 12), test_random()));
        else
          lane_pool[l].push_back(test_random());
        push_key(l, lane_pool[l][i]);
      end
      lane_mode[l] = LANE_LIST;
      lane_after_list[l] = LANE_BRIDGE;
    end
    do begin
      @(negedge clk_core);
      all_bridge = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        if (lane_mode[l] != LANE_BRIDGE || (key_valid[l] && !lane_skip[l]))
          all_bridge = 1'b0;
      end
    end while (!all_bridge);
    request_swap(what);
    core_cycles(40);
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < pool_size; i++)
        push_key(l, lane_pool[l][i]);
      lane_mode[l] = LANE_LIST;
      lane_after_list[l] = resume;
    end
  endtask

  // Hash vectors and estimate vectors from the reference model
  logic [63:0] case_words [0:65535];

  task automatic check_reference_vectors();
    int count;
    int position;
    int failures;
    logic [75:0] zacc;
    logic [47:0] value;
    for (int i = 0; i <= 65535; i++)
      case_words[i] = 64'hdead_dead_dead_dead;
    $readmemh("tests/cases/hash_vectors.hex", case_words);
    count = int'(case_words[0]);
    if (case_words[0] == 64'hdead_dead_dead_dead || count == 0) begin
      fail("tests/cases/hash_vectors.hex is missing or empty");
      return;
    end
    failures = 0;
    for (int i = 0; i < count; i++) begin
      if (fmix64(case_words[1 + 2 * i]) !== case_words[2 + 2 * i]) begin
        failures++;
        fail($sformatf("reference hash of %h is %h, the model gives %h", case_words[1 + 2 * i],
                       fmix64(case_words[1 + 2 * i]), case_words[2 + 2 * i]));
      end
    end
    $display("%s: %0d hash vectors checked against the model, %0d differ", test_name, count, failures);

    for (int i = 0; i <= 65535; i++)
      case_words[i] = 64'hdead_dead_dead_dead;
    $readmemh("tests/cases/estimate_vectors.hex", case_words);
    count = int'(case_words[0]);
    if (case_words[0] == 64'hdead_dead_dead_dead || count == 0) begin
      fail("tests/cases/estimate_vectors.hex is missing or empty");
      return;
    end
    failures = 0;
    position = 1;
    for (int i = 0; i < count; i++) begin
      zacc = {case_words[position + 1][11:0], case_words[position + 2]};
      value = estimate(int'(case_words[position]), zacc);
      if (value !== case_words[position + 3][47:0]) begin
        failures++;
        fail($sformatf("estimate of V %0d, Zacc %h is %0d, the model gives %0d", case_words[position], zacc,
                       value, case_words[position + 3][47:0]));
      end
      position += 4;
    end
    $display("%s: %0d estimate vectors checked against the model, %0d differ", test_name, count, failures);
  endtask

  task automatic load_bias_table();
    for (int i = 0; i < 64; i++)
      bias_table[i] = 32'hffff_ffff;
    $readmemh("model/bias_table.hex", bias_table);
    for (int i = 0; i < 64; i++) begin
      if (bias_table[i] == 32'hffff_ffff) begin
        fail($sformatf("model/bias_table.hex has no entry %0d", i));
        break;
      end
    end
  endtask

  // End of run
  task automatic finish_run();
    int counts_ns;

    // Let the macro models print their counts first
    if ($value$plusargs("macro_counts_ns=%d", counts_ns)) begin
      while ($time <= counts_ns)
        core_cycles(1);
    end
    $display("FIGURE max_latency_cycles %0d", latency_max);
    $display("%s: %0d passes and %0d keys checked", test_name, passes_checked, accepted_total);
    if (error_count == 0) begin
      $display("%s: done at %0.1f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  `include "hll_slice_tests.svh"

  // Watchdog, whose limit a test may move later
  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_limit_ns))
      watchdog_limit_ns = 150000.0;
    while ($realtime < watchdog_limit_ns)
      #(watchdog_limit_ns - $realtime);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // Fault hook mirror
  initial begin
    if ($value$plusargs("corrupt_ns=%d", corrupt_ns)) begin
      #(1.0 * corrupt_ns);
      sketch_corrupt();
      $display("%s: macro words 5 corrupted at %0.1f ns", test_name, $realtime);
    end
  end

  initial begin
    if ($value$plusargs("corrupt_parity_ns=%d", corrupt_parity_ns)) begin
      #(1.0 * corrupt_parity_ns);
      parity_broken = 1'b1;
      $display("every macro read has broken parity from %0.1f ns", $realtime);
    end
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.943;
    driver_state = 64'h5eed_0000_0000_0000 ^ 64'(seed);
    test_state = 64'h7e57_0000_0000_0000 ^ 64'(seed);
    $display("%s: seed %0d, clk_core %0.3f ns, clk_reg %0.1f ns", test_name, seed, core_period_ns, REG_PERIOD_NS);
    load_bias_table();
    check_reference_vectors();
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "hotspot": test_hotspot();
      "epochs": test_epochs();
      "swap_traffic": test_swap_traffic();
      "refused": test_refused();
      "parity": test_parity();
      "estimate": test_estimate();
      "reset_alone": test_reset_alone();
      "reset_phases": test_reset_phases();
      "reset_crossing": test_reset_crossing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
