// Bank against a copy with one mutant, for a bounded check from reset

module mutant_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         acc_valid,
  input  logic [1:0]   acc_op,
  input  logic [7:0]   acc_sector,
  input  logic         acc_scope,
  input  logic [2:0]   acc_epoch,
  input  logic         acc_port,
  input  logic [7:0]   acc_id,
  input  logic [31:0]  acc_be,
  input  logic [255:0] acc_wdata,
  input  logic         wbq_grant,
  input  logic         ack_valid,
  input  logic         ack_scope,
  input  logic [2:0]   ack_epoch,
  input  logic [15:0]  closed,
  input  logic [7:0]   starve_limit,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  input  logic         release_valid,
  input  logic         release_scope,
  input  logic [15:0]  complete
);

`define BANK_OUTPUTS(p) \
  logic         p``hold, p``wr_hold, p``rd_valid, p``rd_port; \
  logic [7:0]   p``rd_id; \
  logic [255:0] p``rd_data; \
  logic [2:0]   p``wbq_count; \
  logic         p``wbq_valid; \
  logic [7:0]   p``wbq_sector; \
  logic         p``wbq_scope; \
  logic [2:0]   p``wbq_epoch; \
  logic [31:0]  p``wbq_mask; \
  logic [255:0] p``wbq_data; \
  logic [15:0]  p``epoch_idle; \
  logic         p``ev_split, p``ev_walk, p``err_ack; \
  logic [3:0]   p``scan_out;

`define BANK_PORTS(p) \
    .clk_core(clk), .rst_n(rst_n), .acc_valid(acc_valid), .acc_op(acc_op), .acc_sector(acc_sector), \
    .acc_scope(acc_scope), .acc_epoch(acc_epoch), .acc_port(acc_port), .acc_id(acc_id), .acc_be(acc_be), \
    .acc_wdata(acc_wdata), .hold(p``hold), .wr_hold(p``wr_hold), .rd_valid(p``rd_valid), \
    .rd_port(p``rd_port), .rd_id(p``rd_id), .rd_data(p``rd_data), .wbq_count(p``wbq_count), \
    .wbq_grant(wbq_grant), .wbq_valid(p``wbq_valid), .wbq_sector(p``wbq_sector), \
    .wbq_scope(p``wbq_scope), .wbq_epoch(p``wbq_epoch), .wbq_mask(p``wbq_mask), \
    .wbq_data(p``wbq_data), .ack_valid(ack_valid), .ack_scope(ack_scope), .ack_epoch(ack_epoch), \
    .closed(closed), .epoch_idle(p``epoch_idle), .ev_split(p``ev_split), .ev_walk(p``ev_walk), \
    .err_ack(p``err_ack), .starve_limit(starve_limit), .scan_en(scan_en), .scan_in(scan_in), \
    .scan_out(p``scan_out)

  `BANK_OUTPUTS(real_)
  `BANK_OUTPUTS(mutant_)

  l2s_bank real_bank (`BANK_PORTS(real_));
  l2s_bank_mutant mutant_bank (`BANK_PORTS(mutant_));

  // The top as Interface, Bank partition boundary, describes it
  logic       started = 1'b0;
  logic       hold_seen = 1'b0;
  logic       wr_hold_seen = 1'b0;
  logic [2:0] count_seen [2] = '{3'd0, 3'd0};
  logic       grant_seen [2] = '{1'b0, 1'b0};

  always_ff @(posedge clk) begin
    started <= 1'b1;
  // Without the holds in the compare, the top waits for either copy's
`ifdef SKIP_HOLDS
    hold_seen <= real_hold || mutant_hold;
    wr_hold_seen <= real_wr_hold || mutant_wr_hold;
`else
    hold_seen <= real_hold;
    wr_hold_seen <= real_wr_hold;
