// Drain walker of a bank.
// It keeps a registered vector of the dirty sectors whose tag is a closed epoch
// and loads the lowest as its candidate through a two-stage find-first. It
// claims the candidate in a cycle with a free SRAM read port and entry, after
// checking its flag and tag, and never while an access in the pins, input or
// lookup register names that sector. When the candidate has waited the
// starvation limit, the walker reserves an entry and holds the bank until its
// claim.
module l2s_drain_walker (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [15:0]       closed,
  input  logic [7:0]        starve_limit,

  // Flags and tags
  input  logic [255:0]      dirty,
  input  logic [255:0][3:0] tag,
  output logic [7:0]        candidate_sector,
  input  logic              candidate_dirty,
  input  logic [3:0]        candidate_tag,

  // Sectors in flight
  input  logic              access_valid,
  input  logic [7:0]        access_sector,
  input  logic              input_valid,
  input  logic [7:0]        input_sector,
  input  logic              lookup_valid,
  input  logic [7:0]        lookup_sector,

  // Read port and entry in the next cycle
  input  logic              port_free,
  input  logic              room,

  // Claim in the lookup stage
  output logic              claim,
  output logic [7:0]        claim_sector,
  output logic [3:0]        claim_tag,

  // Starvation
  output logic              reserve_next
);

  logic [15:0]  closed_now;
  logic [7:0]   limit;
  logic [255:0] claim_select;
  logic [255:0] pending;
  logic [255:0] search;
  logic [15:0]  group_any;
  logic [15:0][3:0] group_first;
  logic [15:0]  group_found;
  logic [15:0][3:0] group_index;
  logic [3:0]   first_group;
  logic         found;
  logic         candidate_valid;
  logic         wanted;
  logic         conflict;
  logic         claim_next;
  logic [7:0]   wait_count;
  logic         reserve;
  logic         reached;

  // Inputs
  always_ff @(posedge clk) begin
    closed_now <= closed;
    limit <= (starve_limit == 8'd0) ? 8'd1 : starve_limit;
  end

  // Closed dirty sectors
  always_comb begin
    for (int s = 0; s < 256; s++) begin
      claim_select[s] = claim && claim_sector == 8'(s);
    end
  end

  // The sector in the claim cycle is masked here and in the group search,
  // because both registers still show it dirty for one more cycle. A stale
  // candidate that slips through fails the flag check before the claim.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 256; s++) begin
      pending[s] <= dirty[s] && closed_now[tag[s]] && !claim_select[s];
    end
  end

  // Find first, sixteen groups of sixteen
  assign search = pending & ~claim_select;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |search[16 * g +: 16];
      group_first[g] = 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (search[16 * g + i]) begin
          group_first[g] = 4'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_found <= group_any;
    group_index <= group_first;
  end

  // Find first across the groups
  always_comb begin
    first_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_found[g]) begin
        first_group = 4'(g);
      end
    end
  end

  assign found = |group_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    candidate_sector <= {first_group, group_index[first_group]};
  end

  // Claim decision
  assign wanted = candidate_valid && candidate_dirty && closed_now[candidate_tag];

  assign conflict = (access_valid && access_sector == candidate_sector)
                 || (input_valid && input_sector == candidate_sector)
                 || (lookup_valid && lookup_sector == candidate_sector)
                 || (claim && claim_sector == candidate_sector);

  assign claim_next = wanted && !conflict && port_free && room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim <= 1'b0;
    end else begin
      claim <= claim_next;
    end
  end

  always_ff @(posedge clk) begin
    claim_sector <= candidate_sector;
    claim_tag <= candidate_tag;
  end

  // Starvation
  assign reached = wait_count >= limit;
  assign reserve_next = candidate_valid && !claim && (reserve || reached);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 8'd0;
      reserve <= 1'b0;
    end else begin
      reserve <= reserve_next;
      if (!candidate_valid || claim_next) begin
        wait_count <= 8'd0;
      end else if (!reached) begin
        wait_count <= wait_count + 8'd1;
      end
    end
  end

  // Invariants
`ifndef SYNTHESIS
  logic checks_armed;

  l2s_check_start #(.LOW_EDGES(4)) check_start (.clk(clk), .rst_n(rst_n), .armed(checks_armed));

  always @(posedge clk) begin
    if (rst_n && checks_armed && claim) begin
      assert (!(input_valid && input_sector == claim_sector));
      assert (!(lookup_valid && lookup_sector == claim_sector));
      assert (dirty[claim_sector] && tag[claim_sector] == claim_tag);
    end
  end
`endif

endmodule
