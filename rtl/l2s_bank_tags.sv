// Dirty flags and tags of the 256 sectors of a bank.
// A tag is {scope, epoch} and also indexes the closed-epoch mask. Three read
// ports serve the access on the pins, the access in the input register and the
// walker's candidate. The lookup and a walker claim can each write one sector a
// cycle.
module l2s_bank_tags (
  input  logic              clk,
  input  logic              rst_n,

  // Read ports
  input  logic [7:0]        early_sector,
  output logic              early_dirty,
  output logic [3:0]        early_tag,
  input  logic [7:0]        lookup_sector,
  output logic              lookup_dirty,
  output logic [3:0]        lookup_tag,
  input  logic [7:0]        walker_sector,
  output logic              walker_dirty,
  output logic [3:0]        walker_tag,

  // Lookup write-back
  input  logic              update_enable,
  input  logic [7:0]        update_sector,
  input  logic              update_dirty,
  input  logic [3:0]        update_tag,

  // Walker claim
  input  logic              clear_enable,
  input  logic [7:0]        clear_sector,

  // Whole state for the walker search
  output logic [255:0]      dirty,
  output logic [255:0][3:0] tag
);

  // Read ports
  assign early_dirty = dirty[early_sector];
  assign early_tag = tag[early_sector];
  assign lookup_dirty = dirty[lookup_sector];
  assign lookup_tag = tag[lookup_sector];
  assign walker_dirty = dirty[walker_sector];
  assign walker_tag = tag[walker_sector];

  // Flags
  always_ff @(posedge clk) begin
    for (int s = 0; s < 256; s++) begin
      if (!rst_n) begin
        dirty[s] <= 1'b0;
      end else if (update_enable && update_sector == 8'(s)) begin
        dirty[s] <= update_dirty;
      end else if (clear_enable && clear_sector == 8'(s)) begin
        dirty[s] <= 1'b0;
      end
    end
  end

  // Tags have no reset, because a clean flag makes them meaningless.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 256; s++) begin
      if (update_enable && update_sector == 8'(s)) begin
        tag[s] <= update_tag;
      end
    end
  end

  // Invariants
`ifndef SYNTHESIS
  logic checks_armed;

  l2s_check_start #(.LOW_EDGES(4)) check_start (.clk(clk), .rst_n(rst_n), .armed(checks_armed));

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(update_enable && clear_enable && update_sector == clear_sector));
    end
  end
`endif

endmodule
