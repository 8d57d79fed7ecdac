// Request ingress of one port, a two-entry buffer placed in the spine under the
// port's pins. Each request is stamped with the open epoch of its scope as it is
// taken, and every entry counts the other port's entries that were taken before
// it, so the crossbar can issue the requests of one bank in the order of
// acceptance. req_ready is a register and is forced low by the core reset.
module l2s_ingress #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_op,
  input  logic [2:0]   req_bank,
  input  logic [7:0]   req_sector,
  input  logic         req_scope,
  input  logic [7:0]   req_id,
  input  logic [31:0]  req_be,
  input  logic [255:0] req_wdata,

  input  logic [5:0]   open_epoch,

  input  logic         other_accept,
  input  logic         other_pop,
  input  logic [1:0]   other_count,
  output logic         accept,
  output logic [1:0]   count,

  input  logic         pop,
  output logic         head_valid,
  output logic [1:0]   head_op,
  output logic [2:0]   head_bank,
  output logic [7:0]   head_sector,
  output logic         head_scope,
  output logic [2:0]   head_epoch,
  output logic [7:0]   head_id,
  output logic [31:0]  head_be,
  output logic [255:0] head_wdata,
  output logic [1:0]   head_older,
  output logic [2:0]   next_bank,

  output logic         stamp_valid,
  output logic         stamp_scope,
  output logic [2:0]   stamp_epoch,

  output logic         count_read,
  output logic         count_write,
  output logic         count_fill,
  output logic         count_evict
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FILL = 2'd2;
  localparam logic [1:0] OP_EVICT = 2'd3;
  localparam int GROUPS = 9;

  logic             ready_q;
  logic             write_slot;
  logic [GROUPS-1:0][1:0] head_select;
  logic [1:0]       count_next;
  logic [2:0]       epoch;
  logic [1:0]       older_new;

  logic [1:0][1:0]   entry_op;
  logic [1:0][2:0]   entry_bank;
  logic [1:0][7:0]   entry_sector;
  logic [1:0]        entry_scope;
  logic [1:0][2:0]   entry_epoch;
  logic [1:0][7:0]   entry_id;
  logic [1:0][31:0]  entry_be;
  logic [1:0][255:0] entry_wdata;
  logic [1:0][1:0]   entry_older;

  // Acceptance
  assign req_ready = ready_q & rst_n;
  assign accept = req_valid & req_ready;
  assign epoch = req_scope ? open_epoch[5:3] : open_epoch[2:0];

  assign stamp_valid = accept & (req_op == OP_WRITE);
  assign stamp_scope = req_scope;
  assign stamp_epoch = epoch;

  // Occupancy and pointers
  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      ready_q <= 1'b1;
      write_slot <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= count_next != 2'd2;
      if (accept) begin
        write_slot <= ~write_slot;
      end
    end
  end

  // Read pointer
  // The pointer is one-hot, so that the wide select maps to one AND-OR cell a
  // bit. Each group of head bits has its own copy of it, because one register
  // drove the select of over 300 bits through four levels of buffers
  // (make-signoff-6). Group g serves head_wdata[32g +: 32] and head_be[4g +: 4],
  // and the last group the other fields.
  for (genvar group = 0; group < GROUPS; group++) begin : g_head_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_select[group] <= 2'b01;
      end else if (pop) begin
        head_select[group] <= {head_select[group][0], head_select[group][1]};
      end
    end
  end

  // Entries
  // Each slot is a gated register, because it loads on at most every other edge.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         load;
    logic         gated_clk;
    logic [1:0]   op_q;
    logic [2:0]   bank_q;
    logic [7:0]   sector_q;
    logic         scope_q;
    logic [2:0]   epoch_q;
    logic [7:0]   id_q;
    logic [31:0]  be_q;
    logic [255:0] wdata_q;

    assign load = accept && write_slot == slot;

    l2s_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      op_q <= req_op;
      bank_q <= req_bank;
      sector_q <= req_sector;
      scope_q <= req_scope;
      epoch_q <= epoch;
      id_q <= req_id;
      be_q <= req_be;
      wdata_q <= req_wdata;
    end

    assign entry_op[slot] = op_q;
    assign entry_bank[slot] = bank_q;
    assign entry_sector[slot] = sector_q;
    assign entry_scope[slot] = scope_q;
    assign entry_epoch[slot] = epoch_q;
    assign entry_id[slot] = id_q;
    assign entry_be[slot] = be_q;
    assign entry_wdata[slot] = wdata_q;
  end

  // Order against the other port
  // A request taken at the same edge on both ports counts port 0 as the older.
  assign older_new = other_count - {1'b0, other_pop} + {1'b0, PORT == 1 && other_accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_older <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (accept && write_slot == slot[0]) begin
          entry_older[slot] <= older_new;
        end else if (other_pop && entry_older[slot] != 2'd0) begin
          entry_older[slot] <= entry_older[slot] - 2'd1;
        end
      end
    end
  end

  // Head of the queue
  assign head_valid = count != 2'd0;
  assign head_op = (entry_op[0] & {2{head_select[GROUPS-1][0]}}) | (entry_op[1] & {2{head_select[GROUPS-1][1]}});
  assign head_bank = (entry_bank[0] & {3{head_select[GROUPS-1][0]}}) | (entry_bank[1] & {3{head_select[GROUPS-1][1]}});
  assign head_sector = (entry_sector[0] & {8{head_select[GROUPS-1][0]}}) | (entry_sector[1] & {8{head_select[GROUPS-1][1]}});
  assign head_scope = (entry_scope[0] & head_select[GROUPS-1][0]) | (entry_scope[1] & head_select[GROUPS-1][1]);
  assign head_epoch = (entry_epoch[0] & {3{head_select[GROUPS-1][0]}}) | (entry_epoch[1] & {3{head_select[GROUPS-1][1]}});
  assign head_id = (entry_id[0] & {8{head_select[GROUPS-1][0]}}) | (entry_id[1] & {8{head_select[GROUPS-1][1]}});
  assign head_older = (entry_older[0] & {2{head_select[GROUPS-1][0]}}) | (entry_older[1] & {2{head_select[GROUPS-1][1]}});
  assign next_bank = (entry_bank[0] & {3{head_select[GROUPS-1][1]}}) | (entry_bank[1] & {3{head_select[GROUPS-1][0]}});

  for (genvar group = 0; group < GROUPS - 1; group++) begin : g_head_data
    assign head_be[4*group +: 4] = (entry_be[0][4*group +: 4] & {4{head_select[group][0]}})
                                 | (entry_be[1][4*group +: 4] & {4{head_select[group][1]}});
    assign head_wdata[32*group +: 32] = (entry_wdata[0][32*group +: 32] & {32{head_select[group][0]}})
                                      | (entry_wdata[1][32*group +: 32] & {32{head_select[group][1]}});
  end

  // Event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_read <= 1'b0;
      count_write <= 1'b0;
      count_fill <= 1'b0;
      count_evict <= 1'b0;
    end else begin
      count_read <= accept && req_op == OP_READ;
      count_write <= accept && req_op == OP_WRITE;
      count_fill <= accept && req_op == OP_FILL;
      count_evict <= accept && req_op == OP_EVICT;
    end
  end

  // Checks
`ifndef SYNTHESIS
  logic checks_armed;

  l2s_check_start #(.LOW_EDGES(4)) check_start (.clk(clk), .rst_n(rst_n), .armed(checks_armed));

  for (genvar group = 1; group < GROUPS; group++) begin : g_pointer_check
    a_pointer_copy: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      head_select[group] == head_select[0]);
  end
`endif

endmodule
