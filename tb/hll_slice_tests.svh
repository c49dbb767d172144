// Slice test sequences

  // Sustained uniform traffic with a pass inside the measured window
  task automatic test_workload();
    longint start_cycle;
    longint start_accepted;
    longint window_cycles;
    real keys_per_cycle;
    offer_percent = 100;
    set_all_lanes(LANE_RANDOM);
    core_cycles(100);

    // Measure over a window that holds a swap and its merge pass
    start_cycle = cycle;
    start_accepted = accepted_total;
    core_cycles(400);
    swap_under_traffic("workload swap", LANE_RANDOM);
    finish_pass("workload pass 1");
    while (cycle - start_cycle < 2000)
      core_cycles(1);
    window_cycles = cycle - start_cycle;
    keys_per_cycle = $itor(accepted_total - start_accepted) / $itor(window_cycles);
    $display("%s: %0d keys accepted in %0d cycles", test_name, accepted_total - start_accepted, window_cycles);

    // Check the rate against 0.9375 keys per lane and cycle
    if (keys_per_cycle < 0.9375 * LANES)
      fail($sformatf("%0.3f keys per cycle on uniform keys, at least %0.3f expected", keys_per_cycle,
                     0.9375 * LANES));

    // Check the epoch that filled during the window
    set_all_lanes(LANE_IDLE);
    wait_quiet("workload drain");
    quiet_swap("workload pass 2");
    for (int l = 0; l < LANES; l++) begin
      if (lane_latency[l] != latency_seen)
        fail($sformatf("lane %0d latency %0d differs from %0d", l, lane_latency[l], latency_seen));
    end
    $display("FIGURE keys_per_cycle %0.3f", keys_per_cycle);
    $display("FIGURE lanes %0d", LANES);
  endtask

  // Every key to one bank, one word and one field
  task automatic test_hotspot();
    int hot_base;
    bit excluded [REGISTERS];
    longint start_cycle;
    longint start_accepted;
    test_backlog();
    hot_base = 1 * 1024 + 77 * 8;
    for (int j = 0; j < REGISTERS; j++)
      excluded[j] = 1'b0;
    for (int f = 0; f < 8; f++)
      excluded[hot_base + f] = 1'b1;

    // Fill every other register at rank 20, so that the hot registers move the estimate
    queue_background(20, excluded);
    send_lists("background 0");

    // Keep hot ranks at 30 or below, where a lost update still moves the estimate
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 96; i++)
        push_key(l, make_key(hot_base + 5, test_range(1, 30), test_random()));
    end
    start_cycle = cycle;
    start_accepted = accepted_total;
    send_lists("one field");
    $display("%s: one field, %0d keys in %0d cycles", test_name, accepted_total - start_accepted,
             cycle - start_cycle - 48);

    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 96; i++)
        push_key(l, make_key(hot_base + test_range(0, 7), test_range(1, 30), test_random()));
    end
    send_lists("one word");

    // Swap while the word is hammered, then hammer it in the new set during the merge
    swap_under_traffic("hot swap", LANE_IDLE, 16, hot_base);
    @(negedge clk_core);
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 300; i++)
        push_key(l, make_key(hot_base + test_range(0, 7), test_range(1, 25), test_random()));
    end
    finish_pass("hot epoch 0");
    wait_quiet("hot traffic");
    queue_background(20, excluded);
    send_lists("background 1");
    quiet_swap("hot epoch 1");
  endtask

  // Busy, idle, busy epochs into one word
  task automatic test_epochs();
    int target;
    int word_base;
    bit excluded [REGISTERS];
    bit no_bank [REGISTERS];
    target = 2 * 1024 + 17 * 8 + 3;
    for (int j = 0; j < REGISTERS; j++) begin
      excluded[j] = (j == target);
      no_bank[j] = (j >= 2048 && j < 3072);
    end

    // Epoch with word 17 as the last write of bank 2 in partition 2
    queue_background(20, excluded);
    send_lists("busy background");
    push_key(4, make_key(target, 9, test_random()));
    send_lists("busy word");
    quiet_swap("busy epoch");

    // Epoch in which bank 2 stays idle
    queue_background(20, no_bank);
    send_lists("idle bank");
    quiet_swap("idle epoch");

    // The first update to the word must read the cleared word
    push_key(4, make_key(target, 2, test_random()));
    send_lists("busy again word");
    queue_background(20, excluded);
    send_lists("busy again background");
    quiet_swap("busy again epoch");

    // The same through a core reset while the bank idles
    push_key(4, make_key(target, 9, test_random()));
    send_lists("before reset");
    core_cycles(20);
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_ready("epoch core reset");
    push_key(4, make_key(target, 3, test_random()));
    send_lists("after reset word");
    queue_background(20, excluded);
    send_lists("after reset background");
    quiet_swap("after core reset");

    // Same-word updates on one lane with 0 to 5 idle cycles between them
    for (int j = 0; j < REGISTERS; j++)
      excluded[j] = 1'b0;
    for (int gap = 0; gap <= 5; gap++) begin
      word_base = 0 * 1024 + (100 + gap) * 8;
      for (int f = 0; f < 8; f++)
        excluded[word_base + f] = 1'b1;
      push_key(0, make_key(word_base + 1, 20, test_random()));
      for (int i = 0; i < gap; i++)
        push_bubble(0);
      push_key(0, make_key(word_base + 1, 3, test_random()));
      push_key(0, make_key(word_base + 2, 11, test_random()));
      for (int i = 0; i < gap; i++)
        push_bubble(0);
      push_key(0, make_key(word_base + 2, 2, test_random()));
      push_key(0, make_key(word_base + 6, 17, test_random()));
      for (int i = 0; i < 12; i++)
        push_bubble(0);
    end

    // Both lanes of partition 0 alternate on one word
    word_base = 0 * 1024 + 110 * 8;
    for (int f = 0; f < 8; f++)
      excluded[word_base + f] = 1'b1;
    for (int i = 0; i < 24; i++) begin
      push_key(0, make_key(word_base + (i % 8), 24 - i, test_random()));
      push_key(1, make_key(word_base + ((i + 3) % 8), 1 + (i % 5), test_random()));
    end
    send_lists("gap sequences");
    queue_background(20, excluded);
    send_lists("gap background");
    quiet_swap("gap epoch");
  endtask

  // Swaps under full traffic, and under an endless repeated key
  task automatic test_swap_traffic();
    logic [63:0] key;
    offer_percent = 100;
    set_all_lanes(LANE_RANDOM);
    core_cycles(200);
    swap_under_traffic("traffic swap 1", LANE_RANDOM);
    finish_pass("traffic epoch 0");
    core_cycles(200);
    swap_under_traffic("traffic swap 2", LANE_RANDOM);
    finish_pass("traffic epoch 1");
    core_cycles(100);
    set_all_lanes(LANE_IDLE);
    wait_quiet("traffic stop");
    quiet_swap("traffic epoch 2");

    // One lane repeats one key through the whole pass
    key = test_random();
    for (int i = 0; i < 5; i++)
      push_key(2, test_random());
    send_lists("keys beside the endless key");
    lane_repeat_key[0] = key;
    lane_mode[0] = LANE_REPEAT;
    core_cycles(64);
    request_swap("endless key on lane 0");
    finish_pass("endless key on lane 0", 4000.0);
    core_cycles(100);
    for (int i = 0; i < 9; i++)
      push_key(2, test_random());
    send_lists("endless key stop");
    quiet_swap("after endless key on lane 0");

    // Every lane repeats one key
    key = test_random();
    for (int i = 0; i < 3; i++)
      push_key(2, test_random());
    send_lists("keys beside the endless keys");
    for (int l = 0; l < LANES; l++) begin
      lane_repeat_key[l] = key;
      lane_mode[l] = LANE_REPEAT;
    end
    core_cycles(64);
    request_swap("endless key on every lane");
    finish_pass("endless key on every lane", 4000.0);
    core_cycles(100);
    set_all_lanes(LANE_IDLE);
    wait_quiet("endless key stop");
    quiet_swap("after endless key on every lane");

    // Bursty traffic
    offer_percent = 60;
    set_all_lanes(LANE_RANDOM);
    core_cycles(150);
    swap_under_traffic("bursty swap", LANE_RANDOM);
    finish_pass("bursty epoch");
    set_all_lanes(LANE_IDLE);
    wait_quiet("bursty stop");
    quiet_swap("after bursty traffic");
  endtask

  // Swaps refused during a pass, a core reset and the clearing
  task automatic test_refused();
    logic [31:0] data;
    logic [31:0] status;
    real waited_ns;
    bit completed;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 40; i++)
        push_key(l, test_random());
    end
    send_lists("refused keys");
    request_swap("first swap");

    // A second swap while the first pass runs
    reg_write_word(ADDR_CONTROL, 32'h1);
    expect_status_bits(32'h7, 32'h5, "second swap during the pass");
    finish_pass("first swap");
    expect_status_bits(32'h3f, 32'h24, "after the pass");

    // Clear REFUSED, and check that the read-only bits ignore writes
    reg_write_word(ADDR_STATUS, 32'h0000_0035);
    expect_status_bits(32'h3f, 32'h20, "REFUSED cleared");
    for (int i = 0; i < 8; i++) begin
      core_cycles(150);
      expect_status_bits(32'h1, 32'h0, "no queued pass");
    end

    // Register map
    expect_register(ADDR_ID, ID_VALUE, "ID");
    reg_write_word(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL");
    for (int address = 6; address < 32; address++) begin
      reg_write_word(5'(address), 32'hffff_ffff);
      expect_register(5'(address), 32'h0, "reserved address");
    end
    expect_register(ADDR_ESTIMATE_LO, expect_estimate[31:0], "ESTIMATE_LO after reserved writes");
    expect_register(ADDR_ESTIMATE_HI, {16'h0, expect_estimate[47:32]}, "ESTIMATE_HI after reserved writes");
    reg_write_word(ADDR_ESTIMATE_LO, 32'h1234_5678);
    expect_register(ADDR_ESTIMATE_LO, expect_estimate[31:0], "ESTIMATE_LO after a write");
    reg_write_word(ADDR_PARITY_COUNT, 32'h0);
    expect_register(ADDR_PARITY_COUNT, 32'h0, "PARITY_COUNT");
    expect_status_bits(32'h3f, 32'h20, "STATUS after the register map");

    // The refused swap was not queued: the next pass sees exactly one flip
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 20; i++)
        push_key(l, test_random());
    end
    send_lists("second epoch");
    quiet_swap("after the refused swap");

    // Swap during a core reset
    for (int l = 0; l < LANES; l++)
      push_key(l, test_random());
    send_lists("keys before reset");
    core_reset_begin();
    #40.0;
    expect_status_bits(32'h17, 32'h10, "core in reset");
    reg_write_word(ADDR_CONTROL, 32'h1);
    expect_status_bits(32'h17, 32'h14, "swap during core reset");
    reg_write_word(ADDR_STATUS, 32'h4);
    #(core_period_ns * 150);
    core_reset_end();

    // Swap in the first cycle after the reset ends, while the partitions clear
    reg_access(1'b1, ADDR_CONTROL, 32'h1, data, completed, 1'b0);
    if (!completed)
      fail("swap write after the core reset did not complete");
    expect_status_bits(32'h17, 32'h14, "swap during clearing");
    wait_ready("clearing");
    wait_not_busy(2000.0, status, waited_ns);
    repeat (40) begin
      read_status(status);
      if (status[STATUS_CORE_DOWN] === 1'b0)
        break;
    end
    if (status[STATUS_CORE_DOWN] !== 1'b0)
      fail($sformatf("CORE_DOWN still set after the partitions are ready, STATUS %h", status));
    if (status[STATUS_ABORTED] !== 1'b0)
      fail($sformatf("ABORTED set by a reset with no pass running, STATUS %h", status));
    reg_write_word(ADDR_STATUS, 32'h4);
    expect_status_bits(32'h3f, 32'h20, "after clearing");
    expect_register(ADDR_ESTIMATE_LO, expect_estimate[31:0], "estimate kept through the core reset");

    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 10; i++)
        push_key(l, test_random());
    end
    send_lists("keys after reset");
    quiet_swap("after the core reset");
  endtask

  // Parity error through the macro model's fault hook
  task automatic test_parity();
    bit excluded [REGISTERS];
    logic [31:0] status;
    if (corrupt_ns < 0) begin
      fail("the parity run needs +corrupt_ns");
      return;
    end
    for (int j = 0; j < REGISTERS; j++)
      excluded[j] = 1'b0;
    queue_background(20, excluded);
    send_lists("parity background");
    if ($time + 20 > corrupt_ns)
      fail($sformatf("+corrupt_ns=%0d falls before the sketch is idle (now %0.1f ns)", corrupt_ns, $realtime));
    while ($time < corrupt_ns + 10)
      core_cycles(1);
    quiet_swap("parity pass 1");
    if (pass_errors != 32)
      fail($sformatf("the mirror counted %0d bad fields, 32 expected", pass_errors));

    // Repair one bad field in the filling set, then merge it
    push_key(0, make_key(40, 3, test_random()));
    send_lists("repair");
    queue_background(20, excluded);
    send_lists("parity background 2");
    quiet_swap("parity pass 2");

    // Clear the flag and the count
    reg_write_word(ADDR_STATUS, 32'h8);
    reg_write_word(ADDR_PARITY_COUNT, 32'h0);
    expect_parity = 1'b0;
    expect_parity_count = 0;
    expect_status_bits(32'h3f, 32'h20, "PARITY cleared");
    expect_register(ADDR_PARITY_COUNT, 32'h0, "PARITY_COUNT cleared");
    queue_background(19, excluded);
    send_lists("parity background 3");
    quiet_swap("parity pass 3");
  endtask

  // Idle passes in which every field reads with broken parity, after the estimate cases. Each adds 255 to
  // PARITY_COUNT, which stops at 65,535.
  task automatic test_parity_saturation();
    logic [31:0] status;
    logic [31:0] count;
    logic [47:0] value;
    real waited_ns;
    int passes;
    if (!parity_broken) begin
      fail("the saturation passes need +corrupt_parity_ns before the first pass");
      return;
    end

    // Allow about 600 ns for each pass
    passes = (65535 - expect_parity_count + 254) / 255 + 2;
    watchdog_limit_ns = $realtime + 600.0 * passes + 10000.0;
    $display("%s: PARITY_COUNT %0d, %0d saturation passes follow", test_name, expect_parity_count, passes);
    for (int pass = 1; pass <= passes; pass++) begin
      begin_pass();
      reg_write_word(ADDR_CONTROL, 32'h1);
      wait_not_busy(6000.0, status, waited_ns);
      reg_read(ADDR_PARITY_COUNT, count);
      expect_estimate = pass_estimate;
      expect_valid = 1'b1;
      expect_parity = 1'b1;
      expect_parity_count = expect_parity_count + ((pass_errors > 255) ? 255 : pass_errors);
      if (expect_parity_count > 65535)
        expect_parity_count = 65535;
      passes_checked++;
      if (pass_errors < 255)
        fail($sformatf("saturation pass %0d: the mirror counted %0d bad fields, 255 or more expected", pass,
                       pass_errors));
      if (count !== 32'(expect_parity_count))
        fail($sformatf("saturation pass %0d: PARITY_COUNT %0d, expected %0d", pass, count, expect_parity_count));
      if (status[5:0] !== 6'h28)
        fail($sformatf("saturation pass %0d: STATUS %h, VALID and PARITY alone expected", pass, status));
      if (pass % 32 == 0 || pass >= passes - 2)
        $display("%s: saturation pass %0d, PARITY_COUNT %0d", test_name, pass, count);
    end
    read_estimate(value);
    if (value !== expect_estimate)
      fail($sformatf("after the saturation passes: estimate %0d, expected %0d", value, expect_estimate));
  endtask

  // Estimate corner cases from the model's key sets
  task automatic test_estimate();
    int cases;
    int position;
    int keys;
    logic [47:0] expected;
    int zeros;
    for (int i = 0; i <= 65535; i++)
      case_words[i] = 64'hdead_dead_dead_dead;
    $readmemh("tests/cases/estimate_keys.hex", case_words);
    cases = int'(case_words[0]);
    if (case_words[0] == 64'hdead_dead_dead_dead || cases == 0) begin
      fail("tests/cases/estimate_keys.hex is missing or empty");
      return;
    end
    position = 1;
    for (int c = 0; c < cases; c++) begin
      keys = int'(case_words[position]);
      for (int i = 0; i < keys; i++)
        push_key(i % LANES, case_words[position + 1 + i]);
      expected = case_words[position + 1 + keys][47:0];
      zeros = int'(case_words[position + 2 + keys]);
      position += keys + 3;
      send_lists($sformatf("case %0d", c));
      request_swap($sformatf("case %0d", c));
      if (pass_estimate !== expected || pass_zeros != zeros)
        fail($sformatf("case %0d: the bench reference gives %0d with %0d zero registers, the model %0d with %0d",
                       c, pass_estimate, pass_zeros, expected, zeros));
      finish_pass($sformatf("case %0d (%0d keys)", c, keys));
    end

    // Sketches built register by register, to reach every entry of the logarithm and bias tables
    for (int i = 0; i <= 65535; i++)
      case_words[i] = 64'hdead_dead_dead_dead;
    $readmemh("tests/cases/estimate_tables.hex", case_words);
    cases = int'(case_words[0]);
    if (case_words[0] == 64'hdead_dead_dead_dead || cases == 0) begin
      fail("tests/cases/estimate_tables.hex is missing or empty");
      return;
    end
    for (int c = 0; c < cases; c++) begin
      zeros = int'(case_words[1 + 3 * c]);
      keys = int'(case_words[2 + 3 * c]);
      expected = case_words[3 + 3 * c][47:0];
      for (int j = zeros; j < REGISTERS; j++)
        push_key(j % LANES, make_key(j, (j < zeros + keys) ? 1 : 20, test_random()));
      send_lists($sformatf("table case %0d", c));
      request_swap($sformatf("table case %0d", c));
      if (pass_estimate !== expected || pass_zeros != zeros)
        fail($sformatf("table case %0d: the bench reference gives %0d with %0d zero registers, the model %0d with %0d",
                       c, pass_estimate, pass_zeros, expected, zeros));
      finish_pass($sformatf("table case %0d (V %0d)", c, zeros));
    end
    test_rank_windows();
    test_shared_registers();
    test_parity_saturation();
  endtask

  // Keys of every rank on every lane, each into its own register. All other registers are filled at rank 53,
  // so that V is 0 and the raw estimate resolves each rank of the window. The last window has one register at
  // rank 23, which keeps E_raw below its saturation value.
  task automatic test_rank_windows();
    int lowest [3] = '{1, 19, 32};
    int highest [3] = '{18, 31, 53};
    int j;
    for (int w = 0; w < 3; w++) begin
      j = 0;
      for (int rank = lowest[w]; rank <= highest[w]; rank++) begin
        for (int l = 0; l < LANES; l++) begin
          push_key(l, make_key(j, rank, test_random()));
          j++;
        end
      end
      if (w == 2) begin
        push_key(0, make_key(j, 23, test_random()));
        j++;
      end
      for (; j < REGISTERS; j++)
        push_key(j % LANES, make_key(j, 53, test_random()));
      send_lists($sformatf("ranks %0d to %0d", lowest[w], highest[w]));
      request_swap($sformatf("ranks %0d to %0d", lowest[w], highest[w]));
      finish_pass($sformatf("ranks %0d to %0d on every lane", lowest[w], highest[w]));
    end
  endtask

  // One register in each word, sent with different ranks from two partitions, so that a partition whose merge
  // stream is out of order moves its value into a zero register and changes V
  task automatic test_shared_registers();
    int j;
    for (int word = 0; word < 512; word++) begin
      j = word * 8 + word % 8;
      push_key(LANES_PER_PARTITION * (word % 8), make_key(j, 1 + word % 7, test_random()));
      push_key(LANES_PER_PARTITION * ((word + 3) % 8) + 1, make_key(j, 9 + word % 5, test_random()));
    end
    send_lists("shared registers");
    request_swap("shared registers");
    finish_pass("registers shared by two partitions");
  endtask

  // Each reset alone in mid-traffic, then both together
  task automatic test_reset_alone();
    logic [31:0] data;
    logic [31:0] status;
    logic [47:0] value;
    real waited_ns;
    bit completed;
    longint accepted_before;
    logic [47:0] kept_estimate;
    bit kept_valid;

    // Reach a random state
    offer_percent = 70;
    set_all_lanes(LANE_RANDOM);
    core_cycles(test_range(50, 300));
    swap_under_traffic("before core reset", LANE_RANDOM);
    core_cycles(test_range(20, 300));

    // Core reset alone at its minimum length, while register reads go on
    kept_estimate = expect_estimate;
    kept_valid = expect_valid;
    #(0.05 + 0.01 * test_range(0, 80));
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      repeat (4) expect_register(ADDR_ID, ID_VALUE, "ID during the core reset");
    join
    reg_access(1'b0, ADDR_STATUS, '0, data, completed, 1'b0);
    if (!completed || data[STATUS_CORE_DOWN] !== 1'b1)
      fail($sformatf("first read after the core reset: STATUS %h, CORE_DOWN expected", data));
    wait_ready("core reset alone");
    wait_not_busy(2000.0, status, waited_ns);
    if (status[STATUS_ABORTED] !== 1'b1 || status[STATUS_VALID] !== kept_valid)
      fail($sformatf("STATUS %h after a core reset during a pass (ABORTED, VALID %0d expected)", status, kept_valid));
    read_estimate(value);
    if (value !== kept_estimate)
      fail($sformatf("estimate %0d after the core reset, %0d kept expected", value, kept_estimate));
    reg_write_word(ADDR_STATUS, 32'h2);
    core_cycles(test_range(100, 300));
    swap_under_traffic("after core reset", LANE_RANDOM);
    finish_pass("after core reset");

    // Register reset alone at its minimum length, during a pass and a read
    core_cycles(test_range(50, 200));
    swap_under_traffic("before register reset", LANE_RANDOM);
    core_cycles(test_range(20, 200));
    accepted_before = accepted_total;
    fork
      begin
        reg_access(1'b0, ADDR_ID, '0, data, completed);
        if (completed && data !== ID_VALUE)
          fail($sformatf("read interrupted by the register reset returned %h", data));
      end
      begin
        #(4.0 + 0.01 * test_range(0, 400));
        pulse_reg_reset(REG_RESET_CYCLES);
      end
    join
    reg_access(1'b0, ADDR_ID, '0, data, completed, 1'b0);
    if (!completed || data !== ID_VALUE)
      fail($sformatf("first read after the register reset returned %h", data));
    if (accepted_total == accepted_before)
      fail("no key was accepted while the register side was in reset");
    wait_not_busy(3000.0, status, waited_ns);
    if (status[STATUS_VALID] !== 1'b0 || status[STATUS_ABORTED] !== 1'b0)
      fail($sformatf("STATUS %h after the register reset, VALID and ABORTED clear expected", status));
    read_estimate(value);
    if (value !== 48'd0)
      fail($sformatf("estimate %0d after the register reset, 0 expected", value));
    core_cycles(test_range(50, 200));
    swap_under_traffic("after register reset", LANE_RANDOM);
    finish_pass("after register reset");

    // Both resets together, in a random order
    core_cycles(test_range(50, 200));
    swap_under_traffic("before both resets", LANE_RANDOM);
    core_cycles(test_range(20, 300));
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      begin
        #(0.01 * test_range(0, 1500));
        pulse_reg_reset(REG_RESET_CYCLES);
      end
    join
    reg_access(1'b0, ADDR_ID, '0, data, completed, 1'b0);
    if (!completed || data !== ID_VALUE)
      fail($sformatf("first read after both resets returned %h", data));
    wait_ready("both resets");
    wait_not_busy(3000.0, status, waited_ns);
    if (status[STATUS_VALID] !== 1'b0)
      fail($sformatf("STATUS %h after both resets, VALID clear expected", status));
    reg_write_word(ADDR_STATUS, 32'h2);
    core_cycles(test_range(100, 300));
    swap_under_traffic("after both resets", LANE_RANDOM);
    finish_pass("after both resets");
    set_all_lanes(LANE_IDLE);
    wait_quiet("reset traffic stop");
    quiet_swap("last epoch");
  endtask

  // Resets in every phase of a register transfer, and the review cases of the pass
  task automatic test_reset_phases();
    logic [31:0] data;
    logic [31:0] status;
    logic [47:0] value;
    real waited_ns;
    bit completed;
    real offset;
    logic [47:0] kept_estimate;
    bit kept_valid;

    // Cut read and swap transfers by either reset. The sketch is empty, so a cut swap may go either way.
    for (int domain = 0; domain < 2; domain++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int step = 0; step < 16; step++) begin
          offset = 0.3 + 1.0 * step;
          kept_estimate = expect_estimate;
          @(posedge clk_reg);
          #0.5;
          fork
            begin
              reg_access(1'(kind), kind ? ADDR_CONTROL : ADDR_ID, 32'h1, data, completed, 1'b0);
              if (completed && kind == 0 && data !== ID_VALUE)
                fail($sformatf("read cut by a reset at %0.1f ns returned %h", offset, data));
              if (!completed && domain == 1)
                fail($sformatf("transfer did not complete through a core reset at %0.1f ns", offset));
            end
            begin
              #(offset);
              if (domain == 0)
                pulse_reg_reset(REG_RESET_CYCLES);
              else
                pulse_core_reset(CORE_RESET_CYCLES);
            end
          join

          // Access in the first cycle after the reset ends
          if (domain == 0) begin
            if (rst_reg_n !== 1'b1)
              @(posedge rst_reg_n);
            reg_access(1'b0, ADDR_ID, '0, data, completed, 1'b0);
            if (!completed || data !== ID_VALUE)
              fail($sformatf("first read after a register reset at %0.1f ns returned %h", offset, data));
          end else begin
            if (rst_core_n !== 1'b1)
              @(posedge rst_core_n);
            reg_access(1'b0, ADDR_STATUS, '0, data, completed, 1'b0);
            if (!completed || data[STATUS_CORE_DOWN] !== 1'b1)
              fail($sformatf("first read after a core reset at %0.1f ns: STATUS %h, CORE_DOWN expected", offset,
                             data));
            wait_ready("transfer core reset");
          end
          wait_not_busy(3000.0, status, waited_ns);
          if (domain == 0 && (status[STATUS_VALID] !== 1'b0 || status[5:1] !== 5'b0))
            fail($sformatf("STATUS %h after a register reset at %0.1f ns", status, offset));
          if (domain == 1 && kind == 1 && (status[STATUS_ABORTED] ^ status[STATUS_REFUSED]) !== 1'b1)
            fail($sformatf("STATUS %h after a swap cut by a core reset at %0.1f ns: ABORTED or REFUSED expected",
                           status, offset));
          if (domain == 1 && kind == 0 && status[2:1] !== 2'b0)
            fail($sformatf("STATUS %h after a read cut by a core reset at %0.1f ns", status, offset));
          read_estimate(value);
          if (value !== expect_estimate)
            fail($sformatf("estimate %0d after a reset at %0.1f ns, %0d expected", value, offset, expect_estimate));
          reg_write_word(ADDR_STATUS, 32'h6);
        end
        $display("%s: %s transfers cut by %s resets done", test_name, kind ? "swap" : "read",
                 domain ? "core" : "register");
      end
    end

    // The slice still counts
    for (int l = 0; l < LANES; l++)
      push_key(l, test_random());
    send_lists("after transfer resets");
    quiet_swap("after transfer resets");

    // Register reset during a pass: swaps are refused until the pass is over, and its estimate is never shown
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 3; i++)
        push_key(l, test_random());
    end
    send_lists("recover keys");
    request_swap("pass cut by a register reset");
    core_cycles(100);
    pulse_reg_reset(REG_RESET_CYCLES);
    reg_access(1'b1, ADDR_CONTROL, 32'h1, data, completed, 1'b0);
    expect_status_bits(32'h25, 32'h05, "swap during recovery");
    wait_not_busy(3000.0, status, waited_ns);
    if (status[STATUS_VALID] !== 1'b0)
      fail($sformatf("STATUS %h after recovery: the cut pass must not show as valid", status));
    read_estimate(value);
    if (value !== 48'd0)
      fail($sformatf("estimate %0d after recovery, 0 expected", value));
    core_cycles(1000);
    expect_status_bits(32'h21, 32'h00, "no late completion after recovery");
    reg_write_word(ADDR_STATUS, 32'h4);
    for (int i = 0; i < 24; i++)
      push_key(i % LANES, test_random());
    send_lists("after recovery");
    quiet_swap("first pass after recovery");

    // Core reset during a pass, with the completion toggle at either value
    for (int round = 0; round < 2; round++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int i = 0; i <= round; i++)
          push_key(l, test_random());
      end
      send_lists("abort keys");
      kept_estimate = expect_estimate;
      kept_valid = expect_valid;
      request_swap("pass cut by a core reset");
      core_cycles(200 + 150 * round);
      pulse_core_reset(CORE_RESET_CYCLES);
      wait_ready("abort");
      wait_not_busy(3000.0, status, waited_ns);
      if (status[STATUS_ABORTED] !== 1'b1 || status[STATUS_VALID] !== kept_valid)
        fail($sformatf("STATUS %h after a core reset during a pass (round %0d)", status, round));
      core_cycles(1200);
      expect_status_bits(32'h23, {26'h0, kept_valid, 5'h2}, "no late completion after the abort");
      read_estimate(value);
      if (value !== kept_estimate)
        fail($sformatf("estimate %0d after the abort, %0d kept expected", value, kept_estimate));
      reg_write_word(ADDR_STATUS, 32'h2);
      for (int i = 0; i < 30 + 8 * round; i++)
        push_key(i % LANES, test_random());
      send_lists("after abort");
      quiet_swap($sformatf("after abort round %0d", round));
    end
  endtask

  // Resets swept across the end of a pass and the estimate crossing
  task automatic test_reset_crossing();
    logic [31:0] status;
    logic [31:0] data;
    logic [47:0] value;
    logic [47:0] kept_estimate;
    bit kept_valid;
    real waited_ns;
    real done_ns;
    realtime start_ns;
    real offset;
    bit completed;
    int step_count;
    int iteration;

    // Find when a quiet pass ends
    for (int l = 0; l < 4; l++)
      push_key(l, test_random());
    send_lists("calibration keys");
    request_swap("calibration");
    wait_not_busy(6000.0, status, done_ns);
    finish_pass("calibration");
    $display("%s: a quiet pass reads as done %0.1f ns after the swap", test_name, done_ns);

    iteration = 0;
    for (int domain = 0; domain < 2; domain++) begin
      step_count = domain ? 30 : 16;
      for (int step = 0; step < step_count; step++) begin
        offset = domain ? done_ns - 56.0 + 2.0 * step : done_ns - 44.0 + 3.0 * step;
        iteration++;
        for (int i = 0; i < iteration; i++)
          push_key(i % LANES, test_random());
        send_lists("crossing keys");
        kept_estimate = expect_estimate;
        kept_valid = expect_valid;
        request_swap("crossing");
        start_ns = $realtime;
        #(offset - ($realtime - start_ns));
        if (domain == 1) begin
          pulse_core_reset(CORE_RESET_CYCLES);
          wait_ready("crossing core reset");
          wait_not_busy(3000.0, status, waited_ns);
          read_estimate(value);
          // The calibration reads the end one STATUS poll (16 ns) late when its toggle
          // takes an extra synchronizer cycle, so an abort is required only from
          // one poll further before that reading
          if (offset < done_ns - 52.0 && status[STATUS_ABORTED] !== 1'b1)
            fail($sformatf("core reset %0.1f ns after the swap, well before the pass ends: STATUS %h, ABORTED expected",
                           offset, status));
          if (status[STATUS_ABORTED] === 1'b1) begin
            if (value !== kept_estimate || status[STATUS_VALID] !== kept_valid)
              fail($sformatf("core reset %0.1f ns after the swap: aborted, but estimate %0d (kept %0d), STATUS %h",
                             offset, value, kept_estimate, status));
          end else begin
            if (value !== pass_estimate || status[STATUS_VALID] !== 1'b1)
              fail($sformatf("core reset %0.1f ns after the swap: not aborted, estimate %0d, pass gave %0d, STATUS %h",
                             offset, value, pass_estimate, status));
            expect_estimate = pass_estimate;
            expect_valid = 1'b1;
          end
          reg_write_word(ADDR_STATUS, 32'h2);
        end else begin
          pulse_reg_reset(REG_RESET_CYCLES);
          reg_access(1'b0, ADDR_ID, '0, data, completed, 1'b0);
          if (!completed || data !== ID_VALUE)
            fail($sformatf("first read after a register reset %0.1f ns after the swap returned %h", offset, data));
          wait_not_busy(3000.0, status, waited_ns);
          read_estimate(value);
          if (status[STATUS_VALID] !== 1'b0 || value !== 48'd0)
            fail($sformatf("register reset %0.1f ns after the swap: STATUS %h, estimate %0d", offset, status, value));

          // The next pass returns its own estimate
          for (int i = 0; i < iteration + 40; i++)
            push_key(i % LANES, test_random());
          send_lists("after crossing reset");
          quiet_swap("after a register reset in the crossing");
        end
      end
      $display("%s: %s resets across the crossing done", test_name, domain ? "core" : "register");
    end
  endtask

  // Swap with a backlog of old-epoch updates in the bank-0 queues of partitions 0 to 3. Local lane 0 sends
  // its pool and then fresh keys to the low words of bank 0, in falling word order and two fields per word,
  // while local lane 1 competes at half rate. The swap request is raised at the first falling core edge after
  // the last fresh key is taken, so every fresh key is old. From then on local lane 1 offers only its pool,
  // and its new-epoch updates share the bank while the backlog drains. Fresh keys are lost if the pass
  // starts before they are written.
  task automatic backlog_swap(input string what);
    logic [63:0] pool [LANES][$];
    int even_lane;
    int odd_lane;
    int pending;
    logic [31:0] status;
    logic [31:0] unused;
    bit completed;

    // Build the pools and the fresh keys
    @(negedge clk_core);
    for (int p = 0; p < BACKLOG_PARTITIONS; p++) begin
      even_lane = p * LANES_PER_PARTITION;
      odd_lane = even_lane + 1;
      pool[even_lane].delete();
      pool[odd_lane].delete();
      for (int i = 0; i < 16; i++) begin
        pool[even_lane].push_back(make_key((64 + i) * 8 + 2 * p, test_range(1, 20), test_random()));
        pool[odd_lane].push_back(make_key((96 + i) * 8 + 2 * p, test_range(1, 20), test_random()));
        push_key(even_lane, pool[even_lane][i]);
        push_key(odd_lane, pool[odd_lane][i]);
      end
      for (int word = BACKLOG_WORDS - 1; word >= 0; word--) begin
        push_key(even_lane, make_key(word * 8 + 2 * p, test_range(1, 40), test_random()));
        push_key(even_lane, make_key(word * 8 + 2 * p + 1, test_range(1, 40), test_random()));
      end
      for (int i = 0; i < 2 * BACKLOG_WORDS + 16; i++) begin
        push_key(odd_lane, pool[odd_lane][i % 16]);
        push_bubble(odd_lane);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_mode[l] = LANE_LIST;
      lane_after_list[l] = LANE_IDLE;
    end

    // Wait for the last fresh key on every local lane 0
    do begin
      @(negedge clk_core);
      pending = 0;
      for (int p = 0; p < BACKLOG_PARTITIONS; p++) begin
        if (lane_list[p * LANES_PER_PARTITION].size() != 0 || key_valid[p * LANES_PER_PARTITION])
          pending++;
      end
    end while (pending != 0);

    // Request the swap at once, without waiting for a falling clk_reg edge. Local lane 0 goes on sending its
    // pool at full rate and local lane 1 at half rate, so that lane 0's bank-0 queue still holds old updates
    // when the first new-epoch update of lane 1 reaches the bank.
    begin_pass();
    for (int p = 0; p < BACKLOG_PARTITIONS; p++) begin
      even_lane = p * LANES_PER_PARTITION;
      odd_lane = even_lane + 1;
      lane_list[even_lane].delete();
      lane_list[odd_lane].delete();
      for (int i = 0; i < 64; i++) begin
        push_key(even_lane, pool[even_lane][i % 16]);
        push_key(odd_lane, pool[odd_lane][i % 16]);
        push_bubble(odd_lane);
      end
      lane_mode[even_lane] = LANE_LIST;
      lane_mode[odd_lane] = LANE_LIST;
    end
    reg_access(1'b1, ADDR_CONTROL, 32'h1, unused, completed, 1'b0);
    if (!completed)
      fail($sformatf("%s: swap write did not complete", what));
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1)
      fail($sformatf("%s: STATUS %h after the swap write, BUSY expected", what, status));

    // Send both pools again once the marker has surely passed
    core_cycles(40);
    for (int l = 0; l < BACKLOG_PARTITIONS * LANES_PER_PARTITION; l++) begin
      lane_list[l].delete();
      for (int i = 0; i < 16; i++)
        push_key(l, pool[l][i]);
      lane_mode[l] = LANE_LIST;
      lane_after_list[l] = LANE_IDLE;
    end
    finish_pass(what);
    wait_quiet($sformatf("%s pools", what));
  endtask

  // Two backlog swaps, one into each set, and the two epochs after them
  task automatic test_backlog();
    backlog_swap("backlog swap into set 1");
    backlog_swap("backlog swap into set 0");
    quiet_swap("epoch after the backlog swaps");
    quiet_swap("second epoch after the backlog swaps");
  endtask