`endif
    count_seen[0] <= real_wbq_count;
    count_seen[1] <= count_seen[0];
    grant_seen[0] <= wbq_grant;
    grant_seen[1] <= grant_seen[0];
  end

  always_comb begin
    assume (!scan_en);
    assume (started ? rst_n : !rst_n);
    if (hold_seen) assume (!acc_valid);
    if (wr_hold_seen && acc_op[0]) assume (!acc_valid);
    if (wbq_grant) assume (4'(count_seen[1]) > 4'(grant_seen[1]) + 4'(grant_seen[0]));
`ifdef FEW_SECTORS
    assume (acc_sector[7:3] == 5'd0);
`endif
  end

`ifdef RELEASES
  // A release closes its scope's open epoch. As in the release sequencer, the epoch completes
  // only on an idle report registered once more and with no write of its tag issued in the last
  // five edges. A write carries the open epoch of its scope or one still closed.
  logic [2:0]  open_epoch [2] = '{3'd0, 3'd0};
  logic [15:0] closed_model = '0;
  logic [15:0] idle_seen = '0;
  logic [15:0] written [5] = '{default: '0};
  logic [15:0] write_now;
  logic [15:0] recent;
  logic [7:0]  limit_seen = '0;
  logic [3:0]  release_bit;
  logic [2:0]  write_age;
  logic [2:0]  age_limit [2] = '{3'd7, 3'd7};

  assign release_bit = {release_scope, open_epoch[release_scope]};
  assign write_now = (acc_valid && acc_op == 2'd1) ? 16'd1 << {acc_scope, acc_epoch} : 16'd0;
  assign recent = write_now | written[0] | written[1] | written[2] | written[3] | written[4];

  // Writes of one scope issue in stamp order, so a write is no older than the one before it
  assign write_age = open_epoch[acc_scope] - acc_epoch;

  always_ff @(posedge clk) begin
    limit_seen <= starve_limit;
    idle_seen <= real_epoch_idle;
    written <= '{write_now, written[0], written[1], written[2], written[3]};
    closed_model <= (closed_model & ~complete) | (release_valid ? 16'd1 << release_bit : 16'd0);
    if (release_valid) begin
      open_epoch[release_scope] <= open_epoch[release_scope] + 3'd1;
    end
    for (int s = 0; s < 2; s++) begin
      if (acc_valid && acc_op == 2'd1 && acc_scope == 1'(s)) begin
        age_limit[s] <= (release_valid && release_scope == 1'(s) && write_age != 3'd7) ? write_age + 3'd1 : write_age;
      end else if (release_valid && release_scope == 1'(s) && age_limit[s] != 3'd7) begin
        age_limit[s] <= age_limit[s] + 3'd1;
      end
    end
  end

  always_comb begin
    assume (closed == closed_model);
    assume ((complete & ~(closed_model & idle_seen & ~recent)) == 16'd0);
    if (release_valid) assume ($countones(closed_model[8 * release_scope +: 8]) < 7);
`ifdef NO_COMPLETION
    assume (complete == 16'd0);
`endif
    if (started) assume (starve_limit == limit_seen);
    if (acc_valid && acc_op == 2'd1) begin
      assume (acc_epoch == open_epoch[acc_scope] || closed_model[{acc_scope, acc_epoch}]);
      assume (write_age <= age_limit[acc_scope]);
    end
  end
`endif

  // Outputs in every cycle
  always_comb begin
    if (started) begin
`ifndef SKIP_HOLDS
      assert (real_hold == mutant_hold);
      assert (real_wr_hold == mutant_wr_hold);
`endif
      assert (real_rd_valid == mutant_rd_valid);
      assert (real_wbq_count == mutant_wbq_count);
      assert (real_wbq_valid == mutant_wbq_valid);
      assert (real_wbq_sector == mutant_wbq_sector);
      assert (real_wbq_scope == mutant_wbq_scope);
      assert (real_wbq_epoch == mutant_wbq_epoch);
      assert (real_epoch_idle == mutant_epoch_idle);
      assert (real_ev_split == mutant_ev_split);
      assert (real_ev_walk == mutant_ev_walk);
      assert (real_err_ack == mutant_err_ack);
      assert (real_scan_out == mutant_scan_out);
`ifdef DATA_OUTPUTS
      assert (real_rd_port == mutant_rd_port);
      assert (real_rd_id == mutant_rd_id);
      assert (real_rd_data == mutant_rd_data);
      assert (real_wbq_mask == mutant_wbq_mask);
      assert (real_wbq_data == mutant_wbq_data);
`endif
    end
  end

endmodule
