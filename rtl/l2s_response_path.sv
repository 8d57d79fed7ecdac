// Response crossbar from the eight banks to the two response ports. Each bank's
// response is captured beside the bank and merged per port by an AND-OR chain that
// runs along each half of the spine, from the outer banks inwards. The two halves
// meet in a register at the spine centre, which is registered again under the north
// pins. All waiting happens before issue, so at most one bank answers a port in a cycle.
module l2s_response_path (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [7:0]    rd_valid,
  input  logic [7:0]    rd_port,
  input  logic [63:0]   rd_id,
  input  logic [2047:0] rd_data,

  output logic [1:0]    rsp_valid,
  output logic [15:0]   rsp_id,
  output logic [511:0]  rsp_rdata
);

  logic [7:0]         capture_valid;
  logic [7:0]         capture_port;
  logic [7:0]         valid_copy;
  logic [7:0]         port_copy;
  logic [7:0][7:0]    capture_id;
  logic [7:0][255:0]  capture_data;

  logic [1:0]         merge_valid;
  logic [1:0][7:0]    merge_id;
  logic [1:0][255:0]  merge_data;

  logic [1:0]         egress_valid;

  // Capture beside each bank
  // The merge registers' enables and valid bits come from copies of the valid and
  // port bits, because the select of 264 bits beside each bank is a buffer tree, and
  // the enable taken from its far end missed the clock gate's setup in
  // make-signoff-6. Originals and copies are kept, since synthesis would merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
      valid_copy <= '0;
    end else begin
      capture_valid <= rd_valid;
      valid_copy <= rd_valid;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_capture
    logic         gated_clk;
    logic         port_q;
    logic [7:0]   id_q;
    logic [255:0] data_q;

    l2s_clock_gate u_gate (
      .clk       (clk),
      .enable    (rd_valid[b]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      id_q <= rd_id[8*b +: 8];
      data_q <= rd_data[256*b +: 256];
    end

    (* keep *)
    always_ff @(posedge gated_clk) begin
      port_q <= rd_port[b];
      port_copy[b] <= rd_port[b];
    end

    assign capture_port[b] = port_q;
    assign capture_id[b] = id_q;
    assign capture_data[b] = data_q;
  end

  // Merge per port along the spine
  // Stage s of a side takes column s / 2 counted from that side's outer end, north
  // bank first, so the chain steps inwards and one bus crosses the spine between
  // columns.
  for (genvar port = 0; port < 2; port++) begin : g_merge
    logic [7:0]   select;
    logic [7:0]   due;
    logic [7:0]   id;
    logic [255:0] data;
    logic [1:0][263:0] side_merged;
    logic         gated_clk;
    logic [7:0]   id_q;
    logic [255:0] data_q;

    assign select = capture_valid & (port == 1 ? capture_port : ~capture_port);
    assign due = valid_copy & (port == 1 ? port_copy : ~port_copy);

    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int OUTER = side == 0 ? 0 : 3;

      logic [3:0][263:0] chain;

      assign chain[0] = {capture_id[OUTER], capture_data[OUTER]} & {264{select[OUTER]}};

      for (genvar step = 1; step < 4; step++) begin : g_stage
        localparam int COLUMN = side == 0 ? step / 2 : 3 - step / 2;
        localparam int BANK = 4 * (step % 2) + COLUMN;

        l2s_spine_merge #(
          .WIDTH (264)
        ) u_stage (
          .upstream (chain[step-1]),
          .data     ({capture_id[BANK], capture_data[BANK]}),
          .select   (select[BANK]),
          .merged   (chain[step])
        );
      end

      assign side_merged[side] = chain[3];
    end

    assign {id, data} = side_merged[0] | side_merged[1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        merge_valid[port] <= 1'b0;
      end else begin
        merge_valid[port] <= |due;
      end
    end

    l2s_clock_gate u_gate (
      .clk       (clk),
      .enable    (|due),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      id_q <= id;
      data_q <= data;
    end

    assign merge_id[port] = id_q;
    assign merge_data[port] = data_q;

  end

  // Egress under the north pins
  for (genvar port = 0; port < 2; port++) begin : g_egress
    logic         gated_clk;
    logic [7:0]   id_q;
    logic [255:0] data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        egress_valid[port] <= 1'b0;
      end else begin
        egress_valid[port] <= merge_valid[port];
      end
    end

    l2s_clock_gate u_gate (
      .clk       (clk),
      .enable    (merge_valid[port]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      id_q <= merge_id[port];
      data_q <= merge_data[port];
    end

    assign rsp_id[8*port +: 8] = id_q;
    assign rsp_rdata[256*port +: 256] = data_q;
  end

  // The valid bits fall with the reset itself and not an edge later.
  assign rsp_valid = egress_valid & {2{rst_n}};

  // Checks
`ifndef SYNTHESIS
  logic checks_armed;

  l2s_check_start #(.LOW_EDGES(4)) check_start (.clk(clk), .rst_n(rst_n), .armed(checks_armed));

  for (genvar port = 0; port < 2; port++) begin : g_check
    a_one_response: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      (g_merge[port].select & (g_merge[port].select - 8'd1)) == 8'd0);
    a_due_copy: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      g_merge[port].due == g_merge[port].select);
  end
`endif

endmodule
