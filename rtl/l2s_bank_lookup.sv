// Lookup stage of a bank, with the snapshot entry reservation.
// The flag and tag of the access are read in the input stage, corrected by the
// result of the access one ahead, and written back with the split decision and
// the counter updates in one cycle. The drain walker claims its sector in a
// cycle in which the access here does not read the SRAM. Entries are counted
// ahead, and hold and wr_hold keep one free for every split or walker claim
// that can still happen.
module l2s_bank_lookup #(
  parameter int DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  // Input register
  input  logic       input_valid,
  input  logic [1:0] input_op,
  input  logic [7:0] input_sector,
  input  logic [3:0] input_tag,
  input  logic       input_likely,
  input  logic       input_be_empty,
  input  logic       input_dirty,
  input  logic [3:0] input_dirty_tag,

  // Likely split on the bank pins
  input  logic       access_reserve,

  // Lookup register
  output logic       lookup_valid,
  output logic [7:0] lookup_sector,
  output logic [1:0] lookup_op,
  output logic [3:0] lookup_tag,

  // Drain walker
  input  logic       claim,
  input  logic [7:0] claim_sector,
  input  logic [3:0] claim_tag,
  input  logic       reserve_next,
  output logic       port_free,
  output logic       room,

  // Flag and tag write-back
  output logic       update_enable,
  output logic       update_dirty,
  output logic [3:0] update_tag,

  // Counters
  output logic       add_valid,
  output logic [3:0] add_tag,
  output logic       move_valid,
  output logic [3:0] move_tag,

  // SRAM read
  output logic       read_enable,
  output logic [6:0] read_row,

  // Data stage
  output logic       data_write,
  output logic       data_fill,
  output logic [7:0] data_sector,
  output logic       data_mask_write,
  output logic       data_mask_replace,
  output logic [7:0] data_reader_sector,
  output logic       data_reader_dirty,
  output logic       data_match,
  output logic       data_respond,
  output logic       data_push,
  output logic [3:0] data_push_tag,
  output logic       data_push_walker,

  // Snapshot queue and holds
  input  logic [2:0] queue_count,
  output logic       hold_pin,
  output logic       wr_hold_pin
);

  logic hold;
  logic wr_hold;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FILL = 2'd2;
  localparam logic [1:0] OP_EVICT = 2'd3;

  logic       lookup_likely;
  logic       lookup_be_empty;
  logic       lookup_stored_dirty;
  logic [3:0] lookup_stored_tag;
  logic       lookup_follows;

  logic       data_new_dirty;
  logic [3:0] data_new_tag;

  logic       old_dirty;
  logic [3:0] old_tag;
  logic       is_read;
  logic       is_write;
  logic       is_fill;
  logic       is_evict;
  logic       split;
  logic       evict_dirty;
  logic       new_dirty;
  logic [3:0] new_tag;
  logic       reader;
  logic [7:0] reader_sector;

  logic [4:0] used;
  logic [4:0] base;
  logic       unseen;
  logic [2:0] outcome_clear;
  logic [2:0] outcome_split;

  // Lookup register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_op <= input_op;
    lookup_sector <= input_sector;
    lookup_tag <= input_tag;
    lookup_likely <= input_likely;
    lookup_be_empty <= input_be_empty;
    lookup_stored_dirty <= input_dirty;
    lookup_stored_tag <= input_dirty_tag;
    lookup_follows <= lookup_valid && lookup_sector == input_sector;
  end

  // Take the result of the access one ahead when it named the same sector,
  // because the input stage read the flops before that access wrote them back.
  assign old_dirty = lookup_follows ? data_new_dirty : lookup_stored_dirty;
  assign old_tag = lookup_follows ? data_new_tag : lookup_stored_tag;

  // Outcome
  assign is_read = lookup_op == OP_READ;
  assign is_write = lookup_op == OP_WRITE;
  assign is_fill = lookup_op == OP_FILL;
  assign is_evict = lookup_op == OP_EVICT;

  assign split = lookup_valid && is_write && old_dirty && old_tag != lookup_tag;
  assign evict_dirty = lookup_valid && is_evict && old_dirty;

  always_comb begin
    new_dirty = old_dirty;
    new_tag = old_tag;
    if (is_write && (old_dirty || !lookup_be_empty)) begin
      new_dirty = 1'b1;
      new_tag = lookup_tag;
    end
    if (is_evict) begin
      new_dirty = 1'b0;
    end
  end

  // Flag and tag write-back
  assign update_enable = lookup_valid && (is_write || is_evict);
  assign update_dirty = new_dirty;
  assign update_tag = new_tag;

  // Counters
  assign add_valid = lookup_valid && is_write && (split || (!old_dirty && !lookup_be_empty));
  assign add_tag = lookup_tag;
  assign move_valid = split || evict_dirty || claim;
  assign move_tag = claim ? claim_tag : old_tag;

  // SRAM read, the walker's row when it has the slot
  assign read_enable = (lookup_valid && (!is_write || lookup_likely)) || claim;
  assign read_row = claim ? claim_sector[7:1] : lookup_sector[7:1];

  // Data stage
  assign reader = lookup_valid && (is_read || is_fill || is_evict || split);
  assign reader_sector = claim ? claim_sector : lookup_sector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_write <= 1'b0;
      data_mask_write <= 1'b0;
      data_respond <= 1'b0;
      data_push <= 1'b0;
    end else begin
      data_write <= lookup_valid && (is_write || is_fill) && !lookup_be_empty;
      data_mask_write <= lookup_valid && is_write && (old_dirty || !lookup_be_empty);
      data_respond <= lookup_valid && (is_read || is_evict);
      data_push <= split || evict_dirty || claim;
    end
  end

  always_ff @(posedge clk) begin
    data_fill <= is_fill;
    data_sector <= lookup_sector;
    data_new_dirty <= new_dirty;
    data_new_tag <= new_tag;
    data_mask_replace <= split || !old_dirty;
    data_reader_sector <= reader_sector;
    data_reader_dirty <= claim || old_dirty;
    data_match <= (reader || claim) && (data_write || data_mask_write) && data_sector == reader_sector;
    data_push_tag <= claim ? claim_tag : old_tag;
    data_push_walker <= claim;
  end

  // Entry reservation
  // We count every entry that may still be taken: the queue, the push in the
  // data stage, likely splits in lookup and input, the walker's claim, the
  // likely split on the pins, and one for a write that the top may have loaded
  // at this edge before it saw hold or wr_hold.
  assign used = 5'(queue_count) + 5'(data_push);
  assign unseen = !(hold || wr_hold);
  assign base = used + 5'((lookup_valid && lookup_likely) || claim) + 5'(input_valid && input_likely) + 5'(unseen);

  // Outcome {wr_hold, hold, walker room} for a given count of entries
  // in use or reserved, with one more for the next write after this edge.
  function automatic logic [2:0] reservation(input logic [4:0] count);
    logic next_wr_hold;
    logic next_hold;
    logic next_write;
    logic next_room;
    next_wr_hold = count + 5'd1 + 5'(reserve_next) > 5'(DEPTH);
    next_hold = reserve_next && (hold || count + 5'd1 <= 5'(DEPTH));
    next_write = !(next_hold || next_wr_hold);
    next_room = count + 5'(next_write) + 5'd1 <= 5'(DEPTH);
    return {next_wr_hold, next_hold, next_room};
  endfunction

  // Both outcomes are formed before the likely split of the pins arrives,
  // because that read is the latest input of the cycle.
  assign outcome_clear = reservation(base);
  assign outcome_split = reservation(base + 5'd1);
  assign room = access_reserve ? outcome_split[0] : outcome_clear[0];

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_hold <= 1'b0;
      hold <= 1'b0;
    end else begin
      wr_hold <= access_reserve ? outcome_split[2] : outcome_clear[2];
      hold <= access_reserve ? outcome_split[1] : outcome_clear[1];
    end
  end

  // Pin copies
  // The holds cross the spine in the same cycle, so each pin has a register of its own that
  // drives nothing else and can sit at the pin. Both pairs are kept, or synthesis merges them.
  logic hold_copy;
  logic wr_hold_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_hold_copy <= 1'b0;
      hold_copy <= 1'b0;
    end else begin
      wr_hold_copy <= access_reserve ? outcome_split[2] : outcome_clear[2];
      hold_copy <= access_reserve ? outcome_split[1] : outcome_clear[1];
    end
  end

  assign hold_pin = hold_copy;
  assign wr_hold_pin = wr_hold_copy;

  // Walker slot in the next cycle
  assign port_free = !input_valid || (input_op == OP_WRITE && !input_likely);

  // Invariants
`ifndef SYNTHESIS
  logic checks_armed;

  l2s_check_start #(.LOW_EDGES(4)) check_start (.clk(clk), .rst_n(rst_n), .armed(checks_armed));

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(split || evict_dirty) || lookup_likely);
      assert (!(split || evict_dirty || claim) || used < 5'(DEPTH));
      assert (!(claim && lookup_valid && (!is_write || lookup_likely)));
      assert (!(claim && (split || evict_dirty)));
      assert (hold_copy == hold && wr_hold_copy == wr_hold);
    end
  end
`endif

endmodule
