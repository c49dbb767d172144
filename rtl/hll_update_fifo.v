// Update queue

// The ready reserve guarantees room, so a push is never refused here.
module hll_update_fifo (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        push,
  input  wire [16:0] push_entry,
  input  wire        pop,
  output wire [16:0] head_entry,
  output wire        empty,
  output reg  [4:0]  count
);

  `include "hll_config.vh"

  reg [16:0] entries [0:FIFO_DEPTH-1];
  reg [3:0]  write_pointer;
  reg [3:0]  read_pointer;

  // Store entries
  always @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_entry;
    end
  end

  // Move pointers and count
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push && !pop) begin
        count <= count + 5'd1;
      end else if (pop && !push) begin
        count <= count - 5'd1;
      end
    end
  end

  assign head_entry = entries[read_pointer];
  assign empty = (count == 5'd0);

endmodule
