// Epoch and drain tracker

// The swap marker travels S1 to S6 beside the keys and flips the filling set
// as it moves into U1, so keys in the same stage word as the marker belong to
// the new epoch.
module hll_epoch_tracker (
  input  wire clk,
  input  wire rst_n,
  input  wire epoch_swap,
  input  wire old_update_pending,
  output reg  epoch,
  output wire word_epoch,
  output reg  drained
);

  // Marker in S1 to S6 and U1
  reg [7:1] marker;

  always @(posedge clk) begin
    if (!rst_n) begin
      marker <= 7'd0;
      epoch <= 1'b0;
    end else begin
      marker <= {marker[6:1], epoch_swap};
      epoch <= epoch ^ marker[6];
    end
  end

  assign word_epoch = epoch ^ marker[6];

  // Drained once the marker has left U1 and no old-epoch update remains.
  // New-epoch updates are ignored, so steady traffic cannot hold it low.
  always @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b1;
    end else begin
      drained <= ~epoch_swap & ~(|marker) & ~old_update_pending;
    end
  end

endmodule
