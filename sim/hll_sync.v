// Synchronizer model with a random extra cycle

`timescale 1ns / 1ps

// When d has changed since the last destination edge, the first stage takes
// the new value or keeps the old one for one more cycle, with probability 1/2.
// The plusarg +sync_seed=N (else +seed=N) and the instance name seed the draw,
// so a run repeats exactly and every instance draws its own stream.
module hll_sync #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg [STAGES-1:0] stage;
  reg              changed;
  reg              late;
  reg [63:0]       random_state;
  reg [63:0]       mix;
  reg [8*128-1:0]  name;
  integer          seed;
  integer          i;

  // Seed the stream from the run and the instance
  initial begin
    changed = 1'b0;
    if (!$value$plusargs("sync_seed=%d", seed) && !$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $sformat(name, "%m");
    random_state = 64'hcbf2_9ce4_8422_2325;
    for (i = 0; i < 128; i = i + 1) begin
      if (name[8*i +: 8] != 8'd0) begin
        random_state = (random_state ^ name[8*i +: 8]) * 64'h0000_0100_0000_01b3;
      end
    end
    random_state = random_state ^ {32'd0, seed};
  end

  // Note every change of d between destination edges
  always @(d) begin
    changed = 1'b1;
  end

  // Draw whether a new value waits one more edge
  always @(posedge clk) begin
    late = 1'b0;
    if (changed && d !== stage[0]) begin
      random_state = random_state + 64'h9e37_79b9_7f4a_7c15;
      mix = random_state;
      mix = (mix ^ (mix >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      mix = (mix ^ (mix >> 27)) * 64'h94d0_49bb_1331_11eb;
      late = mix[31] ^ mix[63];
    end
    changed = 1'b0;
    stage <= {stage[STAGES-2:0], late ? stage[0] : d};
  end

  assign q = stage[STAGES-1];

endmodule
