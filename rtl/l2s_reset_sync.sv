// Reset synchronizer with asynchronous assertion and two plain flops after it
module l2s_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic synced_n;
  logic delayed_n;

  l2s_sync u_sync (
    .clk   (clk),
    .rst_n (rst_async_n),
    .d     (1'b1),
    .q     (synced_n)
  );

  // The plain flops retime the assertion as well, so both edges of rst_n are
  // timed paths to the synchronous resets.
  always_ff @(posedge clk) begin
    delayed_n <= synced_n;
    rst_n <= delayed_n;
  end

endmodule
