// Bank partition of the L2 slice, holding 256 sectors with their dirty masks and release tags.
// An access passes the input, lookup, data and output registers without a
// stall. A write to a sector dirty under another tag splits it, and the old
// bytes leave through the snapshot queue, as do evicts of dirty sectors and the
// drain walker's claims. We read the flags of the access on the pins one stage
// early, so that wr_hold can keep an entry for every likely split.
module l2s_bank #(
  parameter int DEPTH = 4
) (
  input  logic         clk_core,
  input  logic         rst_n,

  // Access
  input  logic         acc_valid,
  input  logic [1:0]   acc_op,
  input  logic [7:0]   acc_sector,
  input  logic         acc_scope,
  input  logic [2:0]   acc_epoch,
  input  logic         acc_port,
  input  logic [7:0]   acc_id,
  input  logic [31:0]  acc_be,
  input  logic [255:0] acc_wdata,
  output logic         hold,
  output logic         wr_hold,

  // Response
  output logic         rd_valid,
  output logic         rd_port,
  output logic [7:0]   rd_id,
  output logic [255:0] rd_data,

  // Writeback pull link
  output logic [2:0]   wbq_count,
  input  logic         wbq_grant,
  output logic         wbq_valid,
  output logic [7:0]   wbq_sector,
  output logic         wbq_scope,
  output logic [2:0]   wbq_epoch,
  output logic [31:0]  wbq_mask,
  output logic [255:0] wbq_data,

  // Acknowledge
  input  logic         ack_valid,
  input  logic         ack_scope,
  input  logic [2:0]   ack_epoch,

  // Release state and events
  input  logic [15:0]  closed,
  output logic [15:0]  epoch_idle,
  output logic         ev_split,
  output logic         ev_walk,
  output logic         err_ack,
  input  logic [7:0]   starve_limit,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan inputs reach the flops only when the chains are stitched
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_EVICT = 2'd3;

  logic         input_valid;
  logic [1:0]   input_op;
  logic [7:0]   input_sector;
  logic [3:0]   input_tag;
  logic         input_likely;
  logic         input_be_empty;

  logic [3:0]   access_tag;
  logic         early_dirty;
  logic [3:0]   early_tag;
  logic         ahead_input;
  logic         ahead_lookup;
  logic         ahead_other;
  logic         access_likely;

  logic         input_dirty;
  logic [3:0]   input_dirty_tag;
  logic [255:0] dirty;
  logic [255:0][3:0] tag;

  logic         lookup_valid;
  logic [7:0]   lookup_sector;
  logic [1:0]   lookup_op;
  logic [3:0]   lookup_tag;
  logic         update_enable;
  logic         update_dirty;
  logic [3:0]   update_tag;
  logic         add_valid;
  logic [3:0]   add_tag;
  logic         move_valid;
  logic [3:0]   move_tag;
  logic         read_enable;
  logic [6:0]   read_row;
  logic [2:0]   queue_count;

  logic         data_write;
  logic         data_fill;
  logic [7:0]   data_sector;
  logic         data_mask_write;
  logic         data_mask_replace;
  logic [7:0]   data_reader_sector;
  logic         data_reader_dirty;
  logic         data_match;
  logic         data_respond;
  logic         data_push;
  logic [3:0]   data_push_tag;
  logic         data_push_walker;
  logic [255:0] entry_data;
  logic [31:0]  entry_mask;

  logic [7:0]   candidate_sector;
  logic         candidate_dirty;
  logic [3:0]   candidate_tag;
  logic         claim;
  logic [7:0]   claim_sector;
  logic [3:0]   claim_tag;
  logic         reserve_next;
  logic         port_free;
  logic         room;

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Likely split of the access on the pins
  // A write of another tag to the same sector in the input or lookup register
  // also counts, because the flops do not yet hold its result.
  assign access_tag = {acc_scope, acc_epoch};
  assign ahead_input = input_valid && input_op == OP_WRITE && input_sector == acc_sector;
  assign ahead_lookup = lookup_valid && lookup_op == OP_WRITE && lookup_sector == acc_sector;
  assign ahead_other = (ahead_input && input_tag != access_tag) || (ahead_lookup && lookup_tag != access_tag);

  always_comb begin
    access_likely = 1'b0;
    if (acc_op == OP_WRITE) begin
      access_likely = (early_dirty && early_tag != access_tag) || ahead_other;
    end
    if (acc_op == OP_EVICT) begin
      access_likely = early_dirty || ahead_input || ahead_lookup;
    end
  end

  // Input register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= acc_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    input_op <= acc_op;
    input_sector <= acc_sector;
    input_tag <= access_tag;
    input_likely <= access_likely;
    input_be_empty <= acc_be == 32'd0;
  end

  // Flags and tags
  l2s_bank_tags tags (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .early_sector (acc_sector),
    .early_dirty  (early_dirty),
    .early_tag    (early_tag),
    .lookup_sector(input_sector),
    .lookup_dirty (input_dirty),
    .lookup_tag   (input_dirty_tag),
    .walker_sector(candidate_sector),
    .walker_dirty (candidate_dirty),
    .walker_tag   (candidate_tag),
    .update_enable(update_enable),
    .update_sector(lookup_sector),
    .update_dirty (update_dirty),
    .update_tag   (update_tag),
    .clear_enable (claim),
    .clear_sector (claim_sector),
    .dirty        (dirty),
    .tag          (tag)
  );

  // Lookup stage and entry reservation
  l2s_bank_lookup #(
    .DEPTH(DEPTH)
  ) lookup (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .input_valid       (input_valid),
    .input_op          (input_op),
    .input_sector      (input_sector),
    .input_tag         (input_tag),
    .input_likely      (input_likely),
    .input_be_empty    (input_be_empty),
    .input_dirty       (input_dirty),
    .input_dirty_tag   (input_dirty_tag),
    .access_reserve    (acc_valid && access_likely),
    .lookup_valid      (lookup_valid),
    .lookup_sector     (lookup_sector),
    .lookup_op         (lookup_op),
    .lookup_tag        (lookup_tag),
    .claim             (claim),
    .claim_sector      (claim_sector),
    .claim_tag         (claim_tag),
    .reserve_next      (reserve_next),
    .port_free         (port_free),
    .room              (room),
    .update_enable     (update_enable),
    .update_dirty      (update_dirty),
    .update_tag        (update_tag),
    .add_valid         (add_valid),
    .add_tag           (add_tag),
    .move_valid        (move_valid),
    .move_tag          (move_tag),
    .read_enable       (read_enable),
    .read_row          (read_row),
    .data_write        (data_write),
    .data_fill         (data_fill),
    .data_sector       (data_sector),
    .data_mask_write   (data_mask_write),
    .data_mask_replace (data_mask_replace),
    .data_reader_sector(data_reader_sector),
    .data_reader_dirty (data_reader_dirty),
    .data_match        (data_match),
    .data_respond      (data_respond),
    .data_push         (data_push),
    .data_push_tag     (data_push_tag),
    .data_push_walker  (data_push_walker),
    .queue_count       (queue_count),
    .hold_pin          (hold),
    .wr_hold_pin       (wr_hold)
  );

  // Data stage and response
  l2s_bank_data data (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .acc_valid         (acc_valid),
    .acc_port          (acc_port),
    .acc_id            (acc_id),
    .acc_be            (acc_be),
    .acc_wdata         (acc_wdata),
    .input_valid       (input_valid),
    .lookup_valid      (lookup_valid),
    .read_enable       (read_enable),
    .read_row          (read_row),
    .data_write        (data_write),
    .data_fill         (data_fill),
    .data_sector       (data_sector),
    .data_mask_write   (data_mask_write),
    .data_mask_replace (data_mask_replace),
    .data_reader_odd   (data_reader_sector[0]),
    .data_reader_dirty (data_reader_dirty),
    .data_match        (data_match),
    .data_respond      (data_respond),
    .rd_valid          (rd_valid),
    .rd_port           (rd_port),
    .rd_id             (rd_id),
    .rd_data           (rd_data),
    .entry_data        (entry_data),
    .entry_mask        (entry_mask)
  );

  // Snapshot queue
  l2s_snapshot_queue #(
    .DEPTH(DEPTH)
  ) queue (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (data_push),
    .push_data  (entry_data),
    .push_mask  (entry_mask),
    .push_sector(data_reader_sector),
    .push_tag   (data_push_tag),
    .count      (queue_count),
    .count_pin  (wbq_count),
    .grant      (wbq_grant),
    .out_valid  (wbq_valid),
    .out_data   (wbq_data),
    .out_mask   (wbq_mask),
    .out_sector (wbq_sector),
    .out_tag    ({wbq_scope, wbq_epoch})
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ev_split <= 1'b0;
      ev_walk <= 1'b0;
    end else begin
      ev_split <= data_push && !data_push_walker;
      ev_walk <= data_push && data_push_walker;
    end
  end

  // Drain walker
  l2s_drain_walker walker (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .closed          (closed),
    .starve_limit    (starve_limit),
    .dirty           (dirty),
    .tag             (tag),
    .candidate_sector(candidate_sector),
    .candidate_dirty (candidate_dirty),
    .candidate_tag   (candidate_tag),
    .access_valid    (acc_valid),
    .access_sector   (acc_sector),
    .input_valid     (input_valid),
    .input_sector    (input_sector),
    .lookup_valid    (lookup_valid),
    .lookup_sector   (lookup_sector),
    .port_free       (port_free),
    .room            (room),
    .claim           (claim),
    .claim_sector    (claim_sector),
    .claim_tag       (claim_tag),
    .reserve_next    (reserve_next)
  );

  // Counters
  l2s_epoch_counters #(.DEPTH(DEPTH)) counters (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .add_valid (add_valid),
    .add_tag   (add_tag),
    .move_valid(move_valid),
    .move_tag  (move_tag),
    .ack_valid (ack_valid),
    .ack_scope (ack_scope),
    .ack_epoch (ack_epoch),
    .epoch_idle(epoch_idle),
    .err_ack   (err_ack)
  );

endmodule
