// Dirty-sector and unacknowledged-writeback counts for the 16 scope and epoch pairs.
// Index 8 * scope + epoch is the tag itself. A pair is idle when both of its
// counts are zero, and the idle vector is registered once more. An acknowledge
// that finds its count at zero is dropped and reported.
module l2s_epoch_counters #(parameter int DEPTH = 4) (
  input  logic        clk,
  input  logic        rst_n,

  // Lookup and walker events
  input  logic        add_valid,
  input  logic [3:0]  add_tag,
  input  logic        move_valid,
  input  logic [3:0]  move_tag,

  // Acknowledge pins
  input  logic        ack_valid,
  input  logic        ack_scope,
  input  logic [2:0]  ack_epoch,

  output logic [15:0] epoch_idle,
  output logic        err_ack
);

  logic       acknowledge;
  logic [3:0] acknowledge_tag;
  logic [15:0][8:0] dirty_count;
  logic [15:0][8:0] unacknowledged_count;

  // Acknowledge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    acknowledge_tag <= {ack_scope, ack_epoch};
  end

  // Counts
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!rst_n) begin
        dirty_count[i] <= 9'd0;
        unacknowledged_count[i] <= 9'd0;
      end else begin
        dirty_count[i] <= dirty_count[i]
                        + 9'(add_valid && add_tag == 4'(i))
                        - 9'(move_valid && move_tag == 4'(i));
        unacknowledged_count[i] <= unacknowledged_count[i]
                                 + 9'(move_valid && move_tag == 4'(i))
                                 - 9'(acknowledge && acknowledge_tag == 4'(i) && unacknowledged_count[i] != 9'd0);
      end
    end
  end

  // Idle report
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!rst_n) begin
        epoch_idle[i] <= 1'b1;
      end else begin
        epoch_idle[i] <= dirty_count[i] == 9'd0 && unacknowledged_count[i] == 9'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_ack <= 1'b0;
    end else begin
      err_ack <= acknowledge && unacknowledged_count[acknowledge_tag] == 9'd0;
    end
  end

  // Invariants
`ifndef SYNTHESIS
  logic checks_armed;

  l2s_check_start #(.LOW_EDGES(4)) check_start (.clk(clk), .rst_n(rst_n), .armed(checks_armed));

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int i = 0; i < 16; i++) begin
        assert (!(move_valid && move_tag == 4'(i) && !(add_valid && add_tag == 4'(i)) && dirty_count[i] == 9'd0));
        assert (dirty_count[i] <= 9'd256);
        // At most 256 writebacks are out unacknowledged. Up to DEPTH more are claimed and
        // still in the bank, and up to 4 wait in the top's writeback output buffer.
        assert (unacknowledged_count[i] <= 9'(256 + DEPTH + 4));
      end
    end
  end
`endif

endmodule
