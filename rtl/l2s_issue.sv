// Request crossbar from the two ingress heads to the issue register beside each
// bank. A head issues unless the other port holds an older request to the same
// bank, or its bank raised hold (or wr_hold, for a write or evict). The choice of
// port for each bank depends only on the ingress registers, so hold and wr_hold
// reach just the valid bit of the issue register and the ingress pops.
module l2s_issue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [1:0]    head_valid,
  input  logic [3:0]    head_op,
  input  logic [5:0]    head_bank,
  input  logic [15:0]   head_sector,
  input  logic [1:0]    head_scope,
  input  logic [5:0]    head_epoch,
  input  logic [15:0]   head_id,
  input  logic [63:0]   head_be,
  input  logic [511:0]  head_wdata,
  input  logic [3:0]    head_older,
  input  logic [5:0]    next_bank,
  output logic [1:0]    pop,

  input  logic [7:0]    hold,
  input  logic [7:0]    wr_hold,

  output logic [7:0]    acc_valid,
  output logic [15:0]   acc_op,
  output logic [63:0]   acc_sector,
  output logic [7:0]    acc_scope,
  output logic [23:0]   acc_epoch,
  output logic [7:0]    acc_port,
  output logic [63:0]   acc_id,
  output logic [255:0]  acc_be,
  output logic [2047:0] acc_wdata,

  output logic [1:0]    issue_valid,
  output logic [1:0]    issue_scope,
  output logic [5:0]    issue_epoch,

  output logic          count_hold
);

  localparam logic [1:0] OP_WRITE = 2'd1;

  logic [1:0]      candidate;
  logic [1:0]      order_wait;
  logic [1:0]      bank_wait;
  logic [1:0][7:0] target;

  // Issue decision per port
  for (genvar port = 0; port < 2; port++) begin : g_port
    localparam int OTHER = 1 - port;

    logic [1:0] op;
    logic       write_or_evict;
    logic [2:0] bank;
    logic [1:0] older;

    assign op = head_op[2*port +: 2];
    assign write_or_evict = op[0];
    assign bank = head_bank[3*port +: 3];
    assign older = head_older[2*port +: 2];

    // The other port's entries are in acceptance order, so an older count of
    // one means its head is older and two means its second entry is as well.
    assign order_wait[port] = (older != 2'd0 && head_bank[3*OTHER +: 3] == bank)
                            || (older == 2'd2 && next_bank[3*OTHER +: 3] == bank);
    assign candidate[port] = head_valid[port] & ~order_wait[port];
    assign bank_wait[port] = hold[bank] | (write_or_evict & wr_hold[bank]);
    assign pop[port] = candidate[port] & ~bank_wait[port];

    for (genvar b = 0; b < 8; b++) begin : g_target
      assign target[port][b] = candidate[port] && bank == b;
    end

    assign issue_valid[port] = pop[port] && op == OP_WRITE;
    assign issue_scope[port] = head_scope[port];
    assign issue_epoch[3*port +: 3] = head_epoch[3*port +: 3];
  end

  // Hold cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_hold <= 1'b0;
    end else begin
      count_hold <= |(candidate & bank_wait);
    end
  end

  // Issue register beside each bank
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic         load;
    logic         from_port0;
    logic         from_port1;
    logic [1:0]   op;
    logic         write_or_evict;
    logic         gated_clk;
    logic [1:0]   op_q;
    logic         port_q;
    logic [7:0]   sector_q;
    logic         scope_q;
    logic [2:0]   epoch_q;
    logic [7:0]   id_q;
    logic [31:0]  be_q;
    logic [255:0] wdata_q;

    // Order keeps the two candidates of one bank apart, so at most one target bit is set.
    assign load = target[0][b] | target[1][b];
    assign from_port0 = target[0][b];
    assign from_port1 = target[1][b];
    assign op = from_port1 ? head_op[3:2] : head_op[1:0];
    assign write_or_evict = op[0];

    // The valid bit needs only this bank's hold and wr_hold, so that path stays
    // beside the bank. The pops are the only use of hold at the spine centre.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        acc_valid[b] <= 1'b0;
      end else begin
        acc_valid[b] <= load & ~hold[b] & ~(write_or_evict & wr_hold[b]);
      end
    end

    l2s_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // The fields load whenever a head targets the bank, also in a cycle that
    // then waits on hold, and acc_valid alone says whether they were issued.
    always_ff @(posedge gated_clk) begin
      op_q <= op;
      port_q <= from_port1;
      sector_q <= (head_sector[7:0] & {8{from_port0}}) | (head_sector[15:8] & {8{from_port1}});
      scope_q <= (head_scope[0] & from_port0) | (head_scope[1] & from_port1);
      epoch_q <= (head_epoch[2:0] & {3{from_port0}}) | (head_epoch[5:3] & {3{from_port1}});
      id_q <= (head_id[7:0] & {8{from_port0}}) | (head_id[15:8] & {8{from_port1}});
      be_q <= (head_be[31:0] & {32{from_port0}}) | (head_be[63:32] & {32{from_port1}});
      wdata_q <= (head_wdata[255:0] & {256{from_port0}}) | (head_wdata[511:256] & {256{from_port1}});
    end

    assign acc_op[2*b +: 2] = op_q;
    assign acc_port[b] = port_q;
    assign acc_sector[8*b +: 8] = sector_q;
    assign acc_scope[b] = scope_q;
    assign acc_epoch[3*b +: 3] = epoch_q;
    assign acc_id[8*b +: 8] = id_q;
    assign acc_be[32*b +: 32] = be_q;
    assign acc_wdata[256*b +: 256] = wdata_q;
  end

  // Checks
`ifndef SYNTHESIS
  logic checks_armed;

  l2s_check_start #(.LOW_EDGES(4)) check_start (.clk(clk), .rst_n(rst_n), .armed(checks_armed));

  a_one_port_per_bank: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (target[0] & target[1]) == 8'd0);
`endif

endmodule
