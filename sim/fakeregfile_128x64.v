// Register file macro model

`timescale 1ns / 1ps

// A read returns random data when the same word is written on the same edge,
// and keeps it until the next read. The plusarg +corrupt_ns=T inverts bit 0 of
// word 5 at T ns, which breaks the parity of field 0 for the parity-error test.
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

  initial begin
    read_spoiled = 1'b0;
    read_time = -1.0;
    write_time = -1.0;
    spoiled_time = -2.0;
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
  assign rdata_out = (read_spoiled || spoiled_time == read_time) ? random_word : read_word;

  // Fault hook
  initial begin
    if ($value$plusargs("corrupt_ns=%d", corrupt_ns)) begin
      repeat (corrupt_ns) begin
        #1;
      end
      memory[5][0] = ~memory[5][0];
    end
  end

endmodule
