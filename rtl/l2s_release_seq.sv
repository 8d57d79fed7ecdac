// Release sequencer. A release is taken at the west end of the spine, closes the
// open epoch of its scope near the spine centre one edge later, and joins one queue
// in order of acceptance across both scopes. The head completes once every write
// stamped with its epoch has had time to reach the idle reports and all eight banks
// report that epoch idle, and the completion goes back to the west end.
module l2s_release_seq #(
  parameter int IDLE_LAG = 5,
  parameter int INGRESS_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rel_valid,
  input  logic         rel_scope,
  output logic         rel_ready,
  output logic         rel_done_valid,
  output logic         rel_done_scope,
  output logic [2:0]   rel_done_epoch,

  output logic [5:0]   open_epoch,

  input  logic [1:0]   stamp_valid,
  input  logic [1:0]   stamp_scope,
  input  logic [5:0]   stamp_epoch,
  input  logic [1:0]   issue_valid,
  input  logic [1:0]   issue_scope,
  input  logic [5:0]   issue_epoch,

  input  logic [127:0] epoch_idle,
  output logic [15:0]  closed,

  output logic [5:0]   oldest_epoch,
  output logic [5:0]   closed_count,
  output logic         release_accepted
);

  // A write is pending while it waits in its port's ingress buffer and for
  // IDLE_LAG edges after issue, so a port holds at most INGRESS_DEPTH + IDLE_LAG.
  localparam int PENDING_MAX = 2 * (INGRESS_DEPTH + IDLE_LAG);
  localparam int PENDING_WIDTH = $clog2(PENDING_MAX + 1);

  // rel_ready falls as soon as either scope has seven closed epochs, so the other
  // scope has at most six.
  localparam int QUEUE_DEPTH = 13;

  // West end
  logic             ready_q;
  logic             accept;
  logic             ready_next;
  logic             release_valid_q;
  logic             release_scope_q;
  logic             done_out_valid_q;

  // Spine centre
  logic [1:0][2:0]  open_q;
  logic [1:0][2:0]  oldest_q;
  logic [1:0][2:0]  count_q;
  logic [15:0]      closed_q;
  logic [QUEUE_DEPTH-1:0] queue_q;
  logic [3:0]       head_q;
  logic [3:0]       tail_q;
  logic [3:0]       head_next;
  logic [3:0]       tail_next;
  logic             queue_empty;
  logic             head_scope;
  logic [2:0]       head_epoch;
  logic [3:0]       head_index;
  logic [3:0]       open_index;
  logic             complete;
  logic             done_valid_q;
  logic             done_scope_q;
  logic [2:0]       done_epoch_q;

  logic [15:0]      idle_all;
  logic [15:0]      idle_q;
  logic [15:0]      epoch_ready;
  logic [15:0][PENDING_WIDTH-1:0] pending_q;
  logic [15:0][1:0] added;
  logic [15:0][1:0] removed;
  logic [1:0]       stamp_valid_q;
  logic [1:0][3:0]  stamp_index_q;

  logic [IDLE_LAG-1:0][1:0]      line_valid_q;
  logic [IDLE_LAG-1:0][1:0][3:0] line_index_q;

  // Release port
  assign rel_ready = ready_q & rst_n;
  assign accept = rel_valid & rel_ready;

  // The count crosses the spine from its register at the centre. It does not yet
  // hold the release in the west register or the one taken at this edge, and a
  // completion at this edge is left out, which only delays rel_ready by a cycle.
  always_comb begin
    logic [3:0] live;
    ready_next = 1'b1;
    for (int s = 0; s < 2; s++) begin
      live = {1'b0, count_q[s]}
           + {3'd0, release_valid_q && release_scope_q == s[0]}
           + {3'd0, accept && rel_scope == s[0]};
      if (live >= 4'd7) begin
        ready_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      release_valid_q <= 1'b0;
      release_scope_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      release_valid_q <= accept;
      release_scope_q <= rel_scope;
    end
  end

  assign release_accepted = release_valid_q;

  // Completion port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_out_valid_q <= 1'b0;
      rel_done_scope <= 1'b0;
      rel_done_epoch <= 3'd0;
    end else begin
      done_out_valid_q <= done_valid_q;
      rel_done_scope <= done_scope_q;
      rel_done_epoch <= done_epoch_q;
    end
  end

  assign rel_done_valid = done_out_valid_q & rst_n;

  // Idle reports
  // The eight banks are combined before the register, which is the one that
  // IDLE_LAG counts.
  always_comb begin
    idle_all = '1;
    for (int b = 0; b < 8; b++) begin
      idle_all = idle_all & epoch_idle[16*b +: 16];
    end
  end

  always_ff @(posedge clk) begin
    idle_q <= idle_all;
  end

  // Issued writes
  // IDLE_LAG is counted from the edge that loads a write into the issue register
  // (i). The bank takes it into its input register at i + 1 and its lookup
  // register at i + 2, updates the epoch counts at i + 3 and its epoch_idle
  // register at i + 4, and idle_q holds that report from i + 5. The last stage of
  // this line is loaded at i + IDLE_LAG - 1, so the write leaves the pending
  // count at i + IDLE_LAG, the edge at which idle_q first includes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid_q <= '0;
    end else begin
      line_valid_q[0] <= issue_valid;
      for (int stage = 1; stage < IDLE_LAG; stage++) begin
        line_valid_q[stage] <= line_valid_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      line_index_q[0][port] <= {issue_scope[port], issue_epoch[3*port +: 3]};
    end
    for (int stage = 1; stage < IDLE_LAG; stage++) begin
      line_index_q[stage] <= line_index_q[stage-1];
    end
  end

  // Accepted writes
  // The stamp is registered before it reaches the counters, which keeps the
  // request ports off the counter paths. A write in this register counts as
  // pending already, so an epoch is not ready while it holds one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_valid_q <= '0;
    end else begin
      stamp_valid_q <= stamp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      stamp_index_q[port] <= {stamp_scope[port], stamp_epoch[3*port +: 3]};
    end
  end

  // Pending writes per scope and epoch
  // A write counts from acceptance, because it can wait in the ingress for any
  // time before issue.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      added[k] = 2'd0;
      removed[k] = 2'd0;
      for (int port = 0; port < 2; port++) begin
        if (stamp_valid_q[port] && stamp_index_q[port] == k[3:0]) begin
          added[k] = added[k] + 2'd1;
        end
        if (line_valid_q[IDLE_LAG-1][port] && line_index_q[IDLE_LAG-1][port] == k[3:0]) begin
          removed[k] = removed[k] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        pending_q[k] <= pending_q[k] + PENDING_WIDTH'(added[k]) - PENDING_WIDTH'(removed[k]);
      end
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_ready
    logic stamping;

    assign stamping = |(stamp_valid_q & {stamp_index_q[1] == k[3:0], stamp_index_q[0] == k[3:0]});
    assign epoch_ready[k] = idle_q[k] && pending_q[k] == '0 && !stamping;
  end

  // Queue head
  // Each scope's closed epochs run from its oldest epoch, so the queue holds
  // only the scope of each release.
  assign queue_empty = count_q == '0;
  assign head_scope = queue_q[head_q];
  assign head_epoch = oldest_q[head_scope];
  assign head_index = {head_scope, head_epoch};
  assign complete = !queue_empty && epoch_ready[head_index];

  assign open_index = {release_scope_q, open_q[release_scope_q]};
  assign head_next = head_q == 4'(QUEUE_DEPTH - 1) ? 4'd0 : head_q + 4'd1;
  assign tail_next = tail_q == 4'(QUEUE_DEPTH - 1) ? 4'd0 : tail_q + 4'd1;

  // Epochs and queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '0;
      oldest_q <= '0;
      count_q <= '0;
      closed_q <= '0;
      head_q <= 4'd0;
      tail_q <= 4'd0;
    end else begin
      if (release_valid_q) begin
        open_q[release_scope_q] <= open_q[release_scope_q] + 3'd1;
        closed_q[open_index] <= 1'b1;
        tail_q <= tail_next;
      end
      if (complete) begin
        oldest_q[head_scope] <= head_epoch + 3'd1;
        closed_q[head_index] <= 1'b0;
        head_q <= head_next;
      end
      for (int s = 0; s < 2; s++) begin
        count_q[s] <= count_q[s]
                    + {2'd0, release_valid_q && release_scope_q == s[0]}
                    - {2'd0, complete && head_scope == s[0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid_q) begin
      queue_q[tail_q] <= release_scope_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
      done_scope_q <= 1'b0;
      done_epoch_q <= 3'd0;
    end else begin
      done_valid_q <= complete;
      if (complete) begin
        done_scope_q <= head_scope;
        done_epoch_q <= head_epoch;
      end
    end
  end

  assign open_epoch = open_q;
  assign oldest_epoch = oldest_q;
  assign closed_count = count_q;
  assign closed = closed_q;

  // Checks
`ifndef SYNTHESIS
  logic checks_armed;

  l2s_check_start #(.LOW_EDGES(4)) check_start (.clk(clk), .rst_n(rst_n), .armed(checks_armed));

  a_scope_bound: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(release_valid_q && count_q[release_scope_q] == 3'd7));

  a_complete_closed: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !complete || closed_q[head_index]);

  for (genvar s = 0; s < 2; s++) begin : g_scope_check
    logic [7:0] expected;

    always_comb begin
      expected = '0;
      for (int step = 0; step < 7; step++) begin
        if (step < int'(count_q[s])) begin
          expected[oldest_q[s] + 3'(step)] = 1'b1;
        end
      end
    end

    // Completions leave each scope from its oldest epoch, so the closed epochs
    // always run from oldest to open.
    a_count: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      count_q[s] == open_q[s] - oldest_q[s]);

    a_closed: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      closed_q[8*s +: 8] == expected);
  end

  // A full queue has its pointers equal, as an empty one does.
  logic [3:0] queue_used;
  logic [3:0] queue_total;

  assign queue_used = tail_q >= head_q ? tail_q - head_q : tail_q + 4'(QUEUE_DEPTH) - head_q;
  assign queue_total = {1'b0, count_q[0]} + {1'b0, count_q[1]};

  a_queue_bound: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    queue_total <= 4'(QUEUE_DEPTH));

  a_queue_count: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    queue_used == (queue_total == 4'(QUEUE_DEPTH) ? 4'd0 : queue_total));

  for (genvar k = 0; k < 16; k++) begin : g_pending_check
    logic [PENDING_WIDTH+1:0] total;

    assign total = (PENDING_WIDTH+2)'(pending_q[k]) + (PENDING_WIDTH+2)'(added[k]);

    a_no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      total >= (PENDING_WIDTH+2)'(removed[k]));

    a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      total - (PENDING_WIDTH+2)'(removed[k]) <= (PENDING_WIDTH+2)'(PENDING_MAX));
  end
`endif

endmodule
