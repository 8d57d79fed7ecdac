// Writeback arbiter for the eight banks' snapshot queues. It grants one entry a
// cycle, round-robin over banks with entries not yet granted, and reserves a slot
// in its output buffer at the spine centre for each grant. The granted bank sends
// the entry on the next edge, and an AND-OR chain along each half of the spine
// carries it to the buffer, which it reaches one edge later. The arbiter also
// registers the memory acknowledge and passes it to the bank that it names.
module l2s_wb_arbiter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [23:0]   wbq_count,
  output logic [7:0]    wbq_grant,
  input  logic [7:0]    wbq_valid,
  input  logic [63:0]   wbq_sector,
  input  logic [7:0]    wbq_scope,
  input  logic [23:0]   wbq_epoch,
  input  logic [255:0]  wbq_mask,
  input  logic [2047:0] wbq_data,

  output logic          wb_valid,
  input  logic          wb_ready,
  output logic [2:0]    wb_bank,
  output logic [7:0]    wb_sector,
  output logic          wb_scope,
  output logic [2:0]    wb_epoch,
  output logic [31:0]   wb_mask,
  output logic [255:0]  wb_data,

  input  logic          wb_ack_valid,
  input  logic [2:0]    wb_ack_bank,
  input  logic          wb_ack_scope,
  input  logic [2:0]    wb_ack_epoch,
  output logic [7:0]    ack_valid,
  output logic          ack_scope,
  output logic [2:0]    ack_epoch
);

  // Two grants are in flight (grant register and the bank's wbq registers) and
  // one entry is at the port. The grant does not count a pop of the same cycle,
  // which keeps wb_ready out of the grant loop, so one more entry is needed for
  // a bank draining alone at one entry a cycle.
  localparam int DEPTH = 4;
  localparam logic [8:0] LIMIT = 9'd256;
  localparam int GROUPS = 9;

  logic [23:0]      queue_count;
  logic [7:0]       grant_local;
  logic [7:0]       sending;
  logic [7:0]       sending_copy;
  logic [2:0]       sending_bank;
  logic [2:0]       last_bank;
  logic [7:0]       available;
  logic [2:0]       reserved;
  logic [7:0]       grant_next;
  logic [2:0]       grant_bank;

  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [1:0]       write_slot;
  logic [GROUPS-1:0][3:0] head_select;
  logic             write;
  logic             pop;
  logic             valid_q;
  logic [8:0]       outstanding;
  logic [8:0]       outstanding_next;
  logic             acknowledged;
  logic [2:0]       count_kept;
  logic [2:0]       count_popped;
  logic [8:0]       outstanding_kept;
  logic [8:0]       outstanding_popped;
  logic             valid_kept;
  logic             valid_popped;

  logic [3*DEPTH-1:0]   entry_bank;
  logic [8*DEPTH-1:0]   entry_sector;
  logic [DEPTH-1:0]     entry_scope;
  logic [3*DEPTH-1:0]   entry_epoch;
  logic [32*DEPTH-1:0]  entry_mask;
  logic [256*DEPTH-1:0] entry_data;

  logic [7:0]   in_sector;
  logic         in_scope;
  logic [2:0]   in_epoch;
  logic [31:0]  in_mask;
  logic [255:0] in_data;
  logic [1:0][299:0] side_entry;

  // Queue counts
  // The banks' counts are registered again here, so that the bank's output arc and the spine
  // wire end at a register and the grant logic starts from one beside it (slice-route-6).
  // The registered count then lacks the grants of the last two edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= wbq_count;
    end
  end

  // Grant
  for (genvar b = 0; b < 8; b++) begin : g_available
    assign available[b] = queue_count[3*b +: 3] > {2'b00, grant_local[b]} + {2'b00, sending[b]};
  end

  assign reserved = count + {2'b00, |grant_local} + {2'b00, |sending};

  // The banks after last_bank come first and then the rest from bank 0, so the
  // search is a mask and two priority encoders rather than eight steps in turn.
  always_comb begin
    logic [7:0] later;
    logic [7:0] candidates;
    later = available & ~((8'd2 << last_bank) - 8'd1);
    candidates = later != 8'd0 ? later : available;
    grant_next = '0;
    grant_bank = last_bank;
    for (int b = 7; b >= 0; b--) begin
      if (candidates[b]) begin
        grant_next = 8'd1 << b;
        grant_bank = 3'(b);
      end
    end
    if (reserved >= 3'(DEPTH)) begin
      grant_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending_bank <= 3'd0;
      last_bank <= 3'd7;
    end else begin
      // While wbq_grant is set, last_bank is the bank that it names.
      sending_bank <= last_bank;
      if (grant_next != 8'd0) begin
        last_bank <= grant_bank;
      end
    end
  end

  // Grant registers
  // The grant logic and sending read their own copy of the grant register, placed beside them.
  // wbq_grant itself crosses the spine to the banks, and in make-signoff-10 and -11 its buffers
  // for the long wire came before the grant logic (last_bank, -47.7 ps after the route). Both
  // registers are kept, since synthesis would merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbq_grant <= '0;
    end else begin
      wbq_grant <= grant_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_local <= '0;
    end else begin
      grant_local <= grant_next;
    end
  end

  // Stage selects
  // Each stage selects its bank's entry with its own copy of sending, placed beside the stage.
  // The bank's wbq_valid is the same signal, but it leaves the bank late and its tree of 300 loads
  // made the outer stages the slowest path into the buffer (make-signoff-3). Both registers are
  // kept, since synthesis would merge the copies into sending.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= '0;
    end else begin
      sending <= grant_local;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_sending_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sending_copy[b] <= 1'b0;
      end else begin
        sending_copy[b] <= wbq_grant[b];
      end
    end
  end

  // Entry from the sending bank
  // Stage s of a side takes column s / 2 counted from that side's outer end, north bank first.
  for (genvar side = 0; side < 2; side++) begin : g_side
    localparam int OUTER = side == 0 ? 0 : 3;

    logic [3:0][299:0] chain;

    assign chain[0] = {wbq_sector[8*OUTER +: 8], wbq_scope[OUTER], wbq_epoch[3*OUTER +: 3],
                       wbq_mask[32*OUTER +: 32], wbq_data[256*OUTER +: 256]} & {300{sending_copy[OUTER]}};

    for (genvar step = 1; step < 4; step++) begin : g_stage
      localparam int COLUMN = side == 0 ? step / 2 : 3 - step / 2;
      localparam int BANK = 4 * (step % 2) + COLUMN;

      l2s_spine_merge #(
        .WIDTH (300)
      ) u_stage (
        .upstream (chain[step-1]),
        .data     ({wbq_sector[8*BANK +: 8], wbq_scope[BANK], wbq_epoch[3*BANK +: 3],
                    wbq_mask[32*BANK +: 32], wbq_data[256*BANK +: 256]}),
        .select   (sending_copy[BANK]),
        .merged   (chain[step])
      );
    end

    assign side_entry[side] = chain[3];
  end

  assign {in_sector, in_scope, in_epoch, in_mask, in_data} = side_entry[0] | side_entry[1];

  // Output buffer
  assign write = |sending;
  assign pop = wb_valid & wb_ready;
  assign count_kept = count + {2'b00, write};
  assign count_popped = count_kept - 3'd1;
  assign count_next = pop ? count_popped : count_kept;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         load;
    logic         gated_clk;
    logic [2:0]   bank_q;
    logic [7:0]   sector_q;
    logic         scope_q;
    logic [2:0]   epoch_q;
    logic [31:0]  mask_q;
    logic [255:0] data_q;

    assign load = write && write_slot == entry;

    l2s_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bank_q <= sending_bank;
      sector_q <= in_sector;
      scope_q <= in_scope;
      epoch_q <= in_epoch;
      mask_q <= in_mask;
      data_q <= in_data;
    end

    assign entry_bank[3*entry +: 3] = bank_q;
    assign entry_sector[8*entry +: 8] = sector_q;
    assign entry_scope[entry] = scope_q;
    assign entry_epoch[3*entry +: 3] = epoch_q;
    assign entry_mask[32*entry +: 32] = mask_q;
    assign entry_data[256*entry +: 256] = data_q;
  end

  // Unacknowledged writebacks
  // An acknowledge with nothing outstanding is left to the bank to report.
  assign acknowledged = |ack_valid;
  assign outstanding_kept = outstanding - {8'd0, acknowledged && outstanding != 9'd0};
  assign outstanding_popped = outstanding_kept + 9'd1;
  assign outstanding_next = pop ? outstanding_popped : outstanding_kept;

  // wb_ready comes from the south edge late in the cycle, so both outcomes of a pop are prepared
  // and the pop selects between them last.
  assign valid_kept = count_kept != 3'd0 && outstanding_kept != LIMIT;
  assign valid_popped = count_popped != 3'd0 && outstanding_popped != LIMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      write_slot <= 2'd0;
      valid_q <= 1'b0;
      outstanding <= 9'd0;
    end else begin
      count <= count_next;
      if (write) begin
        write_slot <= write_slot + 2'd1;
      end
      valid_q <= pop ? valid_popped : valid_kept;
      outstanding <= outstanding_next;
    end
  end

  // Read pointer
  // The pointer is one-hot, so that the output select is a plain AND-OR. Each group of output bits
  // has its own copy of it, because one register drove 1,200 gates along the south pins through
  // 13 buffers (make-signoff-3). Group g serves wb_data[32g +: 32] and wb_mask[4g +: 4], and the
  // last group the other fields.
  for (genvar group = 0; group < GROUPS; group++) begin : g_head_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_select[group] <= 4'b0001;
      end else if (pop) begin
        head_select[group] <= {head_select[group][2:0], head_select[group][3]};
      end
    end
  end

  // Writeback port
  assign wb_valid = valid_q & rst_n;

  always_comb begin
    wb_bank = '0;
    wb_sector = '0;
    wb_scope = 1'b0;
    wb_epoch = '0;
    wb_mask = '0;
    wb_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      wb_bank = wb_bank | (entry_bank[3*entry +: 3] & {3{head_select[GROUPS-1][entry]}});
      wb_sector = wb_sector | (entry_sector[8*entry +: 8] & {8{head_select[GROUPS-1][entry]}});
      wb_scope = wb_scope | (entry_scope[entry] & head_select[GROUPS-1][entry]);
      wb_epoch = wb_epoch | (entry_epoch[3*entry +: 3] & {3{head_select[GROUPS-1][entry]}});
      for (int group = 0; group < GROUPS - 1; group++) begin
        wb_mask[4*group +: 4] = wb_mask[4*group +: 4] | (entry_mask[32*entry + 4*group +: 4] & {4{head_select[group][entry]}});
        wb_data[32*group +: 32] = wb_data[32*group +: 32] | (entry_data[256*entry + 32*group +: 32] & {32{head_select[group][entry]}});
      end
    end
  end

  // Acknowledge input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= '0;
    end else begin
      ack_valid <= {7'd0, wb_ack_valid} << wb_ack_bank;
    end
  end

  always_ff @(posedge clk) begin
    ack_scope <= wb_ack_scope;
    ack_epoch <= wb_ack_epoch;
  end

  // Checks
`ifndef SYNTHESIS
  logic checks_armed;

  l2s_check_start #(.LOW_EDGES(4)) check_start (.clk(clk), .rst_n(rst_n), .armed(checks_armed));

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(write && !pop && count == 3'(DEPTH)));

  a_sending_copy: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    sending_copy == sending);

  a_grant_copy: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    grant_local == wbq_grant);

  for (genvar group = 1; group < GROUPS; group++) begin : g_pointer_check
    a_pointer_copy: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      head_select[group] == head_select[0]);
  end

  for (genvar b = 0; b < 8; b++) begin : g_check
    a_grant_counted: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !wbq_grant[b] || wbq_count[3*b +: 3] != 3'd0);
    a_entry_sent: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      wbq_valid[b] == sending[b]);
  end
`endif

endmodule
