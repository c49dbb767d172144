// Register file macro model

`timescale 1ns / 1ps

// A read returns random data when the same word is written on the same edge,
// and keeps it until the next read. The plusarg +corrupt_ns=T inverts bit 0 of
// word 5 at T ns, which breaks the parity of field 0 for the parity-error test.
// From +corrupt_parity_ns=T on, every read returns its word with the parity bit
// of all eight fields inverted.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  localparam [63:0] PARITY_BITS = 64'h0081_0204_0810_2040;
  localparam integer ERRORS_SHOWN = 4;

  reg [63:0] memory [0:127];
  reg [63:0] read_word;
  reg [63:0] random_word;
  reg        read_spoiled;
  reg [6:0]  read_address;
  reg [6:0]  write_address;
  realtime   read_time;
  realtime   write_time;
  realtime   spoiled_time;
  integer    corrupt_ns;
  integer    corrupt_parity_ns;
  reg        parity_broken;

  // Access checks
  realtime   read_edge_time;
  realtime   write_edge_time;
  reg        read_edge_idle;
  reg        write_edge_idle;
  realtime   read_idle_time;
  realtime   write_idle_time;
  realtime   reset_edge_time;
  reg        clear_due;
  integer    read_edges;
  integer    reads;
  integer    write_edges;
  integer    writes;
  integer    counts_ns;
  reg        clears_armed;
  integer    clear_next;
  realtime   clear_start_time;
  realtime   update_time;
  integer    errors_shown;

  initial begin
    read_spoiled = 1'b0;
    read_time = -1.0;
    write_time = -1.0;
    spoiled_time = -2.0;
    read_edge_time = -1.0;
    write_edge_time = -2.0;
    read_edge_idle = 1'b0;
    write_edge_idle = 1'b0;
    read_idle_time = -1.0;
    write_idle_time = -2.0;
    reset_edge_time = -3.0;
    clear_due = 1'b0;
    read_edges = 0;
    reads = 0;
    write_edges = 0;
    writes = 0;
    clears_armed = 1'b0;
    clear_next = -1;
    clear_start_time = -1.0;
    update_time = -1.0e9;
    errors_shown = 0;
  end

  // Read port
  // Edge times are kept with blocking assignments so that either port can see
  // the other one's edge in the same time step, whichever process runs first.
  always @(posedge rclk) begin
    if (ren_in) begin
      read_word <= memory[raddr_in];
      random_word <= {$urandom, $urandom};
      read_spoiled <= (write_time == $realtime) && (write_address == raddr_in);
      read_address = raddr_in;
      read_time = $realtime;
    end
  end

  // Write port, masked per bit
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_time == $realtime && read_address == waddr_in) begin
        spoiled_time <= $realtime;
      end
      write_address = waddr_in;
      write_time = $realtime;
    end
  end

  // Replace the data of a read that met a write of its word
  assign rdata_out = ((read_spoiled || spoiled_time == read_time) ? random_word : read_word)
                     ^ (parity_broken ? PARITY_BITS : 64'd0);

  // Fault hooks
  initial begin
    if ($value$plusargs("corrupt_ns=%d", corrupt_ns)) begin
      repeat (corrupt_ns) begin
        #1;
      end
      memory[5][0] = ~memory[5][0];
    end
  end

  initial begin
    parity_broken = 1'b0;
    if ($value$plusargs("corrupt_parity_ns=%d", corrupt_parity_ns)) begin
      repeat (corrupt_parity_ns) begin
        #1;
      end
      parity_broken = 1'b1;
    end
  end

  // Count clock edges and accesses
  always @(posedge rclk) begin
    if (rclk === 1'b1) begin
      read_edges = read_edges + 1;
      if (ren_in === 1'b1)
        reads = reads + 1;
      read_edge_idle = (ren_in === 1'b0);
      read_edge_time = $realtime;
      if (read_edge_idle)
        read_idle_time = $realtime;
      if (ren_in === 1'b1 && clears_armed && clear_due) begin
        errors_shown = errors_shown + 1;
        if (errors_shown <= ERRORS_SHOWN)
          $error("%m: word %0d read at %0.3f ns after a reset edge, before the clear", raddr_in, $realtime);
      end
    end
  end

  always @(posedge wclk) begin
    if (wclk === 1'b1) begin
      write_edges = write_edges + 1;
      if (wen_in === 1'b1)
        writes = writes + 1;
      write_edge_idle = (wen_in === 1'b0);
      write_edge_time = $realtime;
      if (write_edge_idle)
        write_idle_time = $realtime;
    end
  end

  // Check that a clock pulses only for an access. The reset forces both gates
  // of the macro open together, so an idle edge is allowed only when the other
  // port pulses at the same time. An edge at which both ports idle is a reset
  // edge, and the next access must then be the clear that follows the reset.
  always @(negedge rclk or negedge wclk) begin
    if (read_idle_time == write_idle_time && read_idle_time != reset_edge_time) begin
      reset_edge_time = read_idle_time;
      clear_due = 1'b1;
    end
  end

  always @(negedge rclk) begin
    if (read_edge_idle && write_edge_time != read_edge_time) begin
      errors_shown = errors_shown + 1;
      if (errors_shown <= ERRORS_SHOWN)
        $error("%m: rclk pulsed at %0.3f ns with ren_in low and no wclk edge", read_edge_time);
    end
    read_edge_idle = 1'b0;
  end

  always @(negedge wclk) begin
    if (write_edge_idle && read_edge_time != write_edge_time) begin
      errors_shown = errors_shown + 1;
      if (errors_shown <= ERRORS_SHOWN)
        $error("%m: wclk pulsed at %0.3f ns with wen_in low and no rclk edge", write_edge_time);
    end
    write_edge_idle = 1'b0;
  end

  // Check the clears against the updates
  // A clear writes a whole word. The reset's clear and the merge both clear
  // words 0 to 127 in order on consecutive edges, and no update may reach a
  // macro from 3 edges before its clear of word 0 until its clear of word 127,
  // because the merge clears word 0 at least 4 edges after the last old update.
  // These rules apply only after the first complete clear, which follows a
  // reset, because a netlist may start from any state.
  always @(posedge wclk) begin
    if (wclk === 1'b1 && wen_in === 1'b1 && !$isunknown({waddr_in, wmask_in[55:0]})) begin
      if (&wmask_in[55:0]) begin
        clear_due = 1'b0;
        if (waddr_in == 7'd0) begin
          clear_next = 1;
          clear_start_time = $realtime;
        end else if (clear_next == waddr_in) begin
          if (waddr_in == 7'd1 && clears_armed
              && update_time > clear_start_time - 3.5 * ($realtime - clear_start_time)) begin
            errors_shown = errors_shown + 1;
            if (errors_shown <= ERRORS_SHOWN)
              $error("%m: update written at %0.3f ns, %0.3f ns before the clear of word 0", update_time,
                     clear_start_time - update_time);
          end
          if (waddr_in == 7'd127) begin
            clear_next = -1;
            clears_armed = 1'b1;
          end else begin
            clear_next = clear_next + 1;
          end
        end else begin
          if (clears_armed) begin
            errors_shown = errors_shown + 1;
            if (errors_shown <= ERRORS_SHOWN)
              $error("%m: word %0d cleared at %0.3f ns out of order", waddr_in, $realtime);
          end
          clear_next = -1;
        end
      end else begin
        if (clears_armed && clear_due) begin
          errors_shown = errors_shown + 1;
          if (errors_shown <= ERRORS_SHOWN)
            $error("%m: update of word %0d at %0.3f ns after a reset edge, before the clear", waddr_in, $realtime);
        end
        if (clears_armed && clear_next >= 0) begin
          errors_shown = errors_shown + 1;
          if (errors_shown <= ERRORS_SHOWN)
            $error("%m: update of word %0d at %0.3f ns while word %0d is next to clear", waddr_in, $realtime,
                   clear_next);
        end
        update_time = $realtime;
      end
    end
  end

  // Print the counts at the time given by +macro_counts_ns
  initial begin
    if ($value$plusargs("macro_counts_ns=%d", counts_ns)) begin
      repeat (counts_ns) begin
        #1;
      end
      $display("MACRO %m: rclk edges %0d, reads %0d, wclk edges %0d, writes %0d", read_edges, reads,
               write_edges, writes);
    end
  end

endmodule
