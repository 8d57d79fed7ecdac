// Snapshot queue of a bank.
// It is a FIFO of DEPTH writeback entries, each on its own gated clock. The
// top pulls entries: a grant sampled at an edge loads the oldest entry into the
// output registers and drops it from the count at that same edge. Entries are
// reserved before they are pushed, so a push never finds the queue full.
module l2s_snapshot_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Push from the data stage
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic [31:0]  push_mask,
  input  logic [7:0]   push_sector,
  input  logic [3:0]   push_tag,

  // Pull link
  output logic [2:0]   count,
  output logic [2:0]   count_pin,
  input  logic         grant,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [31:0]  out_mask,
  output logic [7:0]   out_sector,
  output logic [3:0]   out_tag
);

  localparam int ENTRY_BITS = 256 + 32 + 8 + 4;

  logic [2:0] head;
  logic [2:0] tail;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic       out_clk;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic                  gated_clk;
    logic [ENTRY_BITS-1:0] value;

    l2s_clock_gate gate (
      .clk      (clk),
      .enable   (push && tail == 3'(i)),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= {push_data, push_mask, push_sector, push_tag};
    end

    assign entry[i] = value;
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        tail <= advance(tail);
      end
      if (grant) begin
        head <= advance(head);
      end
      count <= count + 3'(push) - 3'(grant);
    end
  end

  // Pin copy
  // The count crosses the spine in the same cycle, so its pin has a register of its own that
  // drives nothing else and can sit at the pin.
  logic [2:0] count_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_copy <= 3'd0;
    end else begin
      count_copy <= count_copy + 3'(push) - 3'(grant);
    end
  end

  assign count_pin = count_copy;

  // Granted entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= grant;
    end
  end

  l2s_clock_gate out_gate (
    .clk      (clk),
    .enable   (grant),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    {out_data, out_mask, out_sector, out_tag} <= entry[head];
  end

  // Invariants
`ifndef SYNTHESIS
  logic checks_armed;

  l2s_check_start #(.LOW_EDGES(4)) check_start (.clk(clk), .rst_n(rst_n), .armed(checks_armed));

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(push && count >= 3'(DEPTH)));
      assert (!(grant && count == 3'd0));
      assert (count_copy == count);
    end
  end
`endif

endmodule
