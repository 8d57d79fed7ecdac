// Top level of the L2 slice. Eight bank partitions sit on either side of a spine
// that carries the two request ports to the banks, the responses back, the
// writebacks out to memory and the release sequencer. A read taken at edge t is in
// the issue register at t + 1, in the bank from t + 2 to t + 5, and on the response
// port from t + 8, whatever its bank. The core reset is synchronized here and
// registered once more beside each bank.
module l2s_slice (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,
  input  logic         scan_en,
  // Chains 32 to 39 are stitched after synthesis and have no use in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [1:0]   req0_op,
  input  logic [2:0]   req0_bank,
  input  logic [7:0]   req0_sector,
  input  logic         req0_scope,
  input  logic [7:0]   req0_id,
  input  logic [31:0]  req0_be,
  input  logic [255:0] req0_wdata,

  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [1:0]   req1_op,
  input  logic [2:0]   req1_bank,
  input  logic [7:0]   req1_sector,
  input  logic         req1_scope,
  input  logic [7:0]   req1_id,
  input  logic [31:0]  req1_be,
  input  logic [255:0] req1_wdata,

  output logic         rsp0_valid,
  output logic [7:0]   rsp0_id,
  output logic [255:0] rsp0_rdata,

  output logic         rsp1_valid,
  output logic [7:0]   rsp1_id,
  output logic [255:0] rsp1_rdata,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [2:0]   wb_bank,
  output logic [7:0]   wb_sector,
  output logic         wb_scope,
  output logic [2:0]   wb_epoch,
  output logic [31:0]  wb_mask,
  output logic [255:0] wb_data,

  input  logic         wb_ack_valid,
  input  logic [2:0]   wb_ack_bank,
  input  logic         wb_ack_scope,
  input  logic [2:0]   wb_ack_epoch,

  input  logic         rel_valid,
  output logic         rel_ready,
  input  logic         rel_scope,
  output logic         rel_done_valid,
  output logic         rel_done_scope,
  output logic [2:0]   rel_done_epoch,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  logic          core_rst_n;
  logic [7:0]    bank_rst_n;

  logic [1:0]    accept;
  logic [1:0]    pop;
  logic [1:0]    count0;
  logic [1:0]    count1;
  logic [1:0]    head_valid;
  logic [3:0]    head_op;
  logic [5:0]    head_bank;
  logic [15:0]   head_sector;
  logic [1:0]    head_scope;
  logic [5:0]    head_epoch;
  logic [15:0]   head_id;
  logic [63:0]   head_be;
  logic [511:0]  head_wdata;
  logic [3:0]    head_older;
  logic [5:0]    next_bank;

  logic [1:0]    stamp_valid;
  logic [1:0]    stamp_scope;
  logic [5:0]    stamp_epoch;
  logic [1:0]    issue_valid;
  logic [1:0]    issue_scope;
  logic [5:0]    issue_epoch;

  logic [1:0]    count_read;
  logic [1:0]    count_write;
  logic [1:0]    count_fill;
  logic [1:0]    count_evict;
  logic          count_hold;
  logic          count_release;

  logic [7:0]    acc_valid;
  logic [15:0]   acc_op;
  logic [63:0]   acc_sector;
  logic [7:0]    acc_scope;
  logic [23:0]   acc_epoch;
  logic [7:0]    acc_port;
  logic [63:0]   acc_id;
  logic [255:0]  acc_be;
  logic [2047:0] acc_wdata;
  logic [7:0]    hold;
  logic [7:0]    wr_hold;

  logic [7:0]    rd_valid;
  logic [7:0]    rd_port;
  logic [63:0]   rd_id;
  logic [2047:0] rd_data;
  logic [1:0]    rsp_valid;
  logic [15:0]   rsp_id;
  logic [511:0]  rsp_rdata;

  logic [23:0]   wbq_count;
  logic [7:0]    wbq_grant;
  logic [7:0]    wbq_valid;
  logic [63:0]   wbq_sector;
  logic [7:0]    wbq_scope;
  logic [23:0]   wbq_epoch;
  logic [255:0]  wbq_mask;
  logic [2047:0] wbq_data;
  logic [7:0]    ack_valid;
  logic          ack_scope;
  logic [2:0]    ack_epoch;

  logic [15:0]   closed;
  logic [127:0]  epoch_idle;
  logic [5:0]    open_epoch;
  logic [5:0]    oldest_epoch;
  logic [5:0]    closed_count;
  logic [7:0]    ev_split;
  logic [7:0]    ev_walk;
  logic [7:0]    err_ack;
  logic [7:0]    starve_limit;
  logic [63:0]   bank_starve_limit;

  // Core reset
  l2s_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_n       (core_rst_n)
  );

  // Bank resets
  // Every bank has its own copy, kept through synthesis so that it can be
  // placed beside the bank.
  for (genvar b = 0; b < 8; b++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge clk_core) begin
      bank_rst_n[b] <= core_rst_n;
    end
  end

  // Bank starvation limits
  // CONTROL sits at the west end and missed the far banks' 400 ps input budget (-25.7 ps in
  // make-signoff-11), so every bank reads a copy registered beside it. A write reaches the
  // walkers one edge after CONTROL, and in a core reset the copies follow a cycle behind, as
  // the banks' resets do.
  for (genvar b = 0; b < 8; b++) begin : g_bank_starve
    (* keep *)
    always_ff @(posedge clk_core) begin
      bank_starve_limit[8*b +: 8] <= starve_limit;
    end
  end

  // Request ingress
  l2s_ingress #(
    .PORT (0)
  ) u_ingress0 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_valid    (req0_valid),
    .req_ready    (req0_ready),
    .req_op       (req0_op),
    .req_bank     (req0_bank),
    .req_sector   (req0_sector),
    .req_scope    (req0_scope),
    .req_id       (req0_id),
    .req_be       (req0_be),
    .req_wdata    (req0_wdata),
    .open_epoch   (open_epoch),
    .other_accept (accept[1]),
    .other_pop    (pop[1]),
    .other_count  (count1),
    .accept       (accept[0]),
    .count        (count0),
    .pop          (pop[0]),
    .head_valid   (head_valid[0]),
    .head_op      (head_op[1:0]),
    .head_bank    (head_bank[2:0]),
    .head_sector  (head_sector[7:0]),
    .head_scope   (head_scope[0]),
    .head_epoch   (head_epoch[2:0]),
    .head_id      (head_id[7:0]),
    .head_be      (head_be[31:0]),
    .head_wdata   (head_wdata[255:0]),
    .head_older   (head_older[1:0]),
    .next_bank    (next_bank[2:0]),
    .stamp_valid  (stamp_valid[0]),
    .stamp_scope  (stamp_scope[0]),
    .stamp_epoch  (stamp_epoch[2:0]),
    .count_read   (count_read[0]),
    .count_write  (count_write[0]),
    .count_fill   (count_fill[0]),
    .count_evict  (count_evict[0])
  );

  l2s_ingress #(
    .PORT (1)
  ) u_ingress1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_valid    (req1_valid),
    .req_ready    (req1_ready),
    .req_op       (req1_op),
    .req_bank     (req1_bank),
    .req_sector   (req1_sector),
    .req_scope    (req1_scope),
    .req_id       (req1_id),
    .req_be       (req1_be),
    .req_wdata    (req1_wdata),
    .open_epoch   (open_epoch),
    .other_accept (accept[0]),
    .other_pop    (pop[0]),
    .other_count  (count0),
    .accept       (accept[1]),
    .count        (count1),
    .pop          (pop[1]),
    .head_valid   (head_valid[1]),
    .head_op      (head_op[3:2]),
    .head_bank    (head_bank[5:3]),
    .head_sector  (head_sector[15:8]),
    .head_scope   (head_scope[1]),
    .head_epoch   (head_epoch[5:3]),
    .head_id      (head_id[15:8]),
    .head_be      (head_be[63:32]),
    .head_wdata   (head_wdata[511:256]),
    .head_older   (head_older[3:2]),
    .next_bank    (next_bank[5:3]),
    .stamp_valid  (stamp_valid[1]),
    .stamp_scope  (stamp_scope[1]),
    .stamp_epoch  (stamp_epoch[5:3]),
    .count_read   (count_read[1]),
    .count_write  (count_write[1]),
    .count_fill   (count_fill[1]),
    .count_evict  (count_evict[1])
  );

  // Request crossbar
  l2s_issue u_issue (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_op     (head_op),
    .head_bank   (head_bank),
    .head_sector (head_sector),
    .head_scope  (head_scope),
    .head_epoch  (head_epoch),
    .head_id     (head_id),
    .head_be     (head_be),
    .head_wdata  (head_wdata),
    .head_older  (head_older),
    .next_bank   (next_bank),
    .pop         (pop),
    .hold        (hold),
    .wr_hold     (wr_hold),
    .acc_valid   (acc_valid),
    .acc_op      (acc_op),
    .acc_sector  (acc_sector),
    .acc_scope   (acc_scope),
    .acc_epoch   (acc_epoch),
    .acc_port    (acc_port),
    .acc_id      (acc_id),
    .acc_be      (acc_be),
    .acc_wdata   (acc_wdata),
    .issue_valid (issue_valid),
    .issue_scope (issue_scope),
    .issue_epoch (issue_epoch),
    .count_hold  (count_hold)
  );

  // Banks
  l2s_bank u_bank0 (
    .clk_core     (clk_core),
    .rst_n        (bank_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .acc_valid    (acc_valid[0]),
    .acc_op       (acc_op[1:0]),
    .acc_sector   (acc_sector[7:0]),
    .acc_scope    (acc_scope[0]),
    .acc_epoch    (acc_epoch[2:0]),
    .acc_port     (acc_port[0]),
    .acc_id       (acc_id[7:0]),
    .acc_be       (acc_be[31:0]),
    .acc_wdata    (acc_wdata[255:0]),
    .hold         (hold[0]),
    .wr_hold      (wr_hold[0]),
    .rd_valid     (rd_valid[0]),
    .rd_port      (rd_port[0]),
    .rd_id        (rd_id[7:0]),
    .rd_data      (rd_data[255:0]),
    .wbq_count    (wbq_count[2:0]),
    .wbq_grant    (wbq_grant[0]),
    .wbq_valid    (wbq_valid[0]),
    .wbq_sector   (wbq_sector[7:0]),
    .wbq_scope    (wbq_scope[0]),
    .wbq_epoch    (wbq_epoch[2:0]),
    .wbq_mask     (wbq_mask[31:0]),
    .wbq_data     (wbq_data[255:0]),
    .ack_valid    (ack_valid[0]),
    .ack_scope    (ack_scope),
    .ack_epoch    (ack_epoch),
    .closed       (closed),
    .epoch_idle   (epoch_idle[15:0]),
    .ev_split     (ev_split[0]),
    .ev_walk      (ev_walk[0]),
    .err_ack      (err_ack[0]),
    .starve_limit (bank_starve_limit[8*0 +: 8])
  );

  l2s_bank u_bank1 (
    .clk_core     (clk_core),
    .rst_n        (bank_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .acc_valid    (acc_valid[1]),
    .acc_op       (acc_op[3:2]),
    .acc_sector   (acc_sector[15:8]),
    .acc_scope    (acc_scope[1]),
    .acc_epoch    (acc_epoch[5:3]),
    .acc_port     (acc_port[1]),
    .acc_id       (acc_id[15:8]),
    .acc_be       (acc_be[63:32]),
    .acc_wdata    (acc_wdata[511:256]),
    .hold         (hold[1]),
    .wr_hold      (wr_hold[1]),
    .rd_valid     (rd_valid[1]),
    .rd_port      (rd_port[1]),
    .rd_id        (rd_id[15:8]),
    .rd_data      (rd_data[511:256]),
    .wbq_count    (wbq_count[5:3]),
    .wbq_grant    (wbq_grant[1]),
    .wbq_valid    (wbq_valid[1]),
    .wbq_sector   (wbq_sector[15:8]),
    .wbq_scope    (wbq_scope[1]),
    .wbq_epoch    (wbq_epoch[5:3]),
    .wbq_mask     (wbq_mask[63:32]),
    .wbq_data     (wbq_data[511:256]),
    .ack_valid    (ack_valid[1]),
    .ack_scope    (ack_scope),
    .ack_epoch    (ack_epoch),
    .closed       (closed),
    .epoch_idle   (epoch_idle[31:16]),
    .ev_split     (ev_split[1]),
    .ev_walk      (ev_walk[1]),
    .err_ack      (err_ack[1]),
    .starve_limit (bank_starve_limit[8*1 +: 8])
  );

  l2s_bank u_bank2 (
    .clk_core     (clk_core),
    .rst_n        (bank_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .acc_valid    (acc_valid[2]),
    .acc_op       (acc_op[5:4]),
    .acc_sector   (acc_sector[23:16]),
    .acc_scope    (acc_scope[2]),
    .acc_epoch    (acc_epoch[8:6]),
    .acc_port     (acc_port[2]),
    .acc_id       (acc_id[23:16]),
    .acc_be       (acc_be[95:64]),
    .acc_wdata    (acc_wdata[767:512]),
    .hold         (hold[2]),
    .wr_hold      (wr_hold[2]),
    .rd_valid     (rd_valid[2]),
    .rd_port      (rd_port[2]),
    .rd_id        (rd_id[23:16]),
    .rd_data      (rd_data[767:512]),
    .wbq_count    (wbq_count[8:6]),
    .wbq_grant    (wbq_grant[2]),
    .wbq_valid    (wbq_valid[2]),
    .wbq_sector   (wbq_sector[23:16]),
    .wbq_scope    (wbq_scope[2]),
    .wbq_epoch    (wbq_epoch[8:6]),
    .wbq_mask     (wbq_mask[95:64]),
    .wbq_data     (wbq_data[767:512]),
    .ack_valid    (ack_valid[2]),
    .ack_scope    (ack_scope),
    .ack_epoch    (ack_epoch),
    .closed       (closed),
    .epoch_idle   (epoch_idle[47:32]),
    .ev_split     (ev_split[2]),
    .ev_walk      (ev_walk[2]),
    .err_ack      (err_ack[2]),
    .starve_limit (bank_starve_limit[8*2 +: 8])
  );

  l2s_bank u_bank3 (
    .clk_core     (clk_core),
    .rst_n        (bank_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .acc_valid    (acc_valid[3]),
    .acc_op       (acc_op[7:6]),
    .acc_sector   (acc_sector[31:24]),
    .acc_scope    (acc_scope[3]),
    .acc_epoch    (acc_epoch[11:9]),
    .acc_port     (acc_port[3]),
    .acc_id       (acc_id[31:24]),
    .acc_be       (acc_be[127:96]),
    .acc_wdata    (acc_wdata[1023:768]),
    .hold         (hold[3]),
    .wr_hold      (wr_hold[3]),
    .rd_valid     (rd_valid[3]),
    .rd_port      (rd_port[3]),
    .rd_id        (rd_id[31:24]),
    .rd_data      (rd_data[1023:768]),
    .wbq_count    (wbq_count[11:9]),
    .wbq_grant    (wbq_grant[3]),
    .wbq_valid    (wbq_valid[3]),
    .wbq_sector   (wbq_sector[31:24]),
    .wbq_scope    (wbq_scope[3]),
    .wbq_epoch    (wbq_epoch[11:9]),
    .wbq_mask     (wbq_mask[127:96]),
    .wbq_data     (wbq_data[1023:768]),
    .ack_valid    (ack_valid[3]),
    .ack_scope    (ack_scope),
    .ack_epoch    (ack_epoch),
    .closed       (closed),
    .epoch_idle   (epoch_idle[63:48]),
    .ev_split     (ev_split[3]),
    .ev_walk      (ev_walk[3]),
    .err_ack      (err_ack[3]),
    .starve_limit (bank_starve_limit[8*3 +: 8])
  );

  l2s_bank u_bank4 (
    .clk_core     (clk_core),
    .rst_n        (bank_rst_n[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .acc_valid    (acc_valid[4]),
    .acc_op       (acc_op[9:8]),
    .acc_sector   (acc_sector[39:32]),
    .acc_scope    (acc_scope[4]),
    .acc_epoch    (acc_epoch[14:12]),
    .acc_port     (acc_port[4]),
    .acc_id       (acc_id[39:32]),
    .acc_be       (acc_be[159:128]),
    .acc_wdata    (acc_wdata[1279:1024]),
    .hold         (hold[4]),
    .wr_hold      (wr_hold[4]),
    .rd_valid     (rd_valid[4]),
    .rd_port      (rd_port[4]),
    .rd_id        (rd_id[39:32]),
    .rd_data      (rd_data[1279:1024]),
    .wbq_count    (wbq_count[14:12]),
    .wbq_grant    (wbq_grant[4]),
    .wbq_valid    (wbq_valid[4]),
    .wbq_sector   (wbq_sector[39:32]),
    .wbq_scope    (wbq_scope[4]),
    .wbq_epoch    (wbq_epoch[14:12]),
    .wbq_mask     (wbq_mask[159:128]),
    .wbq_data     (wbq_data[1279:1024]),
    .ack_valid    (ack_valid[4]),
    .ack_scope    (ack_scope),
    .ack_epoch    (ack_epoch),
    .closed       (closed),
    .epoch_idle   (epoch_idle[79:64]),
    .ev_split     (ev_split[4]),
    .ev_walk      (ev_walk[4]),
    .err_ack      (err_ack[4]),
    .starve_limit (bank_starve_limit[8*4 +: 8])
  );

  l2s_bank u_bank5 (
    .clk_core     (clk_core),
    .rst_n        (bank_rst_n[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20]),
    .acc_valid    (acc_valid[5]),
    .acc_op       (acc_op[11:10]),
    .acc_sector   (acc_sector[47:40]),
    .acc_scope    (acc_scope[5]),
    .acc_epoch    (acc_epoch[17:15]),
    .acc_port     (acc_port[5]),
    .acc_id       (acc_id[47:40]),
    .acc_be       (acc_be[191:160]),
    .acc_wdata    (acc_wdata[1535:1280]),
    .hold         (hold[5]),
    .wr_hold      (wr_hold[5]),
    .rd_valid     (rd_valid[5]),
    .rd_port      (rd_port[5]),
    .rd_id        (rd_id[47:40]),
    .rd_data      (rd_data[1535:1280]),
    .wbq_count    (wbq_count[17:15]),
    .wbq_grant    (wbq_grant[5]),
    .wbq_valid    (wbq_valid[5]),
    .wbq_sector   (wbq_sector[47:40]),
    .wbq_scope    (wbq_scope[5]),
    .wbq_epoch    (wbq_epoch[17:15]),
    .wbq_mask     (wbq_mask[191:160]),
    .wbq_data     (wbq_data[1535:1280]),
    .ack_valid    (ack_valid[5]),
    .ack_scope    (ack_scope),
    .ack_epoch    (ack_epoch),
    .closed       (closed),
    .epoch_idle   (epoch_idle[95:80]),
    .ev_split     (ev_split[5]),
    .ev_walk      (ev_walk[5]),
    .err_ack      (err_ack[5]),
    .starve_limit (bank_starve_limit[8*5 +: 8])
  );

  l2s_bank u_bank6 (
    .clk_core     (clk_core),
    .rst_n        (bank_rst_n[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24]),
    .acc_valid    (acc_valid[6]),
    .acc_op       (acc_op[13:12]),
    .acc_sector   (acc_sector[55:48]),
    .acc_scope    (acc_scope[6]),
    .acc_epoch    (acc_epoch[20:18]),
    .acc_port     (acc_port[6]),
    .acc_id       (acc_id[55:48]),
    .acc_be       (acc_be[223:192]),
    .acc_wdata    (acc_wdata[1791:1536]),
    .hold         (hold[6]),
    .wr_hold      (wr_hold[6]),
    .rd_valid     (rd_valid[6]),
    .rd_port      (rd_port[6]),
    .rd_id        (rd_id[55:48]),
    .rd_data      (rd_data[1791:1536]),
    .wbq_count    (wbq_count[20:18]),
    .wbq_grant    (wbq_grant[6]),
    .wbq_valid    (wbq_valid[6]),
    .wbq_sector   (wbq_sector[55:48]),
    .wbq_scope    (wbq_scope[6]),
    .wbq_epoch    (wbq_epoch[20:18]),
    .wbq_mask     (wbq_mask[223:192]),
    .wbq_data     (wbq_data[1791:1536]),
    .ack_valid    (ack_valid[6]),
    .ack_scope    (ack_scope),
    .ack_epoch    (ack_epoch),
    .closed       (closed),
    .epoch_idle   (epoch_idle[111:96]),
    .ev_split     (ev_split[6]),
    .ev_walk      (ev_walk[6]),
    .err_ack      (err_ack[6]),
    .starve_limit (bank_starve_limit[8*6 +: 8])
  );

  l2s_bank u_bank7 (
    .clk_core     (clk_core),
    .rst_n        (bank_rst_n[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28]),
    .acc_valid    (acc_valid[7]),
    .acc_op       (acc_op[15:14]),
    .acc_sector   (acc_sector[63:56]),
    .acc_scope    (acc_scope[7]),
    .acc_epoch    (acc_epoch[23:21]),
    .acc_port     (acc_port[7]),
    .acc_id       (acc_id[63:56]),
    .acc_be       (acc_be[255:224]),
    .acc_wdata    (acc_wdata[2047:1792]),
    .hold         (hold[7]),
    .wr_hold      (wr_hold[7]),
    .rd_valid     (rd_valid[7]),
    .rd_port      (rd_port[7]),
    .rd_id        (rd_id[63:56]),
    .rd_data      (rd_data[2047:1792]),
    .wbq_count    (wbq_count[23:21]),
    .wbq_grant    (wbq_grant[7]),
    .wbq_valid    (wbq_valid[7]),
    .wbq_sector   (wbq_sector[63:56]),
    .wbq_scope    (wbq_scope[7]),
    .wbq_epoch    (wbq_epoch[23:21]),
    .wbq_mask     (wbq_mask[255:224]),
    .wbq_data     (wbq_data[2047:1792]),
    .ack_valid    (ack_valid[7]),
    .ack_scope    (ack_scope),
    .ack_epoch    (ack_epoch),
    .closed       (closed),
    .epoch_idle   (epoch_idle[127:112]),
    .ev_split     (ev_split[7]),
    .ev_walk      (ev_walk[7]),
    .err_ack      (err_ack[7]),
    .starve_limit (bank_starve_limit[8*7 +: 8])
  );

  // Response crossbar
  l2s_response_path u_response (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .rd_valid  (rd_valid),
    .rd_port   (rd_port),
    .rd_id     (rd_id),
    .rd_data   (rd_data),
    .rsp_valid (rsp_valid),
    .rsp_id    (rsp_id),
    .rsp_rdata (rsp_rdata)
  );

  assign rsp0_valid = rsp_valid[0];
  assign rsp0_id = rsp_id[7:0];
  assign rsp0_rdata = rsp_rdata[255:0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp1_id = rsp_id[15:8];
  assign rsp1_rdata = rsp_rdata[511:256];

  // Writebacks and acknowledges
  l2s_wb_arbiter u_wb_arbiter (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wbq_count    (wbq_count),
    .wbq_grant    (wbq_grant),
    .wbq_valid    (wbq_valid),
    .wbq_sector   (wbq_sector),
    .wbq_scope    (wbq_scope),
    .wbq_epoch    (wbq_epoch),
    .wbq_mask     (wbq_mask),
    .wbq_data     (wbq_data),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .wb_bank      (wb_bank),
    .wb_sector    (wb_sector),
    .wb_scope     (wb_scope),
    .wb_epoch     (wb_epoch),
    .wb_mask      (wb_mask),
    .wb_data      (wb_data),
    .wb_ack_valid (wb_ack_valid),
    .wb_ack_bank  (wb_ack_bank),
    .wb_ack_scope (wb_ack_scope),
    .wb_ack_epoch (wb_ack_epoch),
    .ack_valid    (ack_valid),
    .ack_scope    (ack_scope),
    .ack_epoch    (ack_epoch)
  );

  // Release sequencer
  l2s_release_seq u_release (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .rel_valid        (rel_valid),
    .rel_scope        (rel_scope),
    .rel_ready        (rel_ready),
    .rel_done_valid   (rel_done_valid),
    .rel_done_scope   (rel_done_scope),
    .rel_done_epoch   (rel_done_epoch),
    .open_epoch       (open_epoch),
    .stamp_valid      (stamp_valid),
    .stamp_scope      (stamp_scope),
    .stamp_epoch      (stamp_epoch),
    .issue_valid      (issue_valid),
    .issue_scope      (issue_scope),
    .issue_epoch      (issue_epoch),
    .epoch_idle       (epoch_idle),
    .closed           (closed),
    .oldest_epoch     (oldest_epoch),
    .closed_count     (closed_count),
    .release_accepted (count_release)
  );

  // Registers
  l2s_registers u_registers (
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .count_read    (count_read),
    .count_write   (count_write),
    .count_fill    (count_fill),
    .count_evict   (count_evict),
    .count_split   (ev_split),
    .count_walk    (ev_walk),
    .count_release (count_release),
    .count_hold    (count_hold),
    .ack_error     (err_ack),
    .open_epoch    (open_epoch),
    .oldest_epoch  (oldest_epoch),
    .closed_count  (closed_count),
    .starve_limit  (starve_limit),
    .scan_en       (scan_en)
  );

  // Scan is stitched after synthesis, so the top chains are open here.
  assign scan_out[39:32] = '0;

  // Checks
`ifndef SYNTHESIS
  logic checks_armed;
  logic [7:0] starve_limit_q;

  l2s_check_start #(.LOW_EDGES(4)) check_start (.clk(clk_core), .rst_n(core_rst_n), .armed(checks_armed));

  always_ff @(posedge clk_core) begin
    starve_limit_q <= starve_limit;
  end

  for (genvar b = 0; b < 8; b++) begin : g_starve_check
    a_starve_copy: assert property (@(posedge clk_core) disable iff (!core_rst_n || !checks_armed)
      bank_starve_limit[8*b +: 8] == starve_limit_q);
  end
`endif

endmodule
