// Merge pass timing

// Runs the slice testbench unchanged and counts the clk_core edges from the
// edge at which the top's merge_start register is set to the edge at which
// the completion toggle flips, for every pass. The counter is bumped in the
// active region of each edge, and the design's registers change in its
// nonblocking region, so both marks read the count of the edge that set them.
module pass_timing_tb;

  hll_slice_tb bench ();

  int limit;
  longint edges = 0;
  longint start_edge = -1;
  int passes = 0;
  int worst = 0;
  int failures = 0;

  initial begin
    if (!$value$plusargs("limit=%d", limit))
      limit = 528;
    $display("pass timing: limit %0d cycles", limit);
  end

  always @(posedge bench.clk_core)
    edges = edges + 1;

  // Mark the edge that sets merge_start
  always @(posedge bench.dut.u_pass_control.merge_start[0])
    start_edge = edges;

  // Count the cycles to the completion toggle
  always @(bench.dut.u_pass_control.pass_toggle) begin
    if (start_edge >= 0 && bench.rst_core_n) begin
      passes = passes + 1;
      if (edges - start_edge > worst)
        worst = int'(edges - start_edge);
      $display("pass %0d: %0d cycles from merge_start to the completion toggle", passes, edges - start_edge);
      if (edges - start_edge > limit) begin
        failures = failures + 1;
        $display("PASS TIMING FAIL: %0d cycles is over %0d", edges - start_edge, limit);
      end
      start_edge = -1;
    end
  end

  final begin
    $display("FIGURE pass_cycles %0d", worst);
    if (passes == 0)
      $display("PASS TIMING FAIL: no pass completed");
    else if (failures == 0)
      $display("PASS TIMING PASS: %0d passes, at most %0d cycles", passes, worst);
  end

endmodule
