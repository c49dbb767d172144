// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SLICE
  localparam int CHAINS = 37;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 4096;
  localparam int MARGIN = 16;
  localparam int TAIL = 64;
  localparam int MAX_ERRORS_SHOWN = 8;
  localparam real PERIOD_NS = 10.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode: scan enable high, resets inactive, functional inputs quiet
`ifdef SLICE
  hll_slice dut (
    .clk_core   (clock),
    .rst_core_n (1'b1),
    .clk_reg    (clock),
    .rst_reg_n  (1'b1),
    .key_valid  ('0),
    .key_data   ('0),
    .key_ready  (),
    .hash_valid (),
    .hash_data  (),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  hll_partition dut (
    .clk_core    (clock),
    .rst_n       (1'b1),
    .key_valid   ('0),
    .key_data    ('0),
    .epoch_swap  (1'b0),
    .key_ready   (),
    .hash_valid  (),
    .hash_data   (),
    .merge_start (1'b0),
    .merge_valid (),
    .merge_data  (),
    .drained     (),
    .init_done   (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // Chain table: length from the stitch report, polarity from the netlist
  int length [CHAINS];
  int invert [CHAINS];
  int last_cycle [CHAINS];
  int cycles;
  logic observed [CHAINS][MAX_CYCLES];

  task automatic read_table();
    string path;
    string line;
    int handle;
    int chain;
    int chain_length;
    int chain_invert;
    int found = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    while ($fgets(line, handle)) begin
      if (line.len() > 0 && line[0] != "#" &&
          $sscanf(line, "%d %d %d", chain, chain_length, chain_invert) == 3) begin
        if (chain < 0 || chain >= CHAINS)
          $fatal(1, "chain %0d is outside 0 to %0d", chain, CHAINS - 1);
        length[chain] = chain_length;
        invert[chain] = chain_invert;
        found++;
      end
    end
    $fclose(handle);
    if (found != CHAINS)
      $fatal(1, "%s lists %0d chains, the design has %0d", path, found, CHAINS);
  endtask

  // Pattern of one chain: a walking 1, an alternating run and a random tail.
  // The walking 1 and the tail differ from chain to chain, so that crossed
  // chains are caught even where their lengths are equal.
  function automatic logic pattern(int chain, int cycle);
    int run = length[chain] + MARGIN;
    logic [31:0] mix;
    if (cycle < run)
      return cycle == 1 + chain % MARGIN;
    if (cycle < 2 * run)
      return (cycle - run) % 2 == 0;
    if (cycle < 2 * run + TAIL) begin
      mix = 32'(cycle) * 32'h9e37_79b9 ^ 32'(chain) * 32'h85eb_ca6b;
      mix = mix ^ (mix >> 15);
      mix = mix * 32'h2c1b_3c6d;
      return mix[17];
    end
    return 1'b0;
  endfunction

  // Shift: sample scan_out a quarter into each cycle, then drive scan_in,
  // and clock at mid-cycle
  initial begin
    read_table();
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      last_cycle[chain] = 3 * length[chain] + 2 * MARGIN + TAIL;
      if (last_cycle[chain] > cycles)
        cycles = last_cycle[chain];
    end
    if (cycles > MAX_CYCLES)
      $fatal(1, "%0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
    $display("scan shift: %0d chains, %0d cycles of %0.1f ns", CHAINS, cycles, PERIOD_NS);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD_NS / 4) clock = 1'b1;
      #(PERIOD_NS / 2) clock = 1'b0;
      if (cycle % 500 == 0)
        $display("scan shift: cycle %0d at %0.0f ns", cycle, $realtime);
    end
    check_chains();
    $finish;
  end

  // Check each chain: from cycle L on, scan_out must repeat scan_in of L
  // cycles before, every bit true or every bit inverted
  task automatic check_chains();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked = 0;
      int unknown = 0;
      int same = 0;
      int inverted = 0;
      int arrival = -1;
      int polarity;
      string verdict = "";
      for (int cycle = length[chain]; cycle < last_cycle[chain]; cycle++) begin
        logic expected = pattern(chain, cycle - length[chain]);
        logic seen = observed[chain][cycle];
        checked++;
        if ($isunknown(seen))
          unknown++;
        else if (seen == expected)
          same++;
        else
          inverted++;
      end
      polarity = (inverted > same) ? 1 : 0;

      // Cycle at which the walking 1 first appears at scan_out
      for (int cycle = 0; cycle < last_cycle[chain]; cycle++) begin
        if (!$isunknown(observed[chain][cycle]) && (observed[chain][cycle] ^ polarity[0])) begin
          arrival = cycle - (1 + chain % MARGIN);
          break;
        end
      end

      if (unknown > 0)
        verdict = $sformatf("%0d bits unknown", unknown);
      else if (same > 0 && inverted > 0)
        verdict = $sformatf("%0d bits true and %0d inverted", same, inverted);
      else if (invert[chain] >= 0 && invert[chain] != polarity)
        verdict = $sformatf("output is %s, the netlist gives %s",
                            polarity ? "inverted" : "true", invert[chain] ? "inverted" : "true");
      else if (arrival != length[chain])
        verdict = $sformatf("walking 1 out after %0d cycles", arrival);

      if (verdict == "") begin
        $display("chain %0d: %0d flops, %s, walking 1 out after %0d cycles, %0d bits checked",
                 chain, length[chain], polarity ? "inverted" : "true", arrival, checked);
      end else begin
        int shown = 0;
        failed++;
        $display("chain %0d: %0d flops, FAILED: %s", chain, length[chain], verdict);
        for (int cycle = length[chain]; cycle < last_cycle[chain] && shown < MAX_ERRORS_SHOWN; cycle++) begin
          logic expected = pattern(chain, cycle - length[chain]) ^ polarity[0];
          if (observed[chain][cycle] !== expected) begin
            $display("  cycle %0d: scan_out[%0d] is %b, %b expected", cycle, chain, observed[chain][cycle], expected);
            shown++;
          end
        end
      end
    end
    if (failed == 0)
      $display("BENCH PASS: %0d chains shift", CHAINS);
    else
      $error("BENCH FAIL: %0d of %0d chains", failed, CHAINS);
  endtask

endmodule
