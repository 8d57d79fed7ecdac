// Two-flop synchronizer for one bit
module l2s_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  // rst_n is an asynchronous clear for the reset synchronizer alone. Every
  // crossing of a handshake or status bit ties it high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      q <= 1'b0;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
