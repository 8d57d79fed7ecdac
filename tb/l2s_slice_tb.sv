`timescale 1ns/1ps

// Self-checking testbench of l2s_slice.
// Every task is inlined by Verilator where it is called, so loops are kept rolled and
// long procedures run in one service process each, to keep the build short.
module l2s_slice_tb;
  import l2s_tb_pkg::*;

  // run setup
  real period_ns = 0.9434;
  real fabric_period_ns = 2.5;
  string test_name = "";
  string case_name = "random_a";
  int unsigned seed = 1;
  int trace_bank = -1;
  int trace_sector = -1;
  longint watchdog_edges = 20000;
  bit started = 1'b0;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  // request and response ports
  logic req_valid [2];
  logic req_ready [2];
  logic [1:0] req_op [2];
  logic [2:0] req_bank [2];
  logic [7:0] req_sector [2];
  logic req_scope [2];
  logic [7:0] req_id [2];
  logic [31:0] req_be [2];
  logic [255:0] req_wdata [2];
  logic rsp_valid [2];
  logic [7:0] rsp_id [2];
  logic [255:0] rsp_rdata [2];

  // writeback and acknowledge ports
  logic wb_valid;
  logic wb_ready;
  logic [2:0] wb_bank;
  logic [7:0] wb_sector;
  logic wb_scope;
  logic [2:0] wb_epoch;
  logic [31:0] wb_mask;
  logic [255:0] wb_data;
  logic wb_ack_valid;
  logic [2:0] wb_ack_bank;
  logic wb_ack_scope;
  logic [2:0] wb_ack_epoch;

  // release ports
  logic rel_valid;
  logic rel_ready;
  logic rel_scope;
  logic rel_done_valid;
  logic rel_done_scope;
  logic [2:0] rel_done_epoch;

  // register port
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  l2s_slice dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_op(req_op[0]),
    .req0_bank(req_bank[0]),
    .req0_sector(req_sector[0]),
    .req0_scope(req_scope[0]),
    .req0_id(req_id[0]),
    .req0_be(req_be[0]),
    .req0_wdata(req_wdata[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_op(req_op[1]),
    .req1_bank(req_bank[1]),
    .req1_sector(req_sector[1]),
    .req1_scope(req_scope[1]),
    .req1_id(req_id[1]),
    .req1_be(req_be[1]),
    .req1_wdata(req_wdata[1]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_id(rsp_id[0]),
    .rsp0_rdata(rsp_rdata[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_id(rsp_id[1]),
    .rsp1_rdata(rsp_rdata[1]),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_bank(wb_bank),
    .wb_sector(wb_sector),
    .wb_scope(wb_scope),
    .wb_epoch(wb_epoch),
    .wb_mask(wb_mask),
    .wb_data(wb_data),
    .wb_ack_valid(wb_ack_valid),
    .wb_ack_bank(wb_ack_bank),
    .wb_ack_scope(wb_ack_scope),
    .wb_ack_epoch(wb_ack_epoch),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_scope(rel_scope),
    .rel_done_valid(rel_done_valid),
    .rel_done_scope(rel_done_scope),
    .rel_done_epoch(rel_done_epoch),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state

  int errors = 0;
  longint edge_count = 0;
  longint sample_edge = 0;
  event sampled;

  // request drivers
  queued_t port_queue [2][$];
  bit present_valid [2];
  queued_t present [2];
  int gap_left [2];
  int submitted [2];
  int accepted [2];
  longint accept_edge [2][int];
  int latency_of [2][int];
  logic [255:0] response_data_of [2][int];
  int outstanding [2];
  longint accepted_bytes = 0;
  int generated_responses_checked = 0;

  // release driver
  release_request_t release_queue [$];
  bit release_present = 1'b0;
  logic release_present_scope = 1'b0;
  int release_wait_left = -1;
  int releases_submitted = 0;
  int releases_accepted = 0;
  longint release_accept_edge [int];
  int completions = 0;
  longint completion_edge [int];
  logic [3:0] completion_tag [int];

  // memory side
  int wb_ready_percent = 100;
  int ack_delay_min = 1;
  int ack_delay_max = 8;
  bit ack_hold = 1'b0;
  // bank whose acknowledges memory keeps back, or -1
  int held_ack_bank = -1;
  bit ack_shuffle = 1'b1;
  ack_t ack_list [$];
  bit ack_present = 1'b0;
  ack_t ack_driven;
  ack_t stray_acks [$];
  // acknowledges driven at a chosen edge (due), ahead of the others
  ack_t timed_acks [$];
  logic [7:0] memory_data [BANKS][SECTORS][SECTOR_BYTES];
  int wb_transfers = 0;
  int wb_transfers_since_reset = 0;
  int wb_unacked_peak = 0;
  longint wb_edges [$];
  int wb_bank_of [$];
  logic [7:0] wb_sector_of [$];
  logic [3:0] wb_tag_of [$];
  logic [31:0] wb_mask_of [$];
  logic [255:0] wb_data_of [$];
  longint last_ack_edge [BANKS][16];

  // reset tracking
  bit core_in_reset = 1'b1;
  longint core_fall_edge = 1;
  longint core_rise_edge = 64'd1 << 40;
  bit ready_seen [3];
  bit ready_check_open = 1'b0;
  longint first_ready_edge [2];
  longint first_rel_ready_edge = -1;
  int ready_checks = 0;

  // Scoreboard state

  logic [7:0] shadow_data [BANKS][SECTORS][SECTOR_BYTES];
  bit shadow_known [BANKS][SECTORS][SECTOR_BYTES];
  logic [7:0] written_data [BANKS][SECTORS][SECTOR_BYTES];
  bit written [BANKS][SECTORS][SECTOR_BYTES];
  logic [31:0] certain_mask [BANKS][SECTORS];
  logic [31:0] maybe_mask [BANKS][SECTORS];
  logic [3:0] sector_tag [BANKS][SECTORS];
  int last_wb_serial [BANKS][SECTORS];
  longint last_touch_edge [BANKS][SECTORS];

  // tag + 1 of a sector left dirty with an empty mask by a split, else 0
  logic [4:0] empty_dirty_tag [BANKS][SECTORS];

  // bytes owed to memory: per bank, sector, tag and byte, the values written in order
  longint owed [int][$];
  int owed_keys [16];

  expected_t expected [2][$];
  release_t release_fifo [$];
  longint release_edges [2][$];
  int closed_pending [2];
  bit tag_closed [16];
  int unacked_tag [16];
  int unacked_bank_tag [BANKS][16];
  int unacked_total = 0;
  int write_serial = 0;

  // counts since the last core reset
  int count_reads = 0;
  int count_writes = 0;
  int count_fills = 0;
  int count_evicts = 0;
  int count_releases = 0;

  // generated case files
  bit use_case_files = 1'b0;
  case_response_t case_responses [2][$];

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL edge %0d (%0.1f ns): %s", sample_edge, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("note edge %0d: %s", sample_edge, message);
  endfunction

  function automatic void case_result(string name, int errors_before, string detail);
    $display("CASE %s: %s, %s", name, (errors == errors_before) ? "pass" : "fail", detail);
  endfunction

  function automatic void figure(string name, string value);
    $display("FIGURE %s %s", name, value);
  endfunction

  task automatic finish_run();
    note($sformatf("readiness checked after %0d core resets", ready_checks));
    figure("cycles", $sformatf("%0d", edge_count));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // Helpers

  function automatic int key_of(int bank, int sector, int tag, int byte_index);
    return (((bank * SECTORS + sector) * 16 + tag) * SECTOR_BYTES) + byte_index;
  endfunction

  function automatic int stamp_epoch(int scope, longint now);
    int count = release_edges[scope].size();
    /* verilator unroll_disable */
    for (int i = release_edges[scope].size() - 1; i >= 0 && i >= release_edges[scope].size() - 3; i--) begin
      if (release_edges[scope][i] > now - 2)
        count--;
    end
    return count % EPOCHS;
  endfunction

  function automatic int open_epoch(int scope);
    return release_edges[scope].size() % EPOCHS;
  endfunction

  function automatic logic [31:0] known_mask(int bank, int sector);
    logic [31:0] mask = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < SECTOR_BYTES; i++)
      mask[i] = shadow_known[bank][sector][i];
    return mask;
  endfunction

  function automatic logic [255:0] shadow_sector(int bank, int sector);
    logic [255:0] data = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < SECTOR_BYTES; i++)
      data[8*i +: 8] = shadow_data[bank][sector][i];
    return data;
  endfunction

  function automatic string tag_name(int tag);
    return $sformatf("scope %0d epoch %0d", tag >> 3, tag & 7);
  endfunction

  // Write data whose bytes differ from the last values written to each byte, so
  // that a writeback can be matched to the write that it carries.
  localparam int RECENT = 24;
  logic [7:0] recent_values [BANKS][SECTORS][SECTOR_BYTES][RECENT];
  logic [4:0] recent_next [BANKS][SECTORS];

  function automatic logic [255:0] fresh_data(int bank, int sector);
    logic [255:0] data;
    int slot = recent_next[bank][sector];
    /* verilator unroll_disable */
    for (int i = 0; i < SECTOR_BYTES; i++) begin
      logic [7:0] value;
      bit used;
      do begin
        value = 8'($urandom);
        used = 1'b0;
        /* verilator unroll_disable */
        for (int k = 0; k < RECENT; k++)
          if (recent_values[bank][sector][i][k] == value)
            used = 1'b1;
      end while (used);
      recent_values[bank][sector][i][slot] = value;
      data[8*i +: 8] = value;
    end
    recent_next[bank][sector] = 5'((slot + 1) % RECENT);
    return data;
  endfunction

  function automatic logic [31:0] random_be();
    case ($urandom_range(3, 0))
      0: return 32'hFFFF_FFFF;
      1: begin
        int low = $urandom_range(31, 0);
        int high = $urandom_range(31, low);
        logic [31:0] mask = '0;
        /* verilator unroll_disable */
        for (int i = low; i <= high; i++)
          mask[i] = 1'b1;
        return mask;
      end
      default: begin
        logic [31:0] mask;
        do mask = $urandom; while (mask == 0);
        return mask;
      end
    endcase
  endfunction

  // Stimulus interface for the tests

  function automatic int send(int port, logic [1:0] op, int bank, int sector, logic scope,
                              logic [31:0] be, logic [255:0] data, int gap = 0, bit sync = 1'b0,
                              int id = -1);
    queued_t entry;
    entry.request.gap = 8'(gap);
    entry.request.sync = sync;
    entry.request.op = op;
    entry.request.bank = 3'(bank);
    entry.request.sector = 8'(sector);
    entry.request.scope = scope;
    entry.request.id = (id < 0) ? 8'(submitted[port]) : 8'(id);
    entry.request.be = be;
    entry.request.wdata = data;
    entry.index = submitted[port];
    submitted[port]++;
    port_queue[port].push_back(entry);
    return entry.index;
  endfunction

  function automatic int read(int port, int bank, int sector, int gap = 0);
    return send(port, OP_READ, bank, sector, 1'b0, '0, '0, gap);
  endfunction

  function automatic int write(int port, int bank, int sector, logic scope, logic [31:0] be, int gap = 0);
    return send(port, OP_WRITE, bank, sector, scope, be, fresh_data(bank, sector), gap);
  endfunction

  function automatic int fill(int port, int bank, int sector, logic [31:0] be, int gap = 0);
    return send(port, OP_FILL, bank, sector, 1'b0, be, fresh_data(bank, sector), gap);
  endfunction

  function automatic int evict(int port, int bank, int sector, int gap = 0);
    return send(port, OP_EVICT, bank, sector, 1'b0, '0, '0, gap);
  endfunction

  function automatic int release_scope(logic scope, int wait_cycles = 0, bit final_release = 1'b0);
    release_request_t entry;
    entry.scope = scope;
    entry.wait_cycles = wait_cycles;
    entry.final_release = final_release;
    release_queue.push_back(entry);
    releases_submitted++;
    return releases_submitted - 1;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(sampled);
  endtask

  function automatic bit ports_idle();
    return port_queue[0].size() == 0 && port_queue[1].size() == 0 && !present_valid[0] && !present_valid[1]
           && expected[0].size() == 0 && expected[1].size() == 0;
  endfunction

  task automatic wait_accepted(int port, int index, int limit = 2000);
    int waited = 0;
    while (!accept_edge[port].exists(index)) begin
      @(sampled);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d request %0d not accepted within %0d cycles", port, index, limit));
        return;
      end
    end
  endtask

  task automatic wait_response(int port, int index, int limit = 2000);
    int waited = 0;
    while (!latency_of[port].exists(index)) begin
      @(sampled);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d request %0d got no response within %0d cycles", port, index, limit));
        return;
      end
    end
  endtask

  task automatic do_settle(int limit);
    int waited = 0;
    while (!ports_idle() || release_queue.size() != 0 || release_present) begin
      @(sampled);
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests not served within %0d cycles (queued %0d/%0d, expected %0d/%0d)", limit,
                       port_queue[0].size(), port_queue[1].size(), expected[0].size(), expected[1].size()));
        return;
      end
    end
    cycles(4);
  endtask

  task automatic do_wait_completions(int limit);
    int waited = 0;
    while (release_fifo.size() != 0 || release_queue.size() != 0 || release_present) begin
      @(sampled);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d releases not completed within %0d cycles", release_fifo.size(), limit));
        return;
      end
    end
  endtask

  task automatic do_drain(int limit);
    int waited = 0;
    do_settle(limit);
    do_wait_completions(limit);
    while (ack_list.size() != 0 || ack_present || unacked_total != 0) begin
      @(sampled);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d writebacks not acknowledged within %0d cycles", unacked_total, limit));
        return;
      end
    end
    cycles(4);
  endtask

  // release both scopes and wait until everything written has reached memory
  task automatic do_flush_all(int limit);
    do_settle(limit);
    void'(release_scope(1'b0));
    void'(release_scope(1'b1));
    do_drain(limit);
    check_memory();
  endtask

  // Long waits and checks run in one process, so that their code exists once.
  int helper_command = -1;
  int helper_limit = 0;

  task automatic helper(int command, int limit);
    wait (helper_command < 0);
    helper_limit = limit;
    helper_command = command;
    wait (helper_command < 0);
  endtask

  task automatic settle(int limit = 3000);
    helper(0, limit);
  endtask

  task automatic wait_completions(int limit = 4000);
    helper(1, limit);
  endtask

  task automatic drain(int limit = 4000);
    helper(2, limit);
  endtask

  task automatic flush_all(int limit = 6000);
    helper(3, limit);
  endtask

  initial begin
    forever begin
      wait (helper_command >= 0);
      case (helper_command)
        0: do_settle(helper_limit);
        1: do_wait_completions(helper_limit);
        2: do_drain(helper_limit);
        default: do_flush_all(helper_limit);
      endcase
      helper_command = -1;
    end
  end

  function automatic void check_memory();
    int mismatches = 0;
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SECTORS; s++)
        for (int i = 0; i < SECTOR_BYTES; i++)
          if (written[b][s][i] && memory_data[b][s][i] !== written_data[b][s][i]) begin
            mismatches++;
            if (mismatches <= 4)
              fail($sformatf("memory bank %0d sector %0d byte %0d holds %02x, last write was %02x", b, s, i,
                             memory_data[b][s][i], written_data[b][s][i]));
          end
    /* verilator unroll_disable */
    for (int t = 0; t < 16; t++)
      if (owed_keys[t] != 0)
        fail($sformatf("%0d bytes still owed under %s after the drain", owed_keys[t], tag_name(t)));
  endfunction

  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_bank=%d", trace_bank));
    void'($value$plusargs("trace_sector=%d", trace_sector));
    void'($urandom(seed));
    started = 1'b1;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (started);
    #0.3;
    forever #(fabric_period_ns / 2.0) clk_fabric = ~clk_fabric;
  end

  // Core-clock driver and monitor

  initial begin
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      req_valid[p] = 1'b0;
      req_op[p] = '0;
      req_bank[p] = '0;
      req_sector[p] = '0;
      req_scope[p] = 1'b0;
      req_id[p] = '0;
      req_be[p] = '0;
      req_wdata[p] = '0;
      gap_left[p] = -1;
      present_valid[p] = 1'b0;
      first_ready_edge[p] = -1;
    end
    submitted = '{default: 0};
    accepted = '{default: 0};
    outstanding = '{default: 0};
    ready_seen = '{default: 1'b0};
    owed_keys = '{default: 0};
    tag_closed = '{default: 1'b0};
    unacked_tag = '{default: 0};
    closed_pending = '{default: 0};
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++) begin
      unacked_bank_tag[b] = '{default: 0};
      last_ack_edge[b] = '{default: -1};
    end
    wb_ready = 1'b0;
    wb_ack_valid = 1'b0;
    wb_ack_bank = '0;
    wb_ack_scope = 1'b0;
    wb_ack_epoch = '0;
    rel_valid = 1'b0;
    rel_scope = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SECTORS; s++) begin
        certain_mask[b][s] = '0;
        maybe_mask[b][s] = '0;
        sector_tag[b][s] = '0;
        last_wb_serial[b][s] = -1;
        last_touch_edge[b][s] = -100;
        empty_dirty_tag[b][s] = '0;
        recent_next[b][s] = '0;
        /* verilator unroll_disable */
        for (int i = 0; i < SECTOR_BYTES; i++) begin
          shadow_known[b][s][i] = 1'b0;
          written[b][s][i] = 1'b0;
          shadow_data[b][s][i] = '0;
          memory_data[b][s][i] = '0;
          /* verilator unroll_disable */
          for (int k = 0; k < RECENT; k++)
            recent_values[b][s][i][k] = 8'(k);
        end
      end
    wait (started);
    forever begin
      @(posedge clk_core);
      edge_count++;
      #(period_ns * 0.1);
      apply_inputs();
      #(period_ns * 0.78);
      sample_edge = edge_count + 1;
      score(sample_edge);
      plan(sample_edge);
      if (errors >= 20 || sample_edge > watchdog_edges) begin
        if (sample_edge > watchdog_edges)
          fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_edges));
        finish_run();
      end
      -> sampled;
    end
  end

  task automatic apply_inputs();
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      req_valid[p] = present_valid[p];
      if (present_valid[p]) begin
        req_op[p] = present[p].request.op;
        req_bank[p] = present[p].request.bank;
        req_sector[p] = present[p].request.sector;
        req_scope[p] = present[p].request.scope;
        req_id[p] = present[p].request.id;
        req_be[p] = present[p].request.be;
        req_wdata[p] = present[p].request.wdata;
      end
    end
    rel_valid = release_present;
    rel_scope = release_present_scope;
    wb_ready = ($urandom_range(99, 0) < wb_ready_percent);
    wb_ack_valid = ack_present;
    if (ack_present) begin
      wb_ack_bank = ack_driven.bank;
      wb_ack_scope = ack_driven.scope;
      wb_ack_epoch = ack_driven.epoch;
    end
  endtask

  // Scoreboard, one call per rising edge of clk_core, with the values that edge samples

  task automatic score(longint now);
    bit take_request [2];
    bit take_release;
    bit take_writeback;

    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++)
      take_request[p] = req_valid[p] && req_ready[p];
    take_release = rel_valid && rel_ready;
    take_writeback = wb_valid && wb_ready;

    // reset window
    if (core_in_reset && rst_core_n && now >= core_rise_edge + 3) begin
      core_in_reset = 1'b0;
      ready_check_open = 1'b1;
      ready_seen = '{default: 1'b0};
      first_ready_edge = '{default: -1};
      first_rel_ready_edge = -1;
    end

    if (core_in_reset) begin
      bit quiet = (now >= core_fall_edge + 4) && (!rst_core_n || now <= core_rise_edge + 2);
      if (quiet) begin
        if (req_ready[0] || req_ready[1])
          fail("req_ready high during core reset");
        if (rel_ready)
          fail("rel_ready high during core reset");
        if (wb_valid)
          fail("wb_valid high during core reset");
        if (rsp_valid[0] || rsp_valid[1])
          fail("rsp_valid high during core reset");
        if (rel_done_valid)
          fail("rel_done_valid high during core reset");
      end
      /* verilator unroll_disable */
      for (int p = 0; p < 2; p++)
        if (take_request[p]) begin
          lose_request(present[p].request, now);
          driver_accepted(p, now);
        end
      if (take_release && quiet)
        fail("release taken during core reset");
      if (take_release) begin
        release_present = 1'b0;
        releases_accepted++;
        release_accept_edge[releases_accepted - 1] = now;
      end
      if (take_writeback)
        apply_to_memory();
      if (ack_present) begin
        ack_present = 1'b0;
      end
      return;
    end

    // readiness after reset
    if (ready_check_open) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 2; p++)
        if (req_ready[p]) begin
          ready_seen[p] = 1'b1;
          if (first_ready_edge[p] < 0)
            first_ready_edge[p] = now;
        end
      if (rel_ready) begin
        ready_seen[2] = 1'b1;
        if (first_rel_ready_edge < 0)
          first_rel_ready_edge = now;
      end
      if (now >= core_rise_edge + 7) begin
        if (!ready_seen[0] || !ready_seen[1] || !ready_seen[2])
          fail($sformatf("ready not high within eight edges of rst_core_n rising (req0 %0d req1 %0d rel %0d)",
                         ready_seen[0], ready_seen[1], ready_seen[2]));
        else if (first_ready_edge[1] != first_ready_edge[0] || first_rel_ready_edge != first_ready_edge[0] + 1)
          fail($sformatf("readiness after rst_core_n rose before edge %0d: req0_ready rose at edge %0d, req1_ready at %0d and rel_ready at %0d, expected both request ports at one edge and rel_ready one edge later",
                         core_rise_edge, first_ready_edge[0], first_ready_edge[1], first_rel_ready_edge));
        ready_checks++;
        ready_check_open = 1'b0;
      end
    end

    if (rel_done_valid)
      take_completion(now);
    if (ack_present) begin
      take_ack();
      ack_present = 1'b0;
    end
    if (take_writeback)
      take_writeback_transfer(now);
    if (take_release)
      take_release_transfer(now);
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++)
      if (take_request[p]) begin
        take_request_transfer(p, present[p].request, present[p].index, now);
        driver_accepted(p, now);
      end
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++)
      if (rsp_valid[p])
        take_response(p, now);
  endtask

  task automatic driver_accepted(int port, longint now);
    accept_edge[port][present[port].index] = now;
    accepted[port]++;
    accepted_bytes += SECTOR_BYTES;
    present_valid[port] = 1'b0;
  endtask

  // a request taken while the core side may be entering reset: its effect is unknown
  task automatic lose_request(request_t request, longint now);
    if (request.op == OP_WRITE || request.op == OP_FILL)
      for (int i = 0; i < SECTOR_BYTES; i++)
        if (request.be[i])
          shadow_known[request.bank][request.sector][i] = 1'b0;
  endtask

  task automatic take_request_transfer(int port, request_t request, int index, longint now);
    int bank = request.bank;
    int sector = request.sector;
    if (bank == trace_bank && sector == trace_sector)
      $display("trace edge %0d: port %0d op %0d scope %0d stamp %0d be %08x data %064x certain %08x maybe %08x tag %02x",
               now, port, request.op, request.scope, stamp_epoch(request.scope, now), request.be, request.wdata,
               certain_mask[bank][sector], maybe_mask[bank][sector], sector_tag[bank][sector]);
    last_touch_edge[bank][sector] = now;

    if (first_ready_edge[port] >= 0 && now == first_ready_edge[port])
      note($sformatf("port %0d request taken in the first ready cycle after reset", port));

    case (request.op)
      OP_READ, OP_EVICT: begin
        expected_t entry;
        entry.id = request.id;
        entry.data = shadow_sector(bank, sector);
        entry.known = known_mask(bank, sector);
        entry.accepted = now;
        entry.index = index;
        entry.from_file = 1'b0;
        if (use_case_files) begin
          if (case_responses[port].size() == 0) begin
            fail($sformatf("port %0d read or evict beyond the generated responses", port));
          end else begin
            case_response_t line = case_responses[port].pop_front();
            entry.from_file = 1'b1;
            entry.file_data = line.data;
            entry.file_known = line.known;
            if (line.id != request.id)
              fail($sformatf("port %0d generated response id %02x for request id %02x", port, line.id, request.id));
            /* verilator unroll_disable */
            for (int i = 0; i < SECTOR_BYTES; i++)
              if (line.known[i] && entry.known[i] && line.data[8*i +: 8] !== entry.data[8*i +: 8])
                fail($sformatf("bench and Python model disagree on bank %0d sector %0d byte %0d (%02x, %02x)",
                               bank, sector, i, entry.data[8*i +: 8], line.data[8*i +: 8]));
          end
        end
        expected[port].push_back(entry);
        outstanding[port]++;
        if (request.op == OP_READ) begin
          count_reads++;
        end else begin
          count_evicts++;
          certain_mask[bank][sector] = '0;
          maybe_mask[bank][sector] = '0;
        end
      end

      OP_WRITE: begin
        int tag = {request.scope, 3'(stamp_epoch(request.scope, now))};
        bit closed = tag_closed[tag];
        count_writes++;
        write_serial++;
        if (request.be == 0 && (certain_mask[bank][sector] | maybe_mask[bank][sector]) != 0
            && sector_tag[bank][sector] != 4'(tag))
          empty_dirty_tag[bank][sector] = 5'(tag + 1);
        else if (request.be != 0 && empty_dirty_tag[bank][sector] == 5'(tag + 1))
          empty_dirty_tag[bank][sector] = '0;
        if ((certain_mask[bank][sector] | maybe_mask[bank][sector]) != 0 && sector_tag[bank][sector] != 4'(tag)) begin
          certain_mask[bank][sector] = '0;
          maybe_mask[bank][sector] = '0;
        end
        if ((certain_mask[bank][sector] | maybe_mask[bank][sector]) == 0)
          sector_tag[bank][sector] = 4'(tag);
        /* verilator unroll_disable */
        for (int i = 0; i < SECTOR_BYTES; i++) begin
          if (request.be[i]) begin
            logic [7:0] value = request.wdata[8*i +: 8];
            int key = key_of(bank, sector, tag, i);
            longint entry = (longint'(write_serial) << 8) | longint'(value);
            // Every value is kept until a writeback carries it or a newer one, because an
            // accepted write may wait at issue while the walker takes the sector.
            if (!owed.exists(key) || owed[key].size() == 0)
              owed_keys[tag]++;
            owed[key].push_back(entry);
            shadow_data[bank][sector][i] = value;
            shadow_known[bank][sector][i] = 1'b1;
            written_data[bank][sector][i] = value;
            written[bank][sector][i] = 1'b1;
          end
        end
        if (closed) begin
          maybe_mask[bank][sector] |= request.be;
          certain_mask[bank][sector] &= ~request.be;
        end else begin
          certain_mask[bank][sector] |= request.be;
        end
      end

      OP_FILL: begin
        count_fills++;
        /* verilator unroll_disable */
        for (int i = 0; i < SECTOR_BYTES; i++) begin
          if (request.be[i]) begin
            if (maybe_mask[bank][sector][i]) begin
              shadow_known[bank][sector][i] = 1'b0;
            end else if (!certain_mask[bank][sector][i]) begin
              shadow_data[bank][sector][i] = request.wdata[8*i +: 8];
              shadow_known[bank][sector][i] = 1'b1;
            end
          end
        end
      end
    endcase
  endtask

  task automatic take_response(int port, longint now);
    expected_t entry;
    if (expected[port].size() == 0) begin
      fail($sformatf("port %0d response id %02x with no read or evict outstanding", port, rsp_id[port]));
      return;
    end
    entry = expected[port].pop_front();
    outstanding[port]--;
    if (entry.from_file)
      generated_responses_checked++;
    latency_of[port][entry.index] = int'(now - entry.accepted);
    response_data_of[port][entry.index] = rsp_rdata[port];
    if (rsp_id[port] !== entry.id)
      fail($sformatf("port %0d response id %02x, expected %02x (accepted at edge %0d)", port, rsp_id[port],
                     entry.id, entry.accepted));
    if (now - entry.accepted < READ_LATENCY)
      fail($sformatf("port %0d response id %02x after %0d cycles, less than %0d", port, entry.id,
                     now - entry.accepted, READ_LATENCY));
    /* verilator unroll_disable */
    for (int i = 0; i < SECTOR_BYTES; i++) begin
      if (entry.known[i] && rsp_rdata[port][8*i +: 8] !== entry.data[8*i +: 8]) begin
        fail($sformatf("port %0d response id %02x byte %0d is %02x, expected %02x", port, entry.id, i,
                       rsp_rdata[port][8*i +: 8], entry.data[8*i +: 8]));
        break;
      end
      if (entry.from_file && entry.file_known[i] && rsp_rdata[port][8*i +: 8] !== entry.file_data[8*i +: 8]) begin
        fail($sformatf("port %0d response id %02x byte %0d is %02x, generated case expects %02x", port,
                       entry.id, i, rsp_rdata[port][8*i +: 8], entry.file_data[8*i +: 8]));
        break;
      end
    end
  endtask

  task automatic take_release_transfer(longint now);
    release_t entry;
    int tag;
    if (closed_pending[0] >= MAX_CLOSED || closed_pending[1] >= MAX_CLOSED)
      fail($sformatf("release taken with seven closed epochs (scope 0 %0d, scope 1 %0d)", closed_pending[0],
                     closed_pending[1]));
    entry.scope = rel_scope;
    entry.epoch = 3'(open_epoch(rel_scope));
    entry.accepted = now;
    release_fifo.push_back(entry);
    release_edges[rel_scope].push_back(now);
    closed_pending[rel_scope]++;
    count_releases++;
    releases_accepted++;
    release_accept_edge[releases_accepted - 1] = now;
    release_present = 1'b0;
    tag = {entry.scope, entry.epoch};
    tag_closed[tag] = 1'b1;
    if (trace_bank >= 0)
      $display("trace edge %0d: release of %s", now, tag_name(tag));
    // the walker may take any sector of this tag from now on
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SECTORS; s++)
        if (sector_tag[b][s] == 4'(tag) && certain_mask[b][s] != 0) begin
          maybe_mask[b][s] |= certain_mask[b][s];
          certain_mask[b][s] = '0;
        end
  endtask

  task automatic take_completion(longint now);
    release_t head;
    int tag;
    if (release_fifo.size() == 0) begin
      fail($sformatf("completion of scope %0d epoch %0d with no release outstanding", rel_done_scope,
                     rel_done_epoch));
      return;
    end
    head = release_fifo.pop_front();
    tag = {head.scope, head.epoch};
    completion_edge[completions] = now;
    completion_tag[completions] = 4'(tag);
    completions++;
    if (rel_done_scope !== head.scope || rel_done_epoch !== head.epoch)
      fail($sformatf("completion of scope %0d epoch %0d, oldest release is scope %0d epoch %0d",
                     rel_done_scope, rel_done_epoch, head.scope, head.epoch));
    if (owed_keys[tag] != 0)
      fail($sformatf("release of %s completed with %0d dirty bytes never written back", tag_name(tag),
                     owed_keys[tag]));
    if (unacked_tag[tag] != 0)
      fail($sformatf("release of %s completed with %0d writebacks not acknowledged", tag_name(tag),
                     unacked_tag[tag]));
    closed_pending[head.scope]--;
    tag_closed[tag] = 1'b0;
    if (trace_bank >= 0)
      $display("trace edge %0d: completion of %s", now, tag_name(tag));
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SECTORS; s++)
        if (sector_tag[b][s] == 4'(tag)) begin
          certain_mask[b][s] = '0;
          maybe_mask[b][s] = '0;
        end
  endtask

  task automatic take_ack();
    int tag = {ack_driven.scope, ack_driven.epoch};
    if (ack_driven.stray)
      return;
    unacked_bank_tag[ack_driven.bank][tag]--;
    last_ack_edge[ack_driven.bank][tag] = sample_edge;
    unacked_tag[tag]--;
    unacked_total--;
  endtask

  task automatic apply_to_memory();
    /* verilator unroll_disable */
    for (int i = 0; i < SECTOR_BYTES; i++)
      if (wb_mask[i])
        memory_data[wb_bank][wb_sector][i] = wb_data[8*i +: 8];
  endtask

  task automatic take_writeback_transfer(longint now);
    int tag = {wb_scope, wb_epoch};
    int bank = wb_bank;
    int sector = wb_sector;
    int first_serial = 1 << 30;
    int last_serial = -1;
    ack_t ack;

    if (bank == trace_bank && sector == trace_sector)
      $display("trace edge %0d: writeback %s mask %08x data %064x", now, tag_name(tag), wb_mask, wb_data);
    if (unacked_total >= MAX_UNACKED)
      fail($sformatf("writeback sent with %0d unacknowledged", unacked_total));
    if (wb_mask == 0) begin
      if (empty_dirty_tag[bank][sector] == 5'(tag + 1))
        empty_dirty_tag[bank][sector] = '0;
      else
        fail($sformatf("writeback of bank %0d sector %0d with an empty mask", bank, sector));
    end

    /* verilator unroll_disable */
    for (int i = 0; i < SECTOR_BYTES; i++) begin
      if (wb_mask[i]) begin
        int key = key_of(bank, sector, tag, i);
        int found = -1;
        if (owed.exists(key))
          for (int k = 0; k < owed[key].size(); k++)
            if (owed[key][k][7:0] == wb_data[8*i +: 8]) begin
              found = k;
              break;
            end
        if (found < 0) begin
          fail($sformatf("writeback bank %0d sector %0d %s byte %0d = %02x is not owed under that tag%s", bank,
                         sector, tag_name(tag), i, wb_data[8*i +: 8],
                         (owed.exists(key) && owed[key].size() != 0) ? " (value differs)" : ""));
        end else begin
          int serial = int'(owed[key][found] >> 8);
          if (serial < first_serial)
            first_serial = serial;
          if (serial > last_serial)
            last_serial = serial;
          /* verilator unroll_disable */
          for (int k = 0; k <= found; k++)
            void'(owed[key].pop_front());
          if (owed[key].size() == 0) begin
            owed.delete(key);
            owed_keys[tag]--;
          end
        end
      end
    end
    if (last_serial >= 0) begin
      if (first_serial <= last_wb_serial[bank][sector])
        fail($sformatf("writebacks of bank %0d sector %0d out of creation order (%s)", bank, sector,
                       tag_name(tag)));
      last_wb_serial[bank][sector] = last_serial;
    end

    apply_to_memory();
    wb_transfers++;
    wb_transfers_since_reset++;
    wb_edges.push_back(now);
    wb_bank_of.push_back(bank);
    wb_sector_of.push_back(8'(sector));
    wb_tag_of.push_back(4'(tag));
    wb_mask_of.push_back(wb_mask);
    wb_data_of.push_back(wb_data);
    unacked_bank_tag[bank][tag]++;
    unacked_tag[tag]++;
    unacked_total++;
    if (unacked_total > wb_unacked_peak)
      wb_unacked_peak = unacked_total;
    ack.bank = 3'(bank);
    ack.scope = wb_scope;
    ack.epoch = wb_epoch;
    ack.due = now + $urandom_range(ack_delay_max, ack_delay_min);
    ack.stray = 1'b0;
    ack_list.push_back(ack);
  endtask

  // Move the oldest owed acknowledge of a bank and tag to the timed list, so that
  // memory drives it at edge due. Returns 0 when none is owed.
  function automatic bit time_ack(int bank, int tag, longint due);
    /* verilator unroll_disable */
    for (int k = 0; k < ack_list.size(); k++)
      if (ack_list[k].bank == 3'(bank) && {ack_list[k].scope, ack_list[k].epoch} == 4'(tag)) begin
        ack_t ack = ack_list[k];
        ack_list.delete(k);
        ack.due = due;
        timed_acks.push_back(ack);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // Next inputs

  task automatic plan(longint now);
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      if (!present_valid[p] && port_queue[p].size() != 0) begin
        if (gap_left[p] < 0)
          gap_left[p] = port_queue[p][0].request.gap;
        if (gap_left[p] > 0) begin
          gap_left[p]--;
        end else if (!port_queue[p][0].request.sync || outstanding[p] == 0) begin
          present[p] = port_queue[p].pop_front();
          present_valid[p] = 1'b1;
          gap_left[p] = -1;
        end
      end
    end

    if (!release_present && release_queue.size() != 0) begin
      if (release_wait_left < 0)
        release_wait_left = release_queue[0].wait_cycles;
      if (release_wait_left > 0) begin
        release_wait_left--;
      end else if (!release_queue[0].final_release || (ports_idle() && port_queue[0].size() == 0)) begin
        release_request_t entry = release_queue.pop_front();
        release_present = 1'b1;
        release_present_scope = entry.scope;
        release_wait_left = -1;
      end
    end

    if (!ack_present && !core_in_reset) begin
      if (timed_acks.size() != 0 && timed_acks[0].due <= now + 1) begin
        if (timed_acks[0].due != now + 1)
          fail($sformatf("timed acknowledge due at edge %0d could not be driven before edge %0d", timed_acks[0].due,
                         now + 1));
        ack_driven = timed_acks.pop_front();
        ack_present = 1'b1;
      end else if (stray_acks.size() != 0) begin
        ack_driven = stray_acks.pop_front();
        ack_present = 1'b1;
      end else if (!ack_hold) begin
        int due [$];
        /* verilator unroll_disable */
        for (int k = 0; k < ack_list.size(); k++)
          if (ack_list[k].due <= now && int'(ack_list[k].bank) != held_ack_bank)
            due.push_back(k);
        if (due.size() != 0) begin
          int pick = ack_shuffle ? due[$urandom_range(due.size() - 1, 0)] : due[0];
          ack_driven = ack_list[pick];
          ack_list.delete(pick);
          ack_present = 1'b1;
        end
      end
    end
  endtask

  // Resets

  // Assert rst_core_n between edges, so that it is asynchronous to the clock.
  int core_reset_count = 0;

  task automatic core_reset_assert(real phase = 0.37);
    @(posedge clk_core);
    #(period_ns * phase);
    rst_core_n = 1'b0;
    core_reset_count++;
    core_fall_edge = edge_count + 1;
    core_rise_edge = 64'd1 << 40;
    core_in_reset = 1'b1;
    ready_check_open = 1'b0;

    // memory drops the acknowledges it owes
    ack_list.delete();
    timed_acks.delete();
    ack_present = 1'b0;
    wb_ack_valid = 1'b0;

    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      expected[p].delete();
      outstanding[p] = 0;
    end
    owed.delete();
    owed_keys = '{default: 0};
    release_fifo.delete();
    release_edges[0].delete();
    release_edges[1].delete();
    closed_pending = '{default: 0};
    tag_closed = '{default: 1'b0};
    unacked_tag = '{default: 0};
    unacked_total = 0;
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++) begin
      unacked_bank_tag[b] = '{default: 0};
      /* verilator unroll_disable */
      for (int s = 0; s < SECTORS; s++) begin
        certain_mask[b][s] = '0;
        maybe_mask[b][s] = '0;
        last_wb_serial[b][s] = -1;
        empty_dirty_tag[b][s] = '0;
        // writes in flight may or may not have reached the SRAM
        if (last_touch_edge[b][s] >= core_fall_edge - 64)
          for (int i = 0; i < SECTOR_BYTES; i++)
            shadow_known[b][s][i] = 1'b0;
        /* verilator unroll_disable */
        for (int i = 0; i < SECTOR_BYTES; i++)
          written[b][s][i] = 1'b0;
      end
    end
    count_reads = 0;
    count_writes = 0;
    count_fills = 0;
    count_evicts = 0;
    count_releases = 0;
    wb_transfers_since_reset = 0;
  endtask

  task automatic core_reset_release(real phase = 0.61);
    @(posedge clk_core);
    #(period_ns * phase);
    rst_core_n = 1'b1;
    core_rise_edge = edge_count + 1;
  endtask

  // AHB-Lite master on clk_fabric

  real fabric_drive = 0.3;

  // A master cut by its reset right after its address phase was taken either
  // still drives the write data (reset taken a cycle late) or drives zero.
  bit ahb_cut_keeps_data = 1'b1;
  real fabric_sample = 2.0;

  // Fabric edges counted from the start, and the count when rst_fabric_n last
  // fell. A transfer cut in its address phase gives the edge, counted from the
  // fall, at which that phase was sampled.
  longint fabric_edges = 0;
  longint fabric_fall_edges = 0;
  int ahb_cut_address_edge = 0;

  // Fabric edges counted when the address phase of the last transfer was
  // sampled, and when the core side last left reset (at edge core_rise_edge + 3).
  longint ahb_address_fabric_edges = 0;
  longint core_exit_fabric_edges = -1;

  initial begin
    forever begin
      @(posedge clk_fabric);
      fabric_edges++;
    end
  end

  int fabric_reset_count = 0;

  // The core edge count at the fourth fabric edge after rst_fabric_n rises,
  // after which the fabric side is out of reset.
  longint fabric_exit_core_edge = -1;

  initial begin
    forever begin
      @(posedge rst_fabric_n);
      repeat (4) @(posedge clk_fabric);
      if (rst_fabric_n)
        fabric_exit_core_edge = edge_count;
    end
  end

  initial begin
    forever begin
      @(posedge clk_core);
      #0.01;
      if (edge_count == core_rise_edge + 3)
        core_exit_fabric_edges = fabric_edges;
    end
  end

  initial begin
    forever begin
      @(negedge rst_fabric_n);
      fabric_fall_edges = fabric_edges;
      fabric_reset_count++;
    end
  end

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
  end

  // +ahb_trace prints the register port at every fabric edge
  initial begin
    if ($test$plusargs("ahb_trace")) begin
      forever begin
        @(posedge clk_fabric);
        $display("ahb %0.1f rst %0d sel %0d trans %0d addr %03x write %0d wdata %08x | readyout %0d resp %0d rdata %08x",
                 $realtime, rst_fabric_n, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hwdata, ahb_hreadyout,
                 ahb_hresp, ahb_hrdata);
      end
    end
  end

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // One transfer. cut is set when rst_fabric_n falls before it ends.
  task automatic ahb_execute(input bit write_access, input logic [11:0] address, input logic [31:0] data_in,
                             output logic [31:0] data_out, output bit error, output int wait_states,
                             output bit cut, input logic [2:0] size);
    bit ready_sample;
    bit resp_sample;
    bit error_first = 1'b0;
    logic [31:0] rdata_sample;
    cut = 1'b0;
    error = 1'b0;
    wait_states = 0;
    data_out = '0;
    ahb_cut_address_edge = 0;

    @(posedge clk_fabric);
    #(fabric_drive);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write_access;
    ahb_hsize = size;

    // address phase
    forever begin
      #(fabric_sample);
      ready_sample = ahb_hreadyout;
      @(posedge clk_fabric);
      #(fabric_drive);
      if (!rst_fabric_n) begin
        cut = 1'b1;
        ahb_idle();
        if (ready_sample) begin
          ahb_cut_address_edge = int'(fabric_edges - fabric_fall_edges);
          ahb_hwdata = ahb_cut_keeps_data ? data_in : '0;
        end else begin
          ahb_cut_address_edge = -1;
        end
        return;
      end
      if (ready_sample) begin
        ahb_address_fabric_edges = fabric_edges;
        break;
      end
    end
    ahb_idle();
    ahb_hwdata = data_in;

    // data phase
    forever begin
      #(fabric_sample);
      ready_sample = ahb_hreadyout;
      resp_sample = ahb_hresp;
      rdata_sample = ahb_hrdata;
      @(posedge clk_fabric);
      #(fabric_drive);
      if (!rst_fabric_n) begin
        cut = 1'b1;
        return;
      end
      if (ready_sample)
        break;
      if (resp_sample)
        error_first = 1'b1;
      wait_states++;
      if (wait_states > 400) begin
        fail($sformatf("AHB access to %03x never completed", address));
        return;
      end
    end
    data_out = rdata_sample;
    error = resp_sample;
    if (error && !error_first)
      fail($sformatf("AHB ERROR response to %03x without its first cycle", address));
  endtask

  // Transfers run in one master process, so that its code exists once.
  bit ahb_busy = 1'b0;
  bit ahb_start = 1'b0;
  bit ahb_write_access;
  logic [11:0] ahb_address;
  logic [31:0] ahb_data_in;
  logic [2:0] ahb_size;
  logic [31:0] ahb_data_out;
  bit ahb_error;
  bit ahb_cut;
  int ahb_wait_states;

  initial begin
    forever begin
      wait (ahb_start);
      ahb_execute(ahb_write_access, ahb_address, ahb_data_in, ahb_data_out, ahb_error, ahb_wait_states, ahb_cut,
                  ahb_size);
      ahb_start = 1'b0;
    end
  end

  task automatic ahb_transfer(input bit write_access, input logic [11:0] address, input logic [31:0] data_in,
                              output logic [31:0] data_out, output bit error, output int wait_states,
                              output bit cut, input logic [2:0] size = 3'b010);
    wait (!ahb_busy);
    ahb_busy = 1'b1;
    ahb_write_access = write_access;
    ahb_address = address;
    ahb_data_in = data_in;
    ahb_size = size;
    ahb_start = 1'b1;
    wait (!ahb_start);
    data_out = ahb_data_out;
    error = ahb_error;
    wait_states = ahb_wait_states;
    cut = ahb_cut;
    ahb_busy = 1'b0;
  endtask

  function automatic void check_wait_states(logic [11:0] address, int waits);
    bit core_register = address[11:2] >= 1 && address[11:2] <= 12;
    if (core_register && waits > 7)
      fail($sformatf("AHB access to %03x took %0d wait states", address, waits));
    if (!core_register && waits != 0)
      fail($sformatf("AHB access to %03x outside the core registers took %0d wait states", address, waits));
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit cut;
    int waits;
    ahb_transfer(1'b0, address, '0, value, error, waits, cut);
    if (error)
      fail($sformatf("AHB read of %03x gave ERROR", address));
    check_wait_states(address, waits);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    bit error;
    bit cut;
    int waits;
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, value, ignored, error, waits, cut);
    if (error)
      fail($sformatf("AHB write of %03x gave ERROR", address));
    check_wait_states(address, waits);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string name);
    logic [31:0] got;
    reg_read(address, got);
    if ((got & mask) !== (value & mask))
      fail($sformatf("register %s reads %08x, expected %08x (mask %08x)", name, got, value, mask));
  endtask

  function automatic logic [31:0] epoch_register(int scope);
    int oldest = open_epoch(scope);
    /* verilator unroll_disable */
    for (int k = 0; k < release_fifo.size(); k++)
      if (release_fifo[k].scope == scope) begin
        oldest = release_fifo[k].epoch;
        break;
      end
    return 32'(open_epoch(scope)) | (32'(oldest) << 8) | (32'(closed_pending[scope]) << 16);
  endfunction

  // counters and epochs against the bench's own counts; call with the core side quiet
  task automatic check_core_registers(bit check_writebacks = 1'b1);
    logic [31:0] splits;
    logic [31:0] walks;
    reg_expect(REG_READS, count_reads, '1, "READS");
    reg_expect(REG_WRITES, count_writes, '1, "WRITES");
    reg_expect(REG_FILLS, count_fills, '1, "FILLS");
    reg_expect(REG_EVICTS, count_evicts, '1, "EVICTS");
    reg_expect(REG_RELEASES, count_releases, '1, "RELEASES");
    reg_expect(REG_EPOCH0, epoch_register(0), 32'h0007_0707, "EPOCH0");
    reg_expect(REG_EPOCH1, epoch_register(1), 32'h0007_0707, "EPOCH1");
    if (check_writebacks) begin
      reg_read(REG_SPLITS, splits);
      reg_read(REG_WALKS, walks);
      if (splits + walks != wb_transfers_since_reset)
        fail($sformatf("SPLITS %0d + WALKS %0d differ from %0d writebacks sent", splits, walks,
                       wb_transfers_since_reset));
    end
  endtask

  // Start-up

  bit test_go = 1'b0;
  bit test_done = 1'b0;

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    core_fall_edge = 1;
    core_in_reset = 1'b1;
    if (test_name == "reset_core")
      void'(release_scope(1'b0, 4));
    repeat (12) @(posedge clk_core);
    #(period_ns * 0.45);
    rst_fabric_n = 1'b1;
    core_reset_release(0.55);
    wait (!core_in_reset);
    cycles(10);
  endtask

  initial begin
    wait (started);
    start_up();
    if (!(test_name inside {"workload", "latency", "hazards", "splits", "release", "walker", "wblink", "reset_core",
                            "reset_fabric", "registers", "random"})) begin
      fail($sformatf("unknown test '%s'", test_name));
      finish_run();
    end
    test_go = 1'b1;
    wait (test_done);
    settle();
    if (expected[0].size() != 0 || expected[1].size() != 0)
      fail("responses missing at the end of the run");
    finish_run();
  end

  // one process per test keeps each test in its own function
  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "latency") begin
      test_latency();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "hazards") begin
      test_hazards();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "splits") begin
      test_splits();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "release") begin
      test_release();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "walker") begin
      test_walker();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "wblink") begin
      test_wblink();
      flush_all();
      test_requeue();
      test_backlog();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_fabric") begin
      test_reset_fabric();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "random") begin
      test_random();
      test_done = 1'b1;
    end
  end


  // Sustained workload

  // flags of forked stimulus loops live in the module, so that the loops see them change
  bit feeding = 1'b0;
  bit reading = 1'b0;

  task automatic test_workload();
    int warmup = 60;
    int window = 2000;
    longint start_bytes;
    longint start_edge;
    real gbps;
    watchdog_edges = 4000;
    wb_ready_percent = 100;
    feeding = 1'b1;

    fork
      while (feeding) begin
        while (port_queue[0].size() < 4 && port_queue[1].size() < 4) begin
          int bank0 = $urandom_range(7, 0);
          int bank1 = (bank0 + $urandom_range(7, 1)) % BANKS;
          int sector0 = $urandom_range(255, 0);
          int sector1 = $urandom_range(255, 0);
          if ($urandom_range(1, 0))
            void'(read(0, bank0, sector0));
          else
            void'(send(0, OP_WRITE, bank0, sector0, 1'b0, random_be(), fresh_data(bank0, sector0)));
          if ($urandom_range(1, 0))
            void'(read(1, bank1, sector1));
          else
            void'(send(1, OP_WRITE, bank1, sector1, 1'b0, random_be(), fresh_data(bank1, sector1)));
        end
        @(sampled);
      end
    join_none

    cycles(warmup);
    start_bytes = accepted_bytes;
    start_edge = sample_edge;
    cycles(window);
    gbps = real'(accepted_bytes - start_bytes) / (real'(sample_edge - start_edge) * period_ns);
    feeding = 1'b0;
    figure("sustained_gbps", $sformatf("%.2f", gbps));
    if (gbps < 67.8)
      fail($sformatf("sustained throughput %.2f GB/s is below 67.8", gbps));
    settle();
  endtask

  // Read latency

  task automatic test_latency();
    int worst [BANKS];
    int index [2];
    watchdog_edges = 3000;

    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++)
      for (int p = 0; p < 2; p++)
        void'(write(p, b, 10 + p, 1'b0, 32'hFFFF_FFFF));
    settle();

    // one read at a time on each bank and port
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++) begin
      worst[b] = 0;
      /* verilator unroll_disable */
      for (int p = 0; p < 2; p++) begin
        int i = read(p, b, 10 + p);
        wait_response(p, i);
        if (latency_of[p][i] != READ_LATENCY)
          fail($sformatf("read latency on bank %0d port %0d is %0d cycles", b, p, latency_of[p][i]));
        if (latency_of[p][i] > worst[b])
          worst[b] = latency_of[p][i];
        cycles(2);
      end
      figure($sformatf("latency_bank%0d", b), $sformatf("%0d", worst[b]));
    end

    // both ports to different banks at one edge
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++) begin
      index[0] = read(0, b, 10);
      index[1] = read(1, (b + 3) % BANKS, 11);
      wait_response(0, index[0]);
      wait_response(1, index[1]);
      if (accept_edge[0][index[0]] != accept_edge[1][index[1]])
        fail("reads to two banks were not taken at one edge");
      /* verilator unroll_disable */
      for (int p = 0; p < 2; p++)
        if (latency_of[p][index[p]] != READ_LATENCY)
          fail($sformatf("read latency with both ports busy, port %0d: %0d", p, latency_of[p][index[p]]));
    end

    // both ports to one bank at one edge: port 1 issues a cycle later
    index[0] = read(0, 6, 10);
    index[1] = read(1, 6, 11);
    wait_response(0, index[0]);
    wait_response(1, index[1]);
    if (accept_edge[0][index[0]] != accept_edge[1][index[1]])
      fail("same-bank reads were not taken at one edge");
    if (latency_of[0][index[0]] != READ_LATENCY || latency_of[1][index[1]] != READ_LATENCY + 1)
      fail($sformatf("same-bank reads at one edge took %0d and %0d cycles, expected 9 and 10",
                     latency_of[0][index[0]], latency_of[1][index[1]]));
    figure("latency_same_bank_port1", $sformatf("%0d", latency_of[1][index[1]]));

    // back-to-back reads to one bank from one port
    begin
      int first = submitted[0];
      /* verilator unroll_disable */
      for (int k = 0; k < 12; k++)
        void'(read(0, 2, 10));
      settle();
      /* verilator unroll_disable */
      for (int k = first; k < first + 12; k++) begin
        if (latency_of[0][k] != READ_LATENCY)
          fail($sformatf("back-to-back read %0d took %0d cycles", k - first, latency_of[0][k]));
        if (k > first && accept_edge[0][k] != accept_edge[0][k - 1] + 1)
          fail("back-to-back reads were not taken one a cycle");
      end
    end
  endtask

  // Accesses meeting on one sector

  // Both ports to one sector at one edge, for every pair of read, write of
  // scope 0, write of scope 1, fill and evict. Each sector is first dirty under
  // the open scope 0 epoch. Port 0's access applies first and port 1's a cycle
  // later, as the scoreboard takes them, so a read or evict on port 1 returns a
  // write on port 0, and a read or evict on port 0 does not see a write on port
  // 1. Checked here: both taken at one edge, latencies 9 and 10, and the
  // writebacks that the pair makes in that order.
  task automatic same_sector_pairs();
    int errors_before = errors;
    string names [5] = '{"read", "write of scope 0", "write of scope 1", "fill", "evict"};
    int tag_a = {1'b0, 3'(open_epoch(0))};
    int tag_b = {1'b1, 3'(open_epoch(1))};
    int splits = 0;
    /* verilator unroll_disable */
    for (int pair = 0; pair < 25; pair++)
      void'(write(pair % 2, pair % BANKS, 160 + pair, 1'b0, 32'hFFFF_FFFF));
    settle();
    /* verilator unroll_disable */
    for (int pair = 0; pair < 25; pair++) begin
      int bank = pair % BANKS;
      int sector = 160 + pair;
      int op [2];
      int index [2];
      int mark = wb_edges.size();
      bit dirty = 1'b1;
      int tag = tag_a;
      int expected_a = 0;
      int expected_b = 0;
      string label;
      op[0] = pair / 5;
      op[1] = pair % 5;
      label = $sformatf("%s on port 0 and %s on port 1, bank %0d sector %0d", names[op[0]], names[op[1]], bank,
                        sector);
      /* verilator unroll_disable */
      for (int p = 0; p < 2; p++) begin
        case (op[p])
          0: index[p] = read(p, bank, sector);
          1: index[p] = write(p, bank, sector, 1'b0, random_be());
          2: index[p] = write(p, bank, sector, 1'b1, random_be());
          3: index[p] = fill(p, bank, sector, 32'hFFFF_FFFF);
          default: index[p] = evict(p, bank, sector);
        endcase
        // the writebacks of the pair applied in port order
        if ((op[p] == 1 || op[p] == 2 || op[p] == 4) && dirty && (op[p] == 4 || tag != ((op[p] == 1) ? tag_a : tag_b))) begin
          if (tag == tag_a)
            expected_a++;
          else
            expected_b++;
          splits++;
        end
        if (op[p] == 1 || op[p] == 2) begin
          dirty = 1'b1;
          tag = (op[p] == 1) ? tag_a : tag_b;
        end else if (op[p] == 4) begin
          dirty = 1'b0;
        end
      end
      settle();
      cycles(30);
      if (accept_edge[0][index[0]] != accept_edge[1][index[1]])
        fail($sformatf("%s: not taken at one edge (edges %0d and %0d)", label, accept_edge[0][index[0]],
                       accept_edge[1][index[1]]));
      /* verilator unroll_disable */
      for (int p = 0; p < 2; p++)
        if ((op[p] == 0 || op[p] == 4) && latency_of[p][index[p]] != READ_LATENCY + p)
          fail($sformatf("%s: the %s on port %0d took %0d cycles, expected %0d", label, names[op[p]], p,
                         latency_of[p][index[p]], READ_LATENCY + p));
      if (writebacks_of(mark, bank, sector, tag_a) != expected_a || writebacks_of(mark, bank, sector, tag_b) != expected_b)
        fail($sformatf("%s: writebacks %0d under %s and %0d under %s, expected %0d and %0d", label,
                       writebacks_of(mark, bank, sector, tag_a), tag_name(tag_a), writebacks_of(mark, bank, sector, tag_b),
                       tag_name(tag_b), expected_a, expected_b));
    end
    case_result("both ports on one sector at one edge, every pair of operations", errors_before,
                $sformatf("25 pairs, %0d writebacks by splits and evicts", splits));
  endtask

  task automatic test_hazards();
    watchdog_edges = 4000;
    ack_delay_min = 2;
    ack_delay_max = 30;

    // back-to-back writes to one sector, then a read
    /* verilator unroll_disable */
    for (int n = 0; n < 2; n++) begin
      int bank = n ? 7 : 0;
      int last;
      /* verilator unroll_disable */
      for (int k = 0; k < 6; k++)
        void'(write(0, bank, 17, 1'b0, random_be()));
      last = read(0, bank, 17);
      settle();
      if (accept_edge[0][last] != accept_edge[0][last - 6] + 6)
        fail("back-to-back writes to one sector were not taken one a cycle");
      if (latency_of[0][last] != READ_LATENCY)
        fail($sformatf("read behind back-to-back writes took %0d cycles", latency_of[0][last]));
    end

    // the same from both ports at one edge, port 0 first
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      void'(write(0, 3, 18, 1'b0, random_be()));
      void'(write(1, 3, 18, 1'b0, random_be()));
    end
    void'(read(0, 3, 18));
    settle();

    // both ports to one sector at one edge, every pair of operations
    same_sector_pairs();

    // read after write at every distance, same port and other port
    /* verilator unroll_disable */
    for (int distance = 0; distance <= 11; distance++) begin
      /* verilator unroll_disable */
      for (int bank_choice = 0; bank_choice < 2; bank_choice++) begin
        int bank = bank_choice ? 7 : 0;
        int sector = 40 + distance;
        int w = write(0, bank, sector, 1'b0, random_be());
        int r = read(1, bank, sector, distance);
        settle();
        if (accept_edge[1][r] - accept_edge[0][w] != distance)
          fail($sformatf("read-after-write case at distance %0d was not reached", distance));
        if (distance >= 1) begin
          w = write(0, bank, sector + 20, 1'b0, random_be());
          r = read(0, bank, sector + 20, distance - 1);
          settle();
          if (accept_edge[0][r] - accept_edge[0][w] != distance)
            fail($sformatf("same-port read-after-write at distance %0d was not reached", distance));
        end
      end
    end

    // a write with no byte enabled to a clean sector changes nothing
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++) begin
      void'(send(b % 2, OP_WRITE, b, 95, 1'b0, 32'h0, fresh_data(b, 95)));
      void'(read(b % 2, b, 95));
    end
    settle();

    // A write with no byte enabled to a sector dirty under another tag splits
    // it and leaves it dirty with an empty mask, which its release sends.
    begin
      int errors_before = errors;
      int tag [2];
      int mark;
      int later;
      int r;
      /* verilator unroll_disable */
      for (int b = 0; b < BANKS; b++)
        void'(write(b % 2, b, 96, 1'b1, 32'hFFFF_FFFF));
      settle();
      tag[0] = {1'b0, 3'(open_epoch(0))};
      tag[1] = {1'b1, 3'(open_epoch(1))};
      mark = wb_edges.size();
      /* verilator unroll_disable */
      for (int b = 0; b < BANKS; b++) begin
        void'(send(b % 2, OP_WRITE, b, 96, 1'b0, 32'h0, fresh_data(b, 96)));
        void'(read(b % 2, b, 96));
      end
      settle();
      cycles(40);
      /* verilator unroll_disable */
      for (int b = 0; b < BANKS; b++) begin
        int k = first_writeback_of(mark, b, 96, tag[1]);
        if (k < 0 || writebacks_of(mark, b, 96, tag[1]) != 1 || wb_mask_of[k] != 32'hFFFF_FFFF)
          fail($sformatf("write with no byte enabled over bank %0d sector 96 dirty under %s gave no split writeback",
                         b, tag_name(tag[1])));
        if (writebacks_of(mark, b, 96, tag[0]) != 0)
          fail($sformatf("bank %0d sector 96 sent a writeback under %s before its release", b, tag_name(tag[0])));
      end
      later = wb_edges.size();
      r = release_scope(1'b0);
      wait_completions();
      drain();
      /* verilator unroll_disable */
      for (int b = 0; b < BANKS; b++) begin
        int k = first_writeback_of(later, b, 96, tag[0]);
        if (k < 0 || writebacks_of(later, b, 96, tag[0]) != 1 || wb_mask_of[k] != 32'h0)
          fail($sformatf("bank %0d sector 96, dirty with an empty mask under %s, did not send one writeback with mask 0",
                         b, tag_name(tag[0])));
        else if (wb_edges[k] >= completion_edge[completions - 1])
          fail($sformatf("release of %s completed at edge %0d before bank %0d sent its empty-mask writeback at %0d",
                         tag_name(tag[0]), completion_edge[completions - 1], b, wb_edges[k]));
      end
      case_result("write with no byte enabled splits a dirty sector", errors_before,
                  $sformatf("eight banks, release of %s at edge %0d completed at %0d", tag_name(tag[0]),
                            release_accept_edge[r], completion_edge[completions - 1]));
    end

    // fill over dirty bytes keeps them
    void'(write(0, 4, 90, 1'b0, 32'h0000_FFFF));
    void'(fill(0, 4, 90, 32'hFFFF_FFFF));
    void'(read(0, 4, 90));
    settle();

    // evict of a dirty sector, then a fill of all bytes after its response
    begin
      int count_before = wb_transfers;
      int e;
      int r;
      void'(write(1, 5, 91, 1'b1, 32'h00FF_FF00));
      e = evict(1, 5, 91);
      wait_response(1, e);
      cycles(40);
      if (wb_transfers != count_before + 1)
        fail($sformatf("evict of a dirty sector gave %0d writebacks", wb_transfers - count_before));
      void'(fill(1, 5, 91, 32'hFFFF_FFFF));
      r = read(1, 5, 91);
      wait_response(1, r);
      /* verilator unroll_disable */
      for (int i = 0; i < SECTOR_BYTES; i++)
        if (!shadow_known[5][91][i])
          fail("fill after evict left a byte unknown to the bench");
    end

    // evict of a clean sector: only the response
    begin
      int count_before = wb_transfers;
      int e = evict(0, 6, 92);
      wait_response(0, e);
      cycles(40);
      if (wb_transfers != count_before)
        fail("evict of a clean sector sent a writeback");
    end

    // Fill over bytes that a split cleaned. The fill wins, so the cache then
    // disagrees with memory. This is the documented outcome of an illegal fill.
    begin
      int r;
      logic [255:0] filled;
      void'(write(0, 0, 93, 1'b0, 32'hFFFF_FFFF));
      settle();
      void'(release_scope(1'b0));
      settle();
      cycles(3);
      void'(write(0, 0, 93, 1'b0, 32'h0000_00FF));
      filled = fresh_data(0, 93);
      void'(send(0, OP_FILL, 0, 93, 1'b0, 32'hFFFF_FFFF, filled));
      r = read(0, 0, 93);
      wait_response(0, r);
      /* verilator unroll_disable */
      for (int i = 8; i < SECTOR_BYTES; i++)
        if (response_data_of[0][r][8*i +: 8] !== filled[8*i +: 8]) begin
          fail($sformatf("fill over split-cleaned byte %0d did not win", i));
          break;
        end
      note("fill over bytes cleaned by a split: the fill wins and memory keeps the older write");
    end

    flush_all();
  endtask

  // Snapshot queue: plain writes never wait, splits up to and past a full queue

  // writes at one a cycle followed by a read; the writes must not wait
  task automatic stream_without_wait(int port, int bank, int first_sector, int count, logic scope, string label);
    int first = submitted[port];
    int probe;
    /* verilator unroll_disable */
    for (int k = 0; k < count; k++)
      void'(write(port, bank, first_sector + (k % 24), scope, random_be()));
    probe = read(port, bank, first_sector);
    wait_response(port, probe, 4000);
    /* verilator unroll_disable */
    for (int k = first + 1; k <= probe; k++)
      if (accept_edge[port][k] != accept_edge[port][k - 1] + 1) begin
        fail($sformatf("%s: request %0d of the stream waited %0d cycles at the port", label, k - first,
                       accept_edge[port][k] - accept_edge[port][k - 1] - 1));
        break;
      end
    if (latency_of[port][probe] != READ_LATENCY)
      fail($sformatf("%s: read behind the write stream took %0d cycles, so a write waited", label,
                     latency_of[port][probe]));
  endtask

  // memory stops taking writebacks, and twelve splits in one bank fill the arbiter
  task automatic fill_arbiter(input int bank, inout int split_count);
    wb_ready_percent = 0;
    /* verilator unroll_disable */
    for (int s = 0; s < 12; s++)
      void'(write(1, bank, 100 + s, 1'b0, 32'hFFFF_FFFF));
    /* verilator unroll_disable */
    for (int s = 0; s < 12; s++)
      void'(write(1, bank, 100 + s, 1'b1, 32'h0F0F_0F0F));
    split_count += 12;
    cycles(60);
  endtask

  // two splits leave the bank's queue partly full, then plain writes at one a cycle
  task automatic partly_full_stream(input int bank, inout int split_count);
    void'(write(0, bank, 40, 1'b0, 32'hFFFF_FFFF));
    void'(write(0, bank, 41, 1'b0, 32'hFFFF_FFFF));
    void'(write(0, bank, 40, 1'b1, 32'h0000_FFFF));
    void'(write(0, bank, 41, 1'b1, 32'h0000_FFFF));
    split_count += 2;
    cycles(20);
    stream_without_wait(0, bank, 60, 24, 1'b1, $sformatf("plain writes with a partly full queue, bank %0d", bank));
  endtask

  // Counterexample 3 in banks bank and bank + 4 at once: memory stops taking
  // writebacks, prefill splits of other sectors leave each queue nearly full,
  // and then four writes of alternating scope go to sector 0 at one a cycle.
  // With spaced set, a read of sector 1 follows each write, so that every
  // split meets the write before it in the lookup register and not in input.
  task automatic split_burst_case(int bank, int prefill, bit spaced);
    int errors_before = errors;
    int mark;
    int tag [2];
    int index [2][4];
    logic [7:0] value [2][4];
    string detail = "";
    string name;
    wb_ready_percent = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < prefill; k++)
      for (int p = 0; p < 2; p++)
        void'(write(p, bank + 4 * p, 30 + k, 1'b1, 32'h0000_00FF));
    /* verilator unroll_disable */
    for (int k = 0; k < prefill; k++)
      for (int p = 0; p < 2; p++)
        void'(write(p, bank + 4 * p, 30 + k, 1'b0, 32'h0000_FF00));
    cycles(2 * prefill + 20);
    mark = wb_edges.size();
    tag[0] = {1'b0, 3'(open_epoch(0))};
    tag[1] = {1'b1, 3'(open_epoch(1))};
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 4; k++) begin
        logic [255:0] data = fresh_data(bank + 4 * p, 0);
        value[p][k] = data[7:0];
        index[p][k] = send(p, OP_WRITE, bank + 4 * p, 0, 1'(k % 2), 32'h1, data);
        if (spaced && k < 3)
          void'(read(p, bank + 4 * p, 1));
      end
    cycles(40);
    wb_ready_percent = 100;
    settle();
    cycles(40);

    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      int b = bank + 4 * p;
      int seen = 0;
      /* verilator unroll_disable */
      for (int k = mark; k < wb_edges.size(); k++)
        if (wb_bank_of[k] == b && wb_sector_of[k] == 8'd0) begin
          if (seen < 3) begin
            if (wb_tag_of[k] != 4'(tag[seen % 2]) || wb_mask_of[k] != 32'h1 || wb_data_of[k][7:0] !== value[p][seen])
              fail($sformatf("counterexample 3, bank %0d, prefill %0d: writeback %0d of sector 0 is %s mask %08x byte %02x, expected %s mask 00000001 byte %02x",
                             b, prefill, seen, tag_name(wb_tag_of[k]), wb_mask_of[k], wb_data_of[k][7:0],
                             tag_name(tag[seen % 2]), value[p][seen]));
          end
          seen++;
        end
      if (seen != 3)
        fail($sformatf("counterexample 3, bank %0d, prefill %0d: %0d writebacks of sector 0 before the release of scope 1, expected 3",
                       b, prefill, seen));
      if (p == 1)
        detail = {detail, ", "};
      detail = {detail, $sformatf("bank %0d requests taken over %0d cycles", b,
                                  accept_edge[p][index[p][3]] - accept_edge[p][index[p][0]] + 1)};
    end

    // the last write's byte stays dirty under scope 1 until its release
    mark = wb_edges.size();
    void'(release_scope(1'b1));
    void'(release_scope(1'b0));
    drain();
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      int k = first_writeback_of(mark, bank + 4 * p, 0, tag[1]);
      if (k < 0 || writebacks_of(mark, bank + 4 * p, 0, tag[1]) != 1 || wb_mask_of[k] != 32'h1
          || wb_data_of[k][7:0] !== value[p][3])
        fail($sformatf("counterexample 3, bank %0d, prefill %0d: the scope 1 byte did not leave once after its release",
                       bank + 4 * p, prefill));
      if (writebacks_of(mark, bank + 4 * p, 0, tag[0]) != 0)
        fail($sformatf("counterexample 3, bank %0d, prefill %0d: a scope 0 writeback of sector 0 after the splits",
                       bank + 4 * p, prefill));
    end
    name = $sformatf("counterexample 3 (a split takes the entry of the write on the pins), banks %0d and %0d, prefill %0d",
                     bank, bank + 4, prefill);
    if (spaced)
      name = {name, ", reads between"};
    case_result(name, errors_before, detail);
  endtask

  // Writes of both scopes, reads and evicts over three sectors of banks bank
  // and bank + 4, with memory slow and releases in between, so that splits
  // meet each other and the walker in every stage of the bank.
  task automatic split_storm(int bank, int count);
    int errors_before = errors;
    int first_writeback = wb_edges.size();
    wb_ready_percent = 30;
    /* verilator unroll_disable */
    for (int k = 0; k < count; k++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 2; p++) begin
        int target = bank + 4 * p;
        int sector = $urandom_range(2, 0);
        int gap = ($urandom_range(3, 0) == 0) ? 1 : 0;
        case ($urandom_range(9, 0))
          0, 1: void'(read(p, target, sector, gap));
          2: void'(evict(p, target, sector, gap));
          default: void'(write(p, target, sector, 1'($urandom_range(1, 0)), random_be(), gap));
        endcase
      end
      if (k % 40 == 39)
        void'(release_scope(1'($urandom_range(1, 0))));
    end
    settle(4000);
    wb_ready_percent = 100;
    drain();
    case_result($sformatf("split storm, banks %0d and %0d", bank, bank + 4), errors_before,
                $sformatf("%0d requests a port, %0d writebacks", count, wb_edges.size() - first_writeback));
  endtask

  // Seven splits in bank holder with memory stopped. The writeback link keeps
  // at most four entries, so the rest stay in the holder's queue and the
  // entries of every other bank then stay in their own queues.
  task automatic hold_link(int holder);
    wb_ready_percent = 0;
    /* verilator unroll_disable */
    for (int s = 0; s < 7; s++)
      void'(write(1, holder, 120 + s, 1'b0, 32'hFFFF_FFFF));
    /* verilator unroll_disable */
    for (int s = 0; s < 7; s++)
      void'(write(1, holder, 120 + s, 1'b1, 32'hFF00_FF00));
    settle();
    cycles(20);
  endtask

  // queue entries left in a bank by splits, the last one by an evict if asked
  task automatic use_entries(int bank, int used, bit last_evict);
    /* verilator unroll_disable */
    for (int k = 0; k < used; k++)
      void'(write(0, bank, 40 + k, 1'b0, 32'hFFFF_FFFF));
    settle();
    /* verilator unroll_disable */
    for (int k = 0; k < used; k++)
      if (last_evict && k == used - 1)
        void'(evict(0, bank, 40 + k));
      else
        void'(write(0, bank, 40 + k, 1'b1, 32'h00FF_00FF));
    settle();
    cycles(10);
  endtask

  // Plain writes to clean sectors with gaps of 0 to 4 cycles, so that the
  // fields of the last write stand idle on the bank's pins in every gap. With
  // lead_gap set, a split of sector 57 goes first, and lead_gap idle cycles
  // separate it from the first plain write.
  task automatic gapped_writes(int bank, int lead_gap, string label);
    int errors_before = errors;
    logic [31:0] holds_before;
    logic [31:0] holds_after;
    int first;
    int probe;
    int late = 0;
    reg_read(REG_HOLDS, holds_before);
    if (lead_gap > 0)
      void'(write(0, bank, 57, 1'b1, 32'hFFFF_0000));
    first = submitted[0];
    /* verilator unroll_disable */
    for (int k = 0; k < 20; k++)
      void'(write(0, bank, 60 + k, 1'b1, random_be(), (k == 0) ? lead_gap : k % 5));
    probe = read(0, bank, 60, 3);
    wait_response(0, probe, 400);
    /* verilator unroll_disable */
    for (int k = (lead_gap > 0) ? first : first + 1; k < probe; k++)
      if (accept_edge[0][k] != accept_edge[0][k - 1] + 1 + ((k == first) ? lead_gap : (k - first) % 5))
        late++;
    reg_read(REG_HOLDS, holds_after);
    if (late != 0)
      fail($sformatf("%s: %0d writes taken later than sent", label, late));
    if (latency_of[0][probe] != READ_LATENCY)
      fail($sformatf("%s: read behind the writes took %0d cycles", label, latency_of[0][probe]));
    if (holds_after != holds_before)
      fail($sformatf("%s: HOLDS moved by %0d, so a plain write waited with two entries free", label,
                     holds_after - holds_before));
    case_result(label, errors_before, $sformatf("HOLDS %0d before and %0d after", holds_before, holds_after));
  endtask

  // With some entries used and memory stopped, plain writes must not wait, and
  // of eight splits at one a cycle exactly DEPTH less the used entries issue,
  // while two more wait in the ingress buffer.
  task automatic split_count_case(int bank, int used, bit last_evict, int lead_gap = 0);
    int errors_before = errors;
    int first;
    int taken;
    string name = $sformatf("bank %0d, %0d of 4 entries used", bank, used);
    if (last_evict)
      name = {name, ", the last by an evict"};
    if (lead_gap > 0)
      name = {name, $sformatf(", a split then %0d idle cycles", lead_gap)};
    hold_link(bank ^ 4);
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      void'(write(0, bank, 50 + k, 1'b0, 32'hFFFF_FFFF));
    settle();
    use_entries(bank, used, last_evict);
    if (used <= 2) begin
      gapped_writes(bank, lead_gap, {"gapped plain writes, ", name});
      stream_without_wait(0, bank, 60, 24, 1'b1, {"plain writes, ", name});
    end
    first = submitted[0];
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      void'(write(0, bank, 50 + k, 1'b1, 32'h0000_FFFF));
    cycles(60);
    taken = accepted[0] - first;
    if (lead_gap > 0)
      used++;
    if (taken != 4 - used + 2)
      fail($sformatf("splits, %s, memory stopped: %0d taken at the port, expected %0d issued and 2 buffered", name,
                     taken, 4 - used));
    case_result({"splits before the first wait, ", name}, errors_before, $sformatf("%0d taken at the port", taken));
    wb_ready_percent = 100;
    flush_all();
  endtask

  // With two entries used and memory stopped, an evict of a clean sector is no
  // likely split, so the plain writes right behind it must not wait.
  task automatic clean_evict_case(int bank);
    int errors_before = errors;
    logic [31:0] holds_before;
    logic [31:0] holds_after;
    int first;
    int probe;
    int late = 0;
    hold_link(bank ^ 4);
    use_entries(bank, 2, 1'b0);
    reg_read(REG_HOLDS, holds_before);
    first = evict(0, bank, 200);
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++)
      void'(write(0, bank, 60 + k, 1'b1, random_be()));
    probe = read(0, bank, 60);
    wait_response(0, probe, 400);
    /* verilator unroll_disable */
    for (int k = first + 1; k <= probe; k++)
      if (accept_edge[0][k] != accept_edge[0][k - 1] + 1)
        late++;
    reg_read(REG_HOLDS, holds_after);
    if (late != 0)
      fail($sformatf("clean evict, bank %0d: %0d of the writes behind it were taken late", bank, late));
    if (latency_of[0][probe] != READ_LATENCY)
      fail($sformatf("clean evict, bank %0d: read behind the writes took %0d cycles", bank, latency_of[0][probe]));
    if (holds_after != holds_before)
      fail($sformatf("clean evict, bank %0d: HOLDS moved by %0d with two entries free", bank,
                     holds_after - holds_before));
    case_result($sformatf("clean evict ahead of plain writes, bank %0d, 2 of 4 entries used", bank), errors_before,
                $sformatf("HOLDS %0d before and %0d after", holds_before, holds_after));
    wb_ready_percent = 100;
    flush_all();
  endtask

  // An evict two behind a write to the same clean sector. While the evict is on
  // the bank's pins, the write is in the lookup register and has not yet set the
  // sector's flag, so the evict is a likely split only through the access ahead
  // of it. With memory stopped and used entries (0 to 2) of the queue taken,
  // eight splits follow the evict at one a cycle. The evict must keep its entry, so that of
  // the evict and the splits exactly 4 - used issue while memory is stopped and
  // two more wait in the ingress buffer, and every writeback reaches memory once
  // it takes writebacks again.
  task automatic evict_behind_write_case(int bank, int used);
    int errors_before = errors;
    int tag = {1'b1, 3'(open_epoch(1))};
    int first;
    int taken;
    int mark;
    int e;
    hold_link(bank ^ 4);
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      void'(write(0, bank, 50 + k, 1'b0, 32'hFFFF_FFFF));
    settle();
    use_entries(bank, used, 1'b0);
    mark = wb_edges.size();
    first = submitted[0];
    void'(write(0, bank, 70, 1'b1, 32'h00FF_FF00));
    void'(read(0, bank, 71));
    e = evict(0, bank, 70);
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      void'(write(0, bank, 50 + k, 1'b1, 32'h0000_FFFF));
    cycles(60);
    taken = accepted[0] - first;
    if (accept_edge[0][e] != accept_edge[0][first] + 2)
      fail($sformatf("evict behind a write, bank %0d: the evict was taken %0d edges after the write, intended 2", bank,
                     accept_edge[0][e] - accept_edge[0][first]));
    if (taken != 2 + (4 - used) + 2)
      fail($sformatf("evict behind a write, bank %0d, %0d of 4 entries used, memory stopped: %0d requests taken, expected %0d",
                     bank, used, taken, 2 + (4 - used) + 2));
    wb_ready_percent = 100;
    flush_all();
    if (writebacks_of(mark, bank, 70, tag) != 1)
      fail($sformatf("evict behind a write, bank %0d: %0d writebacks of the evicted sector, expected one", bank,
                     writebacks_of(mark, bank, 70, tag)));
    case_result($sformatf("evict two behind a write to its clean sector, bank %0d, %0d of 4 entries used", bank, used),
                errors_before, $sformatf("%0d requests taken with memory stopped", taken));
  endtask

  task automatic test_splits();
    logic [31:0] holds_before;
    logic [31:0] holds_after;
    logic [31:0] splits;
    int split_count = 0;
    int first;
    int waited;
    watchdog_edges = 32000;
    ack_delay_min = 2;
    ack_delay_max = 20;

    // plain writes at full rate on every bank
    reg_read(REG_HOLDS, holds_before);
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b += 2) begin
      fork
        stream_without_wait(0, b, 0, 24, 1'b0, $sformatf("plain writes, bank %0d", b));
        stream_without_wait(1, b + 1, 0, 24, 1'b0, $sformatf("plain writes, bank %0d", b + 1));
      join
    end
    settle();
    reg_read(REG_HOLDS, holds_after);
    if (holds_after != holds_before)
      fail($sformatf("HOLDS moved from %0d to %0d during plain writes", holds_before, holds_after));

    // every bank but the one that fills the arbiter
    fill_arbiter(5, split_count);
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++)
      if (b != 5)
        partly_full_stream(b, split_count);

    // past a full queue: six more splits in bank 2
    /* verilator unroll_disable */
    for (int s = 2; s < 8; s++)
      void'(write(0, 2, 40 + s, 1'b0, 32'hFFFF_FFFF));
    cycles(10);
    first = submitted[0];
    /* verilator unroll_disable */
    for (int s = 2; s < 8; s++)
      void'(write(0, 2, 40 + s, 1'b1, 32'hFFFF_0000));
    split_count += 6;
    cycles(80);
    figure("split_queue_full_accepted", $sformatf("%0d", accepted[0] - first));
    wb_ready_percent = 100;
    settle();
    waited = 0;
    /* verilator unroll_disable */
    for (int k = first + 1; k < first + 6; k++)
      waited += int'(accept_edge[0][k] - accept_edge[0][k - 1] - 1);
    figure("split_wait_cycles", $sformatf("%0d", waited));
    drain();

    // bank 5 with bank 2 filling the arbiter
    fill_arbiter(2, split_count);
    partly_full_stream(5, split_count);
    wb_ready_percent = 100;
    drain();

    // back-to-back splits of one sector in every bank while memory is slow
    wb_ready_percent = 30;
    /* verilator unroll_disable */
    for (int k = 0; k < 10; k++) begin
      /* verilator unroll_disable */
      for (int b = 0; b < BANKS; b++)
        void'(write(b % 2, b, 90, 1'(k % 2), random_be()));
    end
    split_count += 9 * BANKS;
    settle();
    wb_ready_percent = 100;
    drain();

    // two writebacks of one sector outstanding leave in creation order
    begin
      int mark;
      int seen = 0;
      logic [3:0] order [3];
      wb_ready_percent = 0;
      void'(write(0, 6, 7, 1'b0, 32'hFFFF_FFFF));
      void'(write(0, 6, 7, 1'b1, 32'hFFFF_FFFF));
      void'(write(0, 6, 7, 1'b0, 32'hFFFF_FFFF));
      void'(write(0, 6, 7, 1'b1, 32'hFFFF_FFFF));
      split_count += 3;
      settle();
      mark = wb_edges.size();
      cycles(20);
      wb_ready_percent = 100;
      cycles(60);
      /* verilator unroll_disable */
      for (int k = mark; k < wb_edges.size(); k++)
        if (wb_bank_of[k] == 6 && wb_sector_of[k] == 7) begin
          if (seen < 3)
            order[seen] = wb_tag_of[k];
          seen++;
        end
      if (seen != 3)
        fail($sformatf("three splits of one sector gave %0d writebacks", seen));
      else if (order[0][3] != 1'b0 || order[1][3] != 1'b1 || order[2][3] != 1'b0)
        fail("writebacks of one sector left out of creation order");
    end

    settle();
    drain();
    reg_read(REG_SPLITS, splits);
    if (splits != split_count)
      fail($sformatf("SPLITS reads %0d, %0d splits were made", splits, split_count));
    reg_read(REG_HOLDS, holds_after);
    figure("holds", $sformatf("%0d", holds_after));

    // counterexample 3 on every bank, from an empty queue to a full one
    flush_all();
    /* verilator unroll_disable */
    for (int prefill = 0; prefill <= 6; prefill++)
      for (int bank = 0; bank < 4; bank++)
        for (int spaced = 0; spaced < 2; spaced++)
          split_burst_case(bank, prefill, 1'(spaced));
    /* verilator unroll_disable */
    for (int bank = 0; bank < 4; bank++)
      split_storm(bank, 200);
    flush_all();

    // reservations with memory stopped and a part of the queue used
    /* verilator unroll_disable */
    for (int used = 0; used <= 3; used++)
      split_count_case(2, used, 1'b0);
    split_count_case(6, 2, 1'b1);
    split_count_case(6, 1, 1'b1);
    /* verilator unroll_disable */
    for (int lead = 1; lead <= 4; lead++)
      split_count_case(1, 1, 1'b0, lead);
    split_count_case(5, 0, 1'b0, 2);

    /* verilator unroll_disable */
    for (int bank = 0; bank < BANKS; bank++)
      clean_evict_case(bank);
    /* verilator unroll_disable */
    for (int bank = 0; bank < BANKS; bank++)
      evict_behind_write_case(bank, bank % 3);
  endtask

  // Releases: stamps, order and the limit of live epochs

  // writebacks of one sector and tag sent since index from
  function automatic int writebacks_of(int from, int bank, int sector, int tag);
    int count = 0;
    /* verilator unroll_disable */
    for (int k = from; k < wb_edges.size(); k++)
      if (wb_bank_of[k] == bank && wb_sector_of[k] == 8'(sector) && wb_tag_of[k] == 4'(tag))
        count++;
    return count;
  endfunction

  // index of the first such writeback, or -1
  function automatic int first_writeback_of(int from, int bank, int sector, int tag);
    /* verilator unroll_disable */
    for (int k = from; k < wb_edges.size(); k++)
      if (wb_bank_of[k] == bank && wb_sector_of[k] == 8'(sector) && wb_tag_of[k] == 4'(tag))
        return k;
    return -1;
  endfunction

  // the write's writeback must be acknowledged before the release completes
  function automatic void check_completion_after_ack(string name, int errors_before, int from, int bank, int tag,
                                                     longint released, longint written);
    longint completed = completion_edge[completions - 1];
    longint acknowledged = last_ack_edge[bank][tag];
    if (completion_tag[completions - 1] != 4'(tag))
      fail($sformatf("%s: last completion is %s, expected %s", name, tag_name(completion_tag[completions - 1]),
                     tag_name(tag)));
    if (writebacks_of(from, bank, 0, tag) != 1)
      fail($sformatf("%s: %0d writebacks of sector 0 under %s, expected one", name, writebacks_of(from, bank, 0, tag),
                     tag_name(tag)));
    else if (acknowledged <= written || acknowledged >= completed)
      fail($sformatf("%s: completion at edge %0d, writeback acknowledged at edge %0d", name, completed,
                     acknowledged));
    case_result(name, errors_before, $sformatf("release at edge %0d, write at %0d, acknowledge at %0d, completion at %0d",
                                               released, written, acknowledged, completed));
  endfunction

  // Counterexample 1: a release with nothing dirty, then a write in its stamp lag
  task automatic release_before_write(int bank);
    int errors_before = errors;
    int tag = {1'b0, 3'(open_epoch(0))};
    int mark = wb_edges.size();
    int r = release_scope(1'b0);
    int w = write(0, bank, 0, 1'b0, 32'h1, 1);
    wait_accepted(0, w);
    wait_completions();
    drain();
    if (accept_edge[0][w] != release_accept_edge[r] + 1)
      fail($sformatf("counterexample 1: write taken %0d edges after the release", accept_edge[0][w] - release_accept_edge[r]));
    check_completion_after_ack($sformatf("counterexample 1 (release completes inside its stamp lag), bank %0d", bank),
                               errors_before, mark, bank, tag, release_accept_edge[r], accept_edge[0][w]);
  endtask

  // Counterexample 2: a write and the release of its scope at one edge
  task automatic release_with_write(int bank, logic scope);
    int errors_before = errors;
    int tag = {scope, 3'(open_epoch(scope))};
    int mark = wb_edges.size();
    int r = release_scope(scope);
    int w = write(1, bank, 0, scope, 32'h1);
    wait_accepted(1, w);
    wait_completions();
    drain();
    if (accept_edge[1][w] != release_accept_edge[r])
      fail("counterexample 2: write and release not taken at one edge");
    check_completion_after_ack($sformatf("counterexample 2 (release completes on a stale idle report), bank %0d scope %0d",
                                         bank, scope), errors_before, mark, bank, tag, release_accept_edge[r],
                               accept_edge[1][w]);
  endtask

  // Every bank in turn keeps a closed epoch busy with dirty sectors alone: its
  // walker waits behind reads for the starvation limit, while the other banks
  // write their sectors back at once and have them acknowledged.
  int held_read_bank = -1;

  task automatic release_held_by_one_bank(int limit);
    int errors_before = errors;
    longint shortest = 1 << 30;
    longint longest = 0;
    reg_write(REG_CONTROL, 32'(limit));
    ack_delay_min = 1;
    ack_delay_max = 6;
    fork
      while (held_read_bank != -2) begin
        if (held_read_bank >= 0 && port_queue[1].size() < 2)
          void'(read(1, held_read_bank, 9));
        @(sampled);
      end
    join_none
    /* verilator unroll_disable */
    for (int k = 0; k < 64; k++) begin
      /* verilator unroll_disable */
      for (int scope = 0; scope < 2; scope++) begin
        int bank = (k % 8 + k / 8) % BANKS;
        int tag = {1'(scope), 3'(open_epoch(scope))};
        int r;
        longint taken;
        /* verilator unroll_disable */
        for (int b = 0; b < BANKS; b++)
          void'(write(b % 2, b, 20 + k % 8, 1'(scope), random_be()));
        settle();
        held_read_bank = bank;
        cycles(4);
        r = release_scope(1'(scope));
        wait_completions(limit + 400);
        taken = completion_edge[completions - 1] - release_accept_edge[r];
        if (taken <= limit)
          fail($sformatf("release of %s completed after %0d cycles while bank %0d, read every cycle, held a dirty sector and a starvation limit of %0d",
                         tag_name(tag), taken, bank, limit));
        if (taken < shortest)
          shortest = taken;
        if (taken > longest)
          longest = taken;
        held_read_bank = -1;
        settle();
      end
    end
    held_read_bank = -2;
    reg_write(REG_CONTROL, 32'(CONTROL_RESET));
    case_result("release held by one bank, every bank and tag", errors_before,
                $sformatf("128 releases took %0d to %0d cycles with a limit of %0d", shortest, longest, limit));
  endtask

  // A release of an epoch that no write used, so that the counts of its tag are
  // zero in every bank. Alone, it completes at most EMPTY_RELEASE_EDGES edges
  // after it is taken, with no writeback. Behind an older release of the other
  // scope that memory holds up, it waits for that one and completes at the next
  // edge. With writes of its scope taken from r + 2 on, which carry the next
  // epoch, it still completes within EMPTY_RELEASE_EDGES.
  localparam int EMPTY_RELEASE_EDGES = 4;

  task automatic empty_release_case(int variant);
    int errors_before = errors;
    logic scope = 1'(variant % 2);
    int tag = {scope, 3'(open_epoch(scope))};
    int mark;
    int r;
    int done_before;
    longint taken;
    longint after_older = -1;
    string name;
    settle();
    drain();
    mark = wb_edges.size();
    done_before = completions;
    case (variant)
      0, 1: begin
        name = "alone";
        r = release_scope(scope);
        wait_completions();
      end
      2, 3: begin
        int older;
        name = "behind an older release that memory holds up";
        wb_ready_percent = 0;
        void'(write(0, 3, 250, ~scope, 32'hFFFF_FFFF));
        settle();
        older = release_scope(~scope);
        r = release_scope(scope, 2);
        cycles(60);
        if (completions != done_before)
          fail($sformatf("release of %s with its counts at zero completed before the older release", tag_name(tag)));
        wb_ready_percent = 100;
        wait_completions();
        if (completions - done_before != 2 || completion_tag[done_before + 1] != 4'(tag))
          fail($sformatf("release of %s with its counts at zero did not complete second", tag_name(tag)));
        else
          after_older = completion_edge[done_before + 1] - completion_edge[done_before];
        mark = wb_edges.size();
      end
      default: begin
        name = "with writes of its scope from two edges after it";
        r = release_scope(scope);
        /* verilator unroll_disable */
        for (int k = 0; k < 40; k++)
          void'(write(k % 2, k % BANKS, 240 + k / BANKS, scope, random_be(), (k < 2) ? 2 : 0));
        wait_completions();
        settle();
      end
    endcase
    taken = completion_edge[completions - 1] - release_accept_edge[r];
    if (completion_tag[completions - 1] != 4'(tag))
      fail($sformatf("release with its counts at zero, %s: last completion is %s, expected %s", name,
                     tag_name(completion_tag[completions - 1]), tag_name(tag)));
    if (after_older < 0 && taken > EMPTY_RELEASE_EDGES)
      fail($sformatf("release of %s with its counts at zero, %s, completed %0d edges after it was taken", tag_name(tag),
                     name, taken));
    if (after_older > 1)
      fail($sformatf("release of %s with its counts at zero completed %0d edges after the older one", tag_name(tag),
                     after_older));
    /* verilator unroll_disable */
    for (int k = mark; k < wb_edges.size(); k++)
      if (wb_tag_of[k] == 4'(tag))
        fail($sformatf("release of %s with its counts at zero, %s: a writeback of that tag", tag_name(tag), name));
    case_result($sformatf("release with its counts at zero, %s, scope %0d", name, scope), errors_before,
                (after_older < 0) ? $sformatf("completed %0d edges after it was taken", taken)
                                  : $sformatf("completed %0d edges after the older release", after_older));
  endtask

  task automatic test_release();
    watchdog_edges = 30000;
    ack_delay_min = 3;
    ack_delay_max = 20;

    // write at an offset from a release of its scope
    /* verilator unroll_disable */
    for (int offset = -1; offset <= 3; offset++) begin
      int w;
      int r;
      int bank = offset + 3;
      settle();
      if (offset < 0) begin
        w = write(0, bank, 120, 1'b0, random_be());
        r = release_scope(1'b0, 1);
      end else begin
        r = release_scope(1'b0);
        w = write(0, bank, 120, 1'b0, random_be(), offset);
      end
      wait_accepted(0, w);
      wait_completions();
      if (accept_edge[0][w] - release_accept_edge[r] != offset)
        fail($sformatf("write at offset %0d from its release was taken at offset %0d", offset,
                       accept_edge[0][w] - release_accept_edge[r]));
    end

    // write and release in one cycle to a clean sector of an outer bank
    /* verilator unroll_disable */
    for (int n = 0; n < 2; n++) begin
      int bank = n ? 7 : 0;
      int w;
      int r;
      settle();
      ack_delay_min = 25;
      ack_delay_max = 25;
      r = release_scope(1'b1);
      w = write(1, bank, 130 + n, 1'b1, 32'h8000_0001);
      wait_completions();
      if (accept_edge[1][w] != release_accept_edge[r])
        fail("write and release were not taken at one edge");
      if (completion_edge[completions - 1] <= accept_edge[1][w] + 25)
        fail("release completed before the acknowledge of its write could arrive");
    end
    ack_delay_min = 3;
    ack_delay_max = 20;
    settle();
    drain();

    // up to eight live epochs per scope; rel_ready low with seven closed
    begin
      int count_before;
      wb_ready_percent = 0;
      void'(write(0, 1, 140, 1'b0, 32'hFFFF_FFFF));
      settle();
      void'(release_scope(1'b0));
      /* verilator unroll_disable */
      for (int k = 0; k < 6; k++) begin
        void'(write(k % 2, 2 + k, 141, 1'b1, random_be(), 2));
        void'(release_scope(1'b1, 3));
        if (k % 2 == 0)
          void'(write(0, 2 + k, 142, 1'b0, random_be(), 2));
        void'(release_scope(1'b0, 3));
      end
      settle();
      if (closed_pending[0] != 7 || closed_pending[1] != 6)
        fail($sformatf("expected seven and six closed epochs, bench counts %0d and %0d", closed_pending[0],
                       closed_pending[1]));
      reg_expect(REG_EPOCH0, epoch_register(0), 32'h0007_0707, "EPOCH0 with seven closed");
      reg_expect(REG_EPOCH1, epoch_register(1), 32'h0007_0707, "EPOCH1 with six closed");
      count_before = releases_accepted;
      void'(release_scope(1'b1));
      cycles(60);
      if (releases_accepted != count_before)
        fail("a release was taken while scope 0 had seven closed epochs");
      wb_ready_percent = 100;
      void'(release_scope(1'b0));
      wait_completions();
    end
    drain();

    // counterexamples 1 and 2, with memory acknowledging 30 cycles after each writeback
    ack_delay_min = 30;
    ack_delay_max = 30;
    release_before_write(0);
    release_before_write(7);
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++)
      release_with_write(b, 1'b0);
    release_with_write(7, 1'b1);
    release_with_write(0, 1'b1);

    release_held_by_one_bank(40);

    // releases of epochs that no write used
    /* verilator unroll_disable */
    for (int variant = 0; variant < 6; variant++)
      empty_release_case(variant);
    ack_delay_min = 3;
    ack_delay_max = 20;

    drain();
    check_core_registers();
    flush_all();
  endtask

  // Drain walker: a write of a just-closed epoch, and the starvation hold

  task automatic starvation_case(input int bank, input int sector, input int limit, input string label,
                                 output longint taken);
    int r;
    void'(write(0, bank, sector, 1'b1, random_be()));
    settle();
    reading = 1'b1;
    fork
      while (reading) begin
        /* verilator unroll_disable */
        for (int p = 0; p < 2; p++)
          if (port_queue[p].size() < 2)
            void'(read(p, bank, sector));
        @(sampled);
      end
    join_none
    cycles(20);
    r = release_scope(1'b1);
    wait_completions(limit + 400);
    taken = completion_edge[completions - 1] - release_accept_edge[r];
    if (taken > limit + 200)
      fail($sformatf("%s: release took %0d cycles under steady reads", label, taken));
    if (taken <= limit)
      fail($sformatf("%s: release took %0d cycles, but the walker must first wait %0d", label, taken, limit));
    cycles(10);
    reading = 1'b0;
    settle();
  endtask

  // Counterexample 4: port 1 reads bank 0 up to edge r + offset, the release
  // of scope 0 is taken at r and a write of that scope at r + 1, so the
  // walker's first free slot falls on the write or after it.
  task automatic walker_merge_case(int offset);
    int errors_before = errors;
    int tag = {1'b0, 3'(open_epoch(0))};
    logic [255:0] first = fresh_data(0, 0);
    logic [255:0] second;
    int mark;
    int last_read;
    int r;
    int w;
    int count;
    int k;
    int next;
    bit merged;
    bit separate;
    string reads_to = $sformatf("reads to r%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
    void'(send(0, OP_WRITE, 0, 0, 1'b0, 32'h1, first));
    settle();
    second = fresh_data(0, 0);
    mark = wb_edges.size();
    /* verilator unroll_disable */
    for (int n = 0; n <= 20 + offset; n++)
      last_read = read(1, 0, 2);
    r = release_scope(1'b0, 20);
    w = send(0, OP_WRITE, 0, 0, 1'b0, 32'h2, second, 21);
    wait_accepted(0, w);
    wait_completions();
    settle();
    drain();
    if (accept_edge[0][w] != release_accept_edge[r] + 1)
      fail($sformatf("counterexample 4: write taken %0d edges after the release, intended 1",
                     accept_edge[0][w] - release_accept_edge[r]));
    count = writebacks_of(mark, 0, 0, tag);
    k = first_writeback_of(mark, 0, 0, tag);
    next = (k < 0) ? -1 : first_writeback_of(k + 1, 0, 0, tag);
    merged = count == 1 && wb_mask_of[k] == 32'h3 && wb_data_of[k][15:0] === {second[15:8], first[7:0]};

    // With the read stream ending before the write, the walker may claim the
    // sector before the write reaches the bank, and the write's byte then
    // leaves in a second writeback.
    separate = count == 2 && wb_mask_of[k] == 32'h1 && wb_data_of[k][7:0] === first[7:0]
               && wb_mask_of[next] == 32'h2 && wb_data_of[next][15:8] === second[15:8];
    if (!merged && !(offset < 0 && separate))
      fail($sformatf("counterexample 4, %s: %0d writebacks of sector 0 under %s, first mask %08x data %04x, expected one with mask 00000003 data %04x",
                     reads_to, count, tag_name(tag), (k < 0) ? 32'h0 : wb_mask_of[k],
                     (k < 0) ? 16'h0 : wb_data_of[k][15:0], {second[15:8], first[7:0]}));
    case_result({"counterexample 4 (the walker reads stale bytes), ", reads_to}, errors_before,
                $sformatf("release at edge %0d, write at %0d, last read at %0d, %0d writeback(s) of %s, first mask %08x",
                          release_accept_edge[r], accept_edge[0][w], accept_edge[1][last_read], count, tag_name(tag),
                          (k < 0) ? 32'h0 : wb_mask_of[k]));
  endtask

  // Counterexample 5: after 20 cycles of reads on port 0, a scope 1 write to
  // the sector that is dirty under the closed scope 0 epoch, gap cycles later.
  task automatic walker_read_case(int gap);
    int errors_before = errors;
    int tag0 = {1'b0, 3'(open_epoch(0))};
    int tag1 = {1'b1, 3'(open_epoch(1))};
    logic [255:0] first = fresh_data(0, 0);
    logic [255:0] second;
    int mark;
    int later;
    int r;
    int w;
    int k;
    void'(send(0, OP_WRITE, 0, 0, 1'b0, 32'h1, first));
    settle();
    second = fresh_data(0, 0);
    mark = wb_edges.size();
    /* verilator unroll_disable */
    for (int n = 0; n < 24; n++)
      void'(read(0, 0, 2));
    r = release_scope(1'b0, 3);
    w = send(0, OP_WRITE, 0, 0, 1'b1, 32'h2, second, gap);
    wait_accepted(0, w);
    wait_completions();
    settle();
    cycles(60);
    k = first_writeback_of(mark, 0, 0, tag0);
    if (writebacks_of(mark, 0, 0, tag0) != 1 || wb_mask_of[k] != 32'h1 || wb_data_of[k][7:0] !== first[7:0])
      fail($sformatf("counterexample 5, gap %0d: %0d writebacks of sector 0 under %s, first mask %08x, expected one with mask 00000001",
                     gap, writebacks_of(mark, 0, 0, tag0), tag_name(tag0), (k < 0) ? 32'h0 : wb_mask_of[k]));
    if (writebacks_of(mark, 0, 0, tag1) != 0)
      fail($sformatf("counterexample 5, gap %0d: the scope 1 byte left before the release of scope 1", gap));
    later = wb_edges.size();
    void'(release_scope(1'b1));
    wait_completions();
    drain();
    k = first_writeback_of(later, 0, 0, tag1);
    if (writebacks_of(later, 0, 0, tag1) != 1 || wb_mask_of[k] != 32'h2 || wb_data_of[k][15:8] !== second[15:8])
      fail($sformatf("counterexample 5, gap %0d: %0d writebacks of sector 0 under %s after its release, expected one with mask 00000002",
                     gap, writebacks_of(later, 0, 0, tag1), tag_name(tag1)));
    if (writebacks_of(later, 0, 0, tag0) != 0)
      fail($sformatf("counterexample 5, gap %0d: a second writeback under %s", gap, tag_name(tag0)));
    case_result($sformatf("counterexample 5 (the walker claims on a flag read a cycle early), gap %0d", gap), errors_before,
                $sformatf("release at edge %0d, scope 1 write at %0d", release_accept_edge[r], accept_edge[0][w]));
  endtask

  // Walker alone: sectors 32b to 32b + 31 of bank b dirty under the open
  // epoch of a scope, then its release. Every sector number is used once, and
  // nothing else touches these sectors, so only the walker can clean them.
  task automatic walker_tag_case(logic scope, inout longint slowest);
    int errors_before = errors;
    int tag = {scope, 3'(open_epoch(scope))};
    int mark;
    int done_before;
    int waited = 0;
    int r;
    /* verilator unroll_disable */
    for (int s = 0; s < SECTORS; s++)
      void'(write(s % 2, s / 32, s, scope, random_be()));
    settle();
    mark = wb_edges.size();
    done_before = completions;
    r = release_scope(scope);
    while (completions == done_before && waited <= 600) begin
      @(sampled);
      waited++;
    end
    if (completions == done_before) begin
      fail($sformatf("walker, %s: no completion within 600 cycles of the release", tag_name(tag)));
    end else begin
      longint taken = completion_edge[done_before] - release_accept_edge[r];
      if (taken > slowest)
        slowest = taken;
    end
    /* verilator unroll_disable */
    for (int s = 0; s < SECTORS; s++)
      if (writebacks_of(mark, s / 32, s, tag) != 1)
        fail($sformatf("walker, %s: %0d writebacks of bank %0d sector %0d under that tag, expected one",
                       tag_name(tag), writebacks_of(mark, s / 32, s, tag), s / 32, s));
    if (wb_edges.size() - mark != SECTORS)
      fail($sformatf("walker, %s: %0d writebacks for %0d dirty sectors", tag_name(tag), wb_edges.size() - mark,
                     SECTORS));
    case_result($sformatf("walker alone, %s", tag_name(tag)), errors_before,
                $sformatf("released at edge %0d, %0d cycles waited", release_accept_edge[r], waited));
  endtask

  // Drain rate: the listed sectors of an idle bank dirty under one scope 0
  // epoch, memory always ready. The walker needs a cycle each to search,
  // decide and claim, which gives one writeback every three cycles.
  task automatic walker_rate_case(int bank, int first_sector, int count, inout int widest, inout longint longest);
    int errors_before = errors;
    int tag = {1'b0, 3'(open_epoch(0))};
    int mark;
    int r;
    int seen = 0;
    int gap_max = 0;
    longint taken;
    longint last = -1;
    /* verilator unroll_disable */
    for (int k = 0; k < count; k++)
      void'(write(k % 2, bank, first_sector + k, 1'b0, random_be()));
    settle();
    mark = wb_edges.size();
    r = release_scope(1'b0);
    wait_completions(3 * count + 400);
    taken = completion_edge[completions - 1] - release_accept_edge[r];
    /* verilator unroll_disable */
    for (int k = mark; k < wb_edges.size(); k++) begin
      if (wb_bank_of[k] != bank)
        continue;
      if (seen < count && (wb_sector_of[k] != 8'(first_sector + seen) || wb_tag_of[k] != 4'(tag)))
        fail($sformatf("walker rate, bank %0d: writeback %0d is sector %0d %s, expected sector %0d %s", bank, seen,
                       wb_sector_of[k], tag_name(wb_tag_of[k]), first_sector + seen, tag_name(tag)));
      if (last >= 0 && wb_edges[k] - last > gap_max)
        gap_max = int'(wb_edges[k] - last);
      last = wb_edges[k];
      seen++;
    end
    if (seen != count)
      fail($sformatf("walker rate, bank %0d: %0d writebacks for %0d dirty sectors", bank, seen, count));
    if (gap_max > 3)
      fail($sformatf("walker rate, bank %0d: %0d cycles between two writebacks, the walker takes one sector every 3",
                     bank, gap_max));
    if (taken > 3 * count + 30)
      fail($sformatf("walker rate, bank %0d: %0d sectors drained in %0d cycles, more than %0d", bank, count, taken,
                     3 * count + 30));
    if (gap_max > widest)
      widest = gap_max;
    if (taken > longest)
      longest = taken;
    case_result($sformatf("walker rate, bank %0d, sectors %0d to %0d", bank, first_sector, first_sector + count - 1),
                errors_before, $sformatf("release to completion %0d cycles, widest gap %0d", taken, gap_max));
  endtask

  // The walker and an evict of one sector. Sector 60 + offset of the bank is
  // dirty under the open scope 0 epoch, a release of scope 0 is taken at edge r
  // and an evict of the sector at r + offset. Whichever claims the sector first,
  // its bytes leave once under that tag, the evict returns them, and the
  // release completes. WALKS tells which of the two sent the writeback.
  task automatic walker_evict_case(int bank, int offset, inout int by_walker, inout int by_evict);
    int errors_before = errors;
    int tag = {1'b0, 3'(open_epoch(0))};
    int sector = 60 + offset;
    logic [31:0] walks_before;
    logic [31:0] walks_after;
    int mark;
    int r;
    int e;
    string sender = "evict";
    void'(write(1, bank, sector, 1'b0, random_be()));
    settle();
    reg_read(REG_WALKS, walks_before);
    mark = wb_edges.size();
    if (offset < 0) begin
      e = evict(0, bank, sector);
      r = release_scope(1'b0, -offset);
    end else begin
      r = release_scope(1'b0);
      e = evict(0, bank, sector, offset);
    end
    wait_response(0, e);
    wait_completions();
    settle();
    cycles(10);
    reg_read(REG_WALKS, walks_after);
    if (accept_edge[0][e] - release_accept_edge[r] != offset)
      fail($sformatf("walker and evict: evict taken at offset %0d from the release, intended %0d",
                     accept_edge[0][e] - release_accept_edge[r], offset));
    if (writebacks_of(mark, bank, sector, tag) != 1)
      fail($sformatf("walker and evict at offset %0d: %0d writebacks of bank %0d sector %0d under %s, expected one",
                     offset, writebacks_of(mark, bank, sector, tag), bank, sector, tag_name(tag)));
    if (walks_after - walks_before == 1) begin
      by_walker++;
      sender = "walker";
    end else if (walks_after == walks_before)
      by_evict++;
    else
      fail($sformatf("walker and evict at offset %0d: WALKS moved by %0d for one dirty sector", offset,
                     walks_after - walks_before));
    case_result($sformatf("walker and an evict of one sector, bank %0d, evict at release %s%0d", bank,
                          (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset), errors_before,
                {"writeback sent by the ", sender});
  endtask

  task automatic test_walker();
    logic [31:0] holds;
    longint taken_default;
    longint taken_short;
    watchdog_edges = 30000;
    ack_delay_min = 1;
    ack_delay_max = 6;

    // a write stamped with the just-closed epoch to a sector dirty under it
    /* verilator unroll_disable */
    for (int n = 0; n < 2; n++) begin
      int bank = n ? 7 : 0;
      /* verilator unroll_disable */
      for (int ahead = 0; ahead <= 4; ahead++)
        for (int offset = 0; offset <= 1; offset++) begin
          int w;
          int r;
          int target = 150 + ahead;
          /* verilator unroll_disable */
          for (int s = 150; s <= target; s++)
            void'(write(1, bank, s, 1'b0, random_be()));
          settle();
          r = release_scope(1'b0);
          w = write(0, bank, target, 1'b0, random_be(), offset);
          wait_accepted(0, w);
          if (accept_edge[0][w] - release_accept_edge[r] != offset)
            fail($sformatf("walker case: write taken at offset %0d, intended %0d",
                           accept_edge[0][w] - release_accept_edge[r], offset));
          wait_completions();
          void'(read(1, bank, target));
          settle();
        end
    end

    // A closed epoch with dirty sectors in one bank only, whose walker has no free
    // snapshot entry, must not complete until memory takes writebacks again.
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++) begin
      int done_before;
      wb_ready_percent = 0;
      void'(write(0, b, 160, 1'b0, 32'hFFFF_FFFF));
      /* verilator unroll_disable */
      for (int s = 0; s < 10; s++)
        void'(write(0, b, 170 + s, 1'b1, 32'hFFFF_FFFF));
      /* verilator unroll_disable */
      for (int s = 0; s < 10; s++)
        void'(write(0, b, 170 + s, 1'b0, 32'h0000_00FF));
      cycles(40);
      done_before = completions;
      void'(release_scope(1'b0));
      cycles(40);
      if (completions != done_before)
        fail($sformatf("release completed while bank %0d held dirty sectors its walker could not take", b));
      wb_ready_percent = 100;
      settle();
      wait_completions();
    end

    // steady reads of one dirty sector must not hold off its release
    taken_default = 0;
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++) begin
      longint taken;
      starvation_case(b, 9, 32, $sformatf("bank %0d", b), taken);
      if (taken > taken_default)
        taken_default = taken;
    end
    figure("starvation_release_cycles", $sformatf("%0d", taken_default));
    reg_read(REG_HOLDS, holds);
    if (holds == 0)
      fail("HOLDS stayed zero although the walker had to hold the bank");
    reg_write(REG_CONTROL, 32'd4);
    reg_expect(REG_CONTROL, 32'd4, 32'hFF, "CONTROL");
    starvation_case(3, 200, 4, "limit 4", taken_short);
    figure("starvation_release_cycles_limit4", $sformatf("%0d", taken_short));
    if (taken_short + 16 > taken_default)
      fail($sformatf("starvation limit 4 gave %0d cycles against %0d for limit 32", taken_short, taken_default));
    reg_write(REG_CONTROL, 32'd0);
    starvation_case(1, 33, 1, "limit 0", taken_short);
    figure("starvation_release_cycles_limit0", $sformatf("%0d", taken_short));
    reg_write(REG_CONTROL, 32'(CONTROL_RESET));
    flush_all();

    // counterexamples 4 and 5, with memory acknowledging 30 cycles after each writeback
    reg_write(REG_CONTROL, 32'd255);
    ack_delay_min = 30;
    ack_delay_max = 30;
    /* verilator unroll_disable */
    for (int offset = -2; offset <= 4; offset++)
      walker_merge_case(offset);
    /* verilator unroll_disable */
    for (int gap = 0; gap <= 5; gap++)
      walker_read_case(gap);
    ack_delay_min = 1;
    ack_delay_max = 6;
    reg_write(REG_CONTROL, 32'(CONTROL_RESET));
    flush_all();

    // the walker and an evict of one sector, the evict on either side of the claim
    begin
      int by_walker = 0;
      int by_evict = 0;
      /* verilator unroll_disable */
      for (int offset = -1; offset <= 9; offset++)
        walker_evict_case(offset % 2 ? 7 : 0, offset, by_walker, by_evict);
      if (by_walker == 0 || by_evict == 0)
        fail($sformatf("walker and evict: the walker sent %0d and the evict %0d writebacks, so one order was not reached",
                       by_walker, by_evict));
      flush_all();
    end

    // every tag drained by the walker alone
    begin
      logic [31:0] walks_before;
      logic [31:0] walks_after;
      logic [31:0] splits_before;
      logic [31:0] splits_after;
      longint slowest = 0;
      reg_read(REG_WALKS, walks_before);
      reg_read(REG_SPLITS, splits_before);
      /* verilator unroll_disable */
      for (int n = 0; n < 16; n++)
        walker_tag_case(1'(n % 2), slowest);
      reg_read(REG_WALKS, walks_after);
      reg_read(REG_SPLITS, splits_after);
      if (walks_after - walks_before != 16 * SECTORS || splits_after != splits_before)
        fail($sformatf("walker alone: WALKS moved by %0d and SPLITS by %0d, expected %0d and 0",
                       walks_after - walks_before, splits_after - splits_before, 16 * SECTORS));
      figure("walker_alone_release_cycles", $sformatf("%0d", slowest));
    end

    // drain rate of the walker on an idle bank
    begin
      int widest = 0;
      longint longest = 0;
      ack_delay_min = 1;
      ack_delay_max = 1;
      /* verilator unroll_disable */
      for (int b = 0; b < BANKS; b++) begin
        walker_rate_case(b, 0, 32, widest, longest);
        walker_rate_case(b, 5, 3, widest, longest);
      end
      walker_rate_case(3, 0, SECTORS, widest, longest);
      figure("walker_drain_cycles_256", $sformatf("%0d", longest));
      figure("walker_writeback_gap", $sformatf("%0d", widest));
      ack_delay_min = 1;
      ack_delay_max = 6;
    end
    flush_all();
  endtask

  // Writeback link

  function automatic real writeback_rate(int from, int bank);
    longint first = -1;
    longint last = -1;
    int count = 0;
    /* verilator unroll_disable */
    for (int k = from; k < wb_edges.size(); k++)
      if (bank < 0 || wb_bank_of[k] == bank) begin
        if (first < 0)
          first = wb_edges[k];
        last = wb_edges[k];
        count++;
      end
    if (count < 2)
      return 0.0;
    return real'(count) / real'(last - first + 1);
  endfunction

  // An acknowledge that reaches a bank's counts in the cycle in which a split of
  // the same sector and tag adds to them. Sector 230 is written under the open
  // scope 0 epoch A and split by a scope 1 write, which sends writeback 1 of A,
  // and a scope 0 write splits the scope 1 bytes off again, while memory holds
  // every acknowledge. A second scope 1 write then splits A once more
  // (writeback 2 of A), and memory drives the acknowledge of writeback 1 at edge
  // s + 4 + offset, where s + 2 is the edge that takes that write: at offset 0
  // the acknowledge and the split's move reach the counts of A at one edge.
  // Neither may be lost: no ERROR bit, and the release of A completes only
  // once writeback 2 is acknowledged.
  task automatic ack_with_split_case(int bank, int offset);
    int errors_before = errors;
    int tag_a = {1'b0, 3'(open_epoch(0))};
    int mark;
    int w;
    int r;
    int k;
    longint start;
    longint completed;
    ack_hold = 1'b1;
    void'(write(0, bank, 230, 1'b0, 32'hFFFF_FFFF));
    void'(write(0, bank, 230, 1'b1, 32'h0000_FFFF));
    void'(write(0, bank, 230, 1'b0, 32'h00FF_00FF));
    settle();
    cycles(30);
    mark = wb_edges.size();
    start = sample_edge;
    w = write(0, bank, 230, 1'b1, 32'hFF00_0000);
    if (!time_ack(bank, tag_a, start + 4 + offset))
      fail($sformatf("acknowledge with a split, offset %0d: no writeback of %s owed an acknowledge", offset,
                     tag_name(tag_a)));
    wait_accepted(0, w);
    if (accept_edge[0][w] != start + 2)
      fail($sformatf("acknowledge with a split, offset %0d: the write was taken at edge %0d, intended %0d", offset,
                     accept_edge[0][w], start + 2));
    settle();
    cycles(20);
    ack_hold = 1'b0;
    r = release_scope(1'b0);
    wait_completions();
    drain();
    completed = completion_edge[completions - 1];
    k = first_writeback_of(mark, bank, 230, tag_a);
    if (k < 0 || writebacks_of(mark, bank, 230, tag_a) != 1)
      fail($sformatf("acknowledge with a split, offset %0d: %0d writebacks of %s after the acknowledge, expected one",
                     offset, writebacks_of(mark, bank, 230, tag_a), tag_name(tag_a)));
    else if (last_ack_edge[bank][tag_a] >= completed)
      fail($sformatf("acknowledge with a split, offset %0d: release of %s completed at edge %0d, its last writeback acknowledged at %0d",
                     offset, tag_name(tag_a), completed, last_ack_edge[bank][tag_a]));
    reg_expect(REG_ERROR, 32'h0, 32'hFF, $sformatf("ERROR after an acknowledge with a split, offset %0d", offset));
    case_result($sformatf("acknowledge in the cycle of a split of its sector and tag, bank %0d, offset %0d", bank, offset),
                errors_before, $sformatf("write at edge %0d, release at %0d completed at %0d", accept_edge[0][w],
                                         release_accept_edge[r], completed));
  endtask

  task automatic test_wblink();
    int mark;
    watchdog_edges = 16000;

    // one bank alone, a split at every cycle
    wb_ready_percent = 100;
    ack_delay_min = 2;
    ack_delay_max = 10;
    /* verilator unroll_disable */
    for (int s = 0; s < 40; s++)
      void'(write(0, 4, s, 1'b0, 32'hFFFF_FFFF));
    settle();
    mark = wb_edges.size();
    begin
      int first = submitted[0];
      /* verilator unroll_disable */
      for (int s = 0; s < 40; s++)
        void'(write(0, 4, s, 1'b1, random_be()));
      settle();
      figure("split_stream_cycles_for_40", $sformatf("%0d", accept_edge[0][first + 39] - accept_edge[0][first] + 1));
    end
    cycles(60);
    figure("wb_rate_one_bank", $sformatf("%.2f", writeback_rate(mark, 4)));
    if (wb_edges.size() - mark != 40)
      fail($sformatf("40 splits in one bank gave %0d writebacks", wb_edges.size() - mark));

    // one bank's queued writebacks leave in a burst once memory takes them
    wb_ready_percent = 0;
    /* verilator unroll_disable */
    for (int s = 0; s < 8; s++)
      void'(write(0, 4, s, 1'b0, 32'hFFFF_FFFF));
    cycles(60);
    mark = wb_edges.size();
    wb_ready_percent = 100;
    cycles(60);
    if (wb_edges.size() - mark < 6) begin
      fail($sformatf("only %0d writebacks left bank 4 after memory took them again", wb_edges.size() - mark));
    end else begin
      figure("wb_burst_cycles_for_6", $sformatf("%0d", wb_edges[mark + 5] - wb_edges[mark] + 1));
      if (wb_edges[mark + 5] - wb_edges[mark] + 1 > 6)
        fail("one bank alone did not drain its queued writebacks at one a cycle");
    end
    settle();

    // the limit of 256 unacknowledged writebacks
    wb_ready_percent = 100;
    ack_hold = 1'b1;
    /* verilator unroll_disable */
    for (int s = 0; s < 40; s++)
      for (int b = 0; b < BANKS; b++)
        void'(write(b % 2, b, 100 + s, 1'b0, 32'h0000_00FF << (8 * (s % 4))));
    /* verilator unroll_disable */
    for (int s = 0; s < 40; s++)
      for (int b = 0; b < BANKS; b++)
        void'(write(b % 2, b, 100 + s, 1'b1, 32'hFF00_0000 >> (8 * (s % 4))));
    begin
      int stable = 0;
      int last = wb_transfers + accepted[0] + accepted[1];
      while (stable < 60) begin
        @(sampled);
        if (wb_transfers + accepted[0] + accepted[1] == last)
          stable++;
        else
          stable = 0;
        last = wb_transfers + accepted[0] + accepted[1];
      end
    end
    if (wb_unacked_peak < MAX_UNACKED)
      note($sformatf("writebacks stopped at %0d unacknowledged", wb_unacked_peak));
    figure("wb_unacked_peak", $sformatf("%0d", wb_unacked_peak));
    ack_hold = 1'b0;
    ack_delay_min = 1;
    ack_delay_max = 20;
    settle();
    flush_all(8000);

    // an acknowledge with nothing outstanding sets the bank's ERROR bit
    begin
      ack_t stray;
      logic [7:0] expected_error = '0;
      reg_expect(REG_ERROR, 32'h0, 32'hFF, "ERROR before a stray acknowledge");
      /* verilator unroll_disable */
      for (int k = 0; k < BANKS; k++) begin
        stray.bank = 3'((k * 5) % BANKS);
        stray.scope = 1'(k % 2);
        stray.epoch = 3'(7 - k);
        stray.due = 0;
        stray.stray = 1'b1;
        if (unacked_bank_tag[stray.bank][{stray.scope, stray.epoch}] != 0)
          fail("stray acknowledge case not reached: the bank has writebacks outstanding");
        stray_acks.push_back(stray);
        expected_error[stray.bank] = 1'b1;
        cycles(12);
        reg_expect(REG_ERROR, 32'(expected_error), 32'hFF, $sformatf("ERROR after a stray acknowledge to bank %0d",
                                                                   stray.bank));
      end
      reg_write(REG_ERROR, 32'h0000_0020);
      reg_expect(REG_ERROR, 32'h0000_00DF, 32'hFF, "ERROR after clearing bit 5");
      reg_write(REG_ERROR, 32'h0000_0000);
      reg_expect(REG_ERROR, 32'h0000_00DF, 32'hFF, "ERROR after writing zero");
      reg_write(REG_ERROR, 32'h0000_00DF);
      reg_expect(REG_ERROR, 32'h0000_0000, 32'hFF, "ERROR after clearing every bit");
    end

    // counts still right after the stray acknowledges
    void'(write(0, 5, 210, 1'b1, random_be()));
    void'(write(1, 2, 211, 1'b1, random_be()));
    flush_all();

    // an acknowledge in the cycle of a split of the same sector and tag
    /* verilator unroll_disable */
    for (int offset = -2; offset <= 4; offset++)
      ack_with_split_case(offset + 2, offset);
    flush_all();

    // Every bank is kept supplied with splits of one sector, so once the
    // queues have filled the writebacks must leave in bank rotation.
    begin
      int errors_before = errors;
      int checked = 0;
      int sent [BANKS];
      wb_ready_percent = 100;
      ack_delay_min = 1;
      ack_delay_max = 20;
      mark = wb_edges.size();
      /* verilator unroll_disable */
      for (int k = 0; k < 24; k++)
        for (int b = 0; b < BANKS; b++)
          void'(write(b / 4, b, 220, 1'(k % 2), random_be()));
      settle();
      cycles(40);
      sent = '{default: 0};
      /* verilator unroll_disable */
      for (int k = mark; k < wb_edges.size(); k++) begin
        sent[wb_bank_of[k]]++;
        if (k >= mark + 16 && k + 40 < wb_edges.size()) begin
          checked++;
          if (wb_bank_of[k] != (wb_bank_of[k - 1] + 1) % BANKS) begin
            fail($sformatf("writeback %0d of the rotation case came from bank %0d after bank %0d", k - mark,
                           wb_bank_of[k], wb_bank_of[k - 1]));
            break;
          end
        end
      end
      /* verilator unroll_disable */
      for (int b = 0; b < BANKS; b++)
        if (sent[b] != 23)
          fail($sformatf("bank %0d sent %0d writebacks for 23 splits", b, sent[b]));
      case_result("writebacks of eight banks in rotation", errors_before,
                  $sformatf("%0d of %0d writebacks checked", checked, wb_edges.size() - mark));
      flush_all();
    end

    // All eight banks competing: every sector of every bank is written under
    // scope 1 and then split by a scope 0 write. Memory is slow and acknowledges
    // out of order. The scope 0 bytes are left dirty to keep the run short.
    wb_ready_percent = 90;
    ack_delay_min = 1;
    ack_delay_max = 40;
    /* verilator unroll_disable */
    for (int s = 0; s < SECTORS; s++) begin
      /* verilator unroll_disable */
      for (int b = 0; b < BANKS; b++)
        void'(write(b % 2, b, s, 1'b1, 32'h1 << (s % 32)));
    end
    settle(6000);
    mark = wb_edges.size();
    /* verilator unroll_disable */
    for (int s = 0; s < SECTORS; s++) begin
      /* verilator unroll_disable */
      for (int b = 0; b < BANKS; b++)
        void'(write((b + 1) % 2, b, s, 1'b0, 32'h8000_0000 >> (s % 32)));
    end
    settle(8000);
    cycles(100);
    figure("wb_rate_eight_banks", $sformatf("%.2f", writeback_rate(mark, -1)));
    if (wb_edges.size() - mark != BANKS * SECTORS)
      fail($sformatf("%0d splits over eight banks gave %0d writebacks", BANKS * SECTORS, wb_edges.size() - mark));
    drain(4000);
  endtask

  // A closed tag past 256 unacknowledged writebacks
  // A write in the release's stamp lag waits behind an evict that a full queue
  // holds back, and lands on sector 0 after the walker has claimed it. With
  // bank 0's acknowledges held, the walker's 257th claim of the tag then stays
  // in the slice while 256 are unacknowledged.
  task automatic test_requeue();
    int errors_before = errors;
    int bank = 0;
    int other = 3;
    logic scope = 1'b1;
    int tag = {scope, 3'(open_epoch(scope))};
    logic [255:0] first_data;
    logic [255:0] late_data;
    logic [31:0] walks_before;
    logic [31:0] walks_after;
    logic [31:0] splits_before;
    logic [31:0] splits_after;
    int last_write;
    int last_evict;
    int late;
    int r;
    int mark;
    int sent = 0;
    int stable = 0;
    int done_before;
    longint completed;
    longint acknowledged;
    watchdog_edges = sample_edge + 10000;

    reg_read(REG_WALKS, walks_before);
    reg_read(REG_SPLITS, splits_before);
    mark = wb_edges.size();
    done_before = completions;

    // memory stopped, one byte a sector dirty in bank
    wb_ready_percent = 0;
    first_data = fresh_data(bank, 0);
    void'(send(0, OP_WRITE, bank, 0, scope, 32'h1, first_data));
    /* verilator unroll_disable */
    for (int s = 1; s < SECTORS; s++)
      last_write = write(0, bank, s, scope, 32'h1 << (s % 32));

    // bank other's queue and the output buffer full, the ninth evict waiting
    /* verilator unroll_disable */
    for (int s = 0; s < 12; s++)
      void'(write(1, other, 40 + s, ~scope, 32'hFFFF_FFFF));
    /* verilator unroll_disable */
    for (int s = 0; s < 9; s++)
      last_evict = evict(1, other, 40 + s);
    wait_accepted(0, last_write);
    wait_accepted(1, last_evict);
    cycles(30);
    if (latency_of[1].exists(last_evict))
      fail($sformatf("requeue: the ninth evict of bank %0d was answered with memory stopped", other));
    if (!latency_of[1].exists(last_evict - 1))
      fail($sformatf("requeue: the eighth evict of bank %0d waited with memory stopped", other));

    // release, and a write of sector 0 in its stamp lag
    late_data = fresh_data(bank, 0);
    r = release_scope(scope);
    late = send(1, OP_WRITE, bank, 0, scope, 32'h100, late_data, 1);
    wait_accepted(1, late);
    if (accept_edge[1][late] != release_accept_edge[r] + 1)
      fail($sformatf("requeue: write taken %0d edges after the release, intended 1",
                     accept_edge[1][late] - release_accept_edge[r]));
    cycles(20);

    // memory takes writebacks and acknowledges bank other's alone
    held_ack_bank = bank;
    ack_delay_min = 3;
    ack_delay_max = 3;
    wb_ready_percent = 100;
    while (stable < 100) begin
      @(sampled);
      if (wb_transfers == sent)
        stable++;
      else
        stable = 0;
      sent = wb_transfers;
    end
    reg_read(REG_WALKS, walks_after);
    reg_read(REG_SPLITS, splits_after);

    // The bank's count of the tag is at least its walker writebacks, since none
    // of them has been acknowledged. One more than the 256 sent shows the case.
    if (unacked_bank_tag[bank][tag] != MAX_UNACKED || walks_after - walks_before != SECTORS + 1)
      fail($sformatf("requeue: case not reached, bank %0d has %0d writebacks of %s unacknowledged and WALKS moved by %0d, expected %0d and %0d",
                     bank, unacked_bank_tag[bank][tag], tag_name(tag), walks_after - walks_before, MAX_UNACKED,
                     SECTORS + 1));
    if (splits_after - splits_before != 9)
      fail($sformatf("requeue: SPLITS moved by %0d for 9 evicts of dirty sectors", splits_after - splits_before));
    if (!latency_of[1].exists(last_evict))
      fail("requeue: the ninth evict was not answered once memory took writebacks");
    if (completions != done_before)
      fail($sformatf("requeue: release of %s completed with its writebacks unacknowledged", tag_name(tag)));

    // every acknowledge, then the completion
    held_ack_bank = -1;
    ack_delay_min = 1;
    ack_delay_max = 20;
    wait_completions();
    drain();
    completed = completion_edge[completions - 1];
    acknowledged = last_ack_edge[bank][tag];
    if (completions != done_before + 1 || completion_tag[completions - 1] != 4'(tag))
      fail($sformatf("requeue: %0d completions, the last of %s, expected one of %s", completions - done_before,
                     tag_name(completion_tag[completions - 1]), tag_name(tag)));
    else if (acknowledged >= completed)
      fail($sformatf("requeue: release of %s completed at edge %0d, its last writeback acknowledged at %0d",
                     tag_name(tag), completed, acknowledged));
    if (writebacks_of(mark, bank, 0, tag) != 2)
      fail($sformatf("requeue: %0d writebacks of sector 0 under %s, expected two", writebacks_of(mark, bank, 0, tag),
                     tag_name(tag)));
    if (memory_data[bank][0][0] !== first_data[7:0] || memory_data[bank][0][8] !== late_data[71:64])
      fail($sformatf("requeue: memory holds %02x and %02x in bytes 0 and 8 of sector 0, written %02x and %02x",
                     memory_data[bank][0][0], memory_data[bank][0][8], first_data[7:0], late_data[71:64]));
    case_result("walker claim past 256 unacknowledged writebacks of one tag", errors_before,
                $sformatf("release at edge %0d, stamp-lag write at %0d, evict answered at %0d, completion at %0d after the last acknowledge at %0d",
                          release_accept_edge[r], accept_edge[1][late],
                          accept_edge[1][last_evict] + latency_of[1][last_evict], completed, acknowledged));
    flush_all();
  endtask

  // Writebacks of one tag granted and not sent
  // Memory takes every writeback and acknowledges none of bank 0's. Once 256 are
  // out, the arbiter's output buffer and the bank's queue still fill, so the
  // bank counts 256 + 4 + DEPTH writebacks of the tag unacknowledged.
  task automatic test_backlog();
    int errors_before = errors;
    int bank = 0;
    int pairs = MAX_UNACKED + 8;
    logic scope = 1'b0;
    int tag = {scope, 3'(open_epoch(scope))};
    logic [31:0] splits_before;
    logic [31:0] splits_after;
    int last_evict;
    int sent = 0;
    int stable = 0;
    watchdog_edges = sample_edge + 10000;

    reg_read(REG_SPLITS, splits_before);
    held_ack_bank = bank;
    wb_ready_percent = 100;
    /* verilator unroll_disable */
    for (int k = 0; k < pairs; k++) begin
      void'(write(0, bank, k % SECTORS, scope, 32'h1 << (k % 32)));
      last_evict = evict(0, bank, k % SECTORS);
    end
    while (stable < 100) begin
      @(sampled);
      if (wb_transfers == sent)
        stable++;
      else
        stable = 0;
      sent = wb_transfers;
    end
    reg_read(REG_SPLITS, splits_after);

    // Every evict made its writeback, and 256 of them are out.
    if (unacked_bank_tag[bank][tag] != MAX_UNACKED || splits_after - splits_before != pairs)
      fail($sformatf("backlog: case not reached, bank %0d has %0d writebacks of %s unacknowledged and SPLITS moved by %0d, expected %0d and %0d",
                     bank, unacked_bank_tag[bank][tag], tag_name(tag), splits_after - splits_before, MAX_UNACKED,
                     pairs));

    held_ack_bank = -1;
    wait_accepted(0, last_evict);
    drain();
    case_result("writebacks of one tag granted and queued past 256 unacknowledged", errors_before,
                $sformatf("%0d write and evict pairs to bank %0d", pairs, bank));
    flush_all();
  endtask

  // Core reset in mid-traffic

  bit background = 1'b0;

  task automatic background_traffic(int release_every);
    int since_release = 0;
    while (background) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 2; p++)
        if (port_queue[p].size() < 3) begin
          int bank = $urandom_range(7, 0);
          int sector = 2 * $urandom_range(20, 0) + p;
          case ($urandom_range(3, 0))
            0: void'(read(p, bank, sector));
            1: void'(write(p, bank, sector, 1'($urandom_range(1, 0)), random_be()));
            2: void'(write(p, bank, sector, 1'($urandom_range(1, 0)), random_be()));
            default: void'(read(p, bank, sector, $urandom_range(2, 0)));
          endcase
        end
      since_release++;
      if (release_every > 0 && since_release >= release_every && release_queue.size() == 0 && !release_present) begin
        void'(release_scope(1'($urandom_range(1, 0))));
        since_release = 0;
      end
      @(sampled);
    end
  endtask

  task automatic core_reset_case(int length, real fall_phase, real rise_phase);
    logic [31:0] value;
    bit error;
    bit cut;
    int waits;
    int read_index [2];
    int first_index [2];
    int written_back;
    int waited = 0;
    int errors_before = errors;
    int fabric_resets_before = fabric_reset_count;
    int first_cycle_errors;

    // wait until writebacks are outstanding
    while (unacked_total == 0 && waited < 400) begin
      @(sampled);
      waited++;
    end
    if (unacked_total == 0)
      fail("core reset case not reached: no writeback outstanding");
    note($sformatf("core reset with %0d writebacks unacknowledged", unacked_total));
    written_back = unacked_total;
    background = 1'b0;
    port_queue[0].delete();
    port_queue[1].delete();
    release_queue.delete();

    core_reset_assert(fall_phase);
    repeat (6) @(posedge clk_core);

    // Requests held through the reset are taken in the first ready cycle: a read
    // on port 0, a write on port 1 (with reads behind it that check it), and the
    // release in the first cycle of rel_ready.
    read_index[0] = read(0, 0, 250);
    first_index[0] = read_index[0];
    first_index[1] = write(1, 7, 252, 1'b0, 32'hFFFF_FFFF);
    read_index[1] = read(1, 7, 251);
    void'(read(1, 7, 252));
    void'(release_scope(1'b1));
    repeat (10) @(posedge clk_core);

    // core registers answer ERROR, ID answers normally
    ahb_transfer(1'b0, REG_READS, '0, value, error, waits, cut);
    if (!error)
      fail("AHB read of READS during core reset did not give ERROR");
    ahb_transfer(1'b1, REG_CONTROL, 32'h77, value, error, waits, cut);
    if (!error)
      fail("AHB write of CONTROL during core reset did not give ERROR");
    ahb_transfer(1'b0, REG_ID, '0, value, error, waits, cut);
    if (error || value !== ID_VALUE)
      fail($sformatf("ID during core reset reads %08x (error %0d)", value, error));
    while (edge_count < core_fall_edge + length)
      @(posedge clk_core);
    core_reset_release(rise_phase);

    wait_response(0, read_index[0]);
    wait_response(1, read_index[1]);
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++)
      if (!accept_edge[p].exists(read_index[p]))
        fail("request held through reset was not taken");
    settle();
    wait_completions();
    if (release_accept_edge[releases_accepted - 1] <= core_rise_edge + 2)
      fail($sformatf("release offered during the core reset was taken at edge %0d, rst_core_n rose before edge %0d",
                     release_accept_edge[releases_accepted - 1], core_rise_edge));
    first_cycle_errors = errors;
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++)
      if (accept_edge[p][first_index[p]] != first_ready_edge[p])
        fail($sformatf("port %0d: the %s held through the core reset was taken at edge %0d, req%0d_ready first high at %0d",
                       p, p ? "write" : "read", accept_edge[p][first_index[p]], p, first_ready_edge[p]));
    if (latency_of[0][read_index[0]] != READ_LATENCY)
      fail($sformatf("read taken in the first ready cycle after a core reset took %0d cycles", latency_of[0][read_index[0]]));
    if (release_accept_edge[releases_accepted - 1] != first_rel_ready_edge)
      fail($sformatf("release held through the core reset was taken at edge %0d, rel_ready first high at %0d",
                     release_accept_edge[releases_accepted - 1], first_rel_ready_edge));
    case_result("request on each port and a release in the first cycle of ready after a core reset", first_cycle_errors,
                $sformatf("rst_core_n rose before edge %0d; req0 and req1 ready from %0d and %0d, rel_ready from %0d",
                          core_rise_edge, first_ready_edge[0], first_ready_edge[1], first_rel_ready_edge));
    cycles(10);
    reg_expect(REG_CONTROL, 32'(CONTROL_RESET), 32'hFF, "CONTROL after core reset");
    reg_expect(REG_ERROR, 32'h0, 32'hFF, "ERROR after core reset with writebacks outstanding");
    check_core_registers(1'b0);

    // three reads, a write to a clean sector of the open epoch and an empty
    // release since the reset: nothing else may count
    /* verilator unroll_disable */
    for (int pass = 0; pass < 2; pass++) begin
      reg_expect(REG_SPLITS, 32'h0, '1, "SPLITS after core reset");
      reg_expect(REG_WALKS, 32'h0, '1, "WALKS after core reset");
      reg_expect(REG_HOLDS, 32'h0, '1, "HOLDS after core reset");
      reg_expect(REG_READS, 32'd3, '1, "READS after core reset");
      reg_expect(REG_WRITES, 32'd1, '1, "WRITES after core reset");
      reg_expect(REG_RELEASES, 32'd1, '1, "RELEASES after core reset");
      cycles(100);
    end
    if (fabric_reset_count != fabric_resets_before || !rst_fabric_n)
      fail("rst_fabric_n fell during the core reset case");
    case_result("core reset alone in mid-traffic", errors_before,
                $sformatf("rst_core_n low for %0d edges with %0d writebacks unacknowledged, rst_fabric_n high throughout",
                          length, written_back));
  endtask

  task automatic test_reset_core();
    watchdog_edges = 9000;
    wb_ready_percent = 60;
    ack_delay_min = 10;
    ack_delay_max = 60;

    // the release offered through the power-up reset is taken only after it
    wait_completions();
    if (releases_accepted != 1 || release_accept_edge[0] <= core_rise_edge + 2)
      fail($sformatf("release offered during the power-up reset: %0d taken, first at edge %0d, rst_core_n rose before edge %0d",
                     releases_accepted, releases_accepted ? release_accept_edge[0] : -1, core_rise_edge));

    // data written well before a reset survives it
    void'(write(0, 0, 250, 1'b0, 32'hFFFF_FFFF));
    void'(write(1, 7, 251, 1'b1, 32'hFFFF_FFFF));
    settle();
    cycles(30);

    background = 1'b1;
    fork
      background_traffic(40);
    join_none
    cycles(250);
    core_reset_case(60, 0.37, 0.61);
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++)
      if (!shadow_known[p ? 7 : 0][p ? 251 : 250][0])
        fail($sformatf("bench lost track of the data written before the reset (last touched at edge %0d)",
                       last_touch_edge[p ? 7 : 0][p ? 251 : 250]));

    background = 1'b1;
    fork
      background_traffic(30);
    join_none
    cycles(200);
    core_reset_case(50, 0.83, 0.12);

    background = 1'b1;
    fork
      background_traffic(50);
    join_none
    cycles(150);
    background = 1'b0;
    flush_all();

    // A core reset that falls inside a core-register access ends it with OKAY or
    // ERROR. A read of READS that ends with OKAY must show the count from before
    // the reset, and CONTROL must hold its reset value after a cut write.
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      bit write_access = k % 2;
      string kind = write_access ? "CONTROL write" : "READS read";
      string outcome;
      logic [31:0] value;
      logic [31:0] expected_reads;
      bit error;
      bit cut;
      int waits;
      /* verilator unroll_disable */
      for (int n = 0; n <= k % 3; n++)
        void'(read(n % 2, k % BANKS, 240 + n));
      settle();
      cycles(10);
      expected_reads = 32'(count_reads);
      fork
        ahb_transfer(write_access, write_access ? REG_CONTROL : REG_READS, 32'h55, value, error, waits, cut);
        begin
          repeat (1 + k / 4) @(posedge clk_fabric);
          core_reset_assert(((k / 2) % 2) ? 0.7 : 0.2);
        end
      join
      if (!write_access && !error && value !== expected_reads)
        fail($sformatf("READS read cut by a core reset at offset %0d answered OKAY with %0d, the count was %0d", k,
                       value, expected_reads));
      while (edge_count < core_fall_edge + 24)
        @(posedge clk_core);
      core_reset_release(0.5);
      wait (!core_in_reset);
      cycles(10);
      reg_expect(REG_CONTROL, 32'(CONTROL_RESET), 32'hFF, "CONTROL after a core reset inside a register access");
      outcome = error ? "ERROR" : "OKAY";
      $display("CASE core reset inside a %s, offset %0d: %s after %0d wait states", kind, k, outcome, waits);
    end

    // AHB accesses in the cycles around the end of a core reset
    begin
      int errors_before = errors;
      int window = 0;
      /* verilator unroll_disable */
      for (int delay = 0; delay < 10; delay++)
        core_reset_end_access(delay, delay % 2 == 0, window);
      if (window == 0)
        fail("no AHB access had its address phase in the first two fabric edges after the core side left reset");
      case_result("AHB access in the cycle a core reset ends", errors_before,
                  $sformatf("%0d of 10 accesses in the first two fabric edges after the core side left reset", window));
    end
    check_core_registers();
  endtask

  // A core-register access whose address phase is sampled delay + 2 fabric edges
  // after the edge before which rst_core_n rises, two fabric edges into the
  // sweep, so from before the core side leaves reset to several edges after. The fabric side sees that through a two-flop
  // synchronizer, so an address phase at the first or second fabric edge after
  // it may still end with ERROR, and then writes nothing. One before it ends
  // with ERROR, and one from the third edge on is served.
  task automatic core_reset_end_access(int delay, bit write_access, inout int window);
    logic [31:0] value;
    logic [7:0] stored = 8'(8'h41 + delay);
    bit error;
    bit cut;
    int waits;
    longint after;
    string kind = write_access ? "CONTROL write" : "READS read";
    string outcome;
    settle();
    core_reset_assert(0.4);
    while (edge_count < core_fall_edge + 20)
      @(posedge clk_core);
    fork
      begin
        repeat (2) @(posedge clk_fabric);
        core_reset_release(0.3 + 0.1 * (delay % 3));
      end
      begin
        repeat (delay) @(posedge clk_fabric);
        ahb_transfer(write_access, write_access ? REG_CONTROL : REG_READS, 32'(stored), value, error, waits, cut);
      end
    join
    wait (!core_in_reset);
    outcome = error ? "ERROR" : "OKAY";
    after = ahb_address_fabric_edges - core_exit_fabric_edges;
    if (after >= 1 && after <= 2)
      window++;
    if (after <= 0 && !error)
      fail($sformatf("AHB access sampled %0d fabric edges before the core side left reset ended with OKAY", -after));
    if (after >= 3 && error)
      fail($sformatf("AHB access sampled %0d fabric edges after the core side left reset ended with ERROR", after));
    if (!write_access && !error && value !== 32'h0)
      fail($sformatf("READS read just after a core reset answered OKAY with %0d", value));
    cycles(10);
    reg_expect(REG_CONTROL, error || !write_access ? 32'(CONTROL_RESET) : 32'(stored), 32'hFF,
               $sformatf("CONTROL after a %s write sampled %0d fabric edges after the core side left reset",
                         error ? "ERROR" : "OKAY", after));
    $display("CASE AHB %s at fabric edge %0d after the core side left reset: %s after %0d wait states", kind, after,
             outcome, waits);
    reg_write(REG_CONTROL, 32'(CONTROL_RESET));
  endtask

  // Fabric reset at each phase of a core-register access

  task automatic fabric_reset_pulse(int delay_cycles, real phase);
    repeat (delay_cycles) @(posedge clk_fabric);
    #(fabric_period_ns * phase);
    rst_fabric_n = 1'b0;
    repeat (3) @(posedge clk_fabric);
    #(fabric_period_ns * 0.4);
    rst_fabric_n = 1'b1;
    // The fabric side leaves reset four or five edges after rst_fabric_n rises,
    // so the next address phase is sampled at the sixth.
    repeat (4) @(posedge clk_fabric);
  endtask

  // A pulse on rst_fabric_n between two fabric edges, placed away from the
  // points at which the master drives and samples, so that the master never sees it.
  task automatic fabric_reset_glitch(int delay_cycles);
    repeat (delay_cycles + 1) @(posedge clk_fabric);
    #(fabric_period_ns * 0.3);
    rst_fabric_n = 1'b0;
    #(fabric_period_ns * 0.3);
    rst_fabric_n = 1'b1;
    repeat (6) @(posedge clk_fabric);
  endtask

  // an address phase of a CONTROL write that the slave must ignore with hreadyout high
  task automatic ignored_write(logic [7:0] value, string label);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_CONTROL;
    ahb_hwrite = 1'b1;
    repeat (2) begin
      #(fabric_sample);
      if (!ahb_hreadyout)
        fail($sformatf("ahb_hreadyout low after an address phase %s", label));
      @(posedge clk_fabric);
      #(fabric_drive);
      ahb_idle();
      ahb_hwdata = 32'(value);
    end
  endtask

  // CONTROL after a write that a fabric reset cut. An address phase sampled at
  // the first fabric edge after the fall is still taken, and stores the data of
  // its data phase once or not at all. One sampled at the second edge or later
  // is dropped, and a write cut in its data phase takes effect once or not at
  // all.
  function automatic bit cut_write_outcome(bit cut, int address_edge, logic [7:0] old_value, logic [7:0] new_value,
                                           logic [7:0] driven, logic [7:0] result, output string expectation);
    if (!cut) begin
      expectation = $sformatf("%02x, the write was not cut", new_value);
      return result === new_value;
    end
    if (address_edge == 0) begin
      expectation = $sformatf("%02x or %02x, cut in the data phase", old_value, new_value);
      return result === old_value || result === new_value;
    end
    if (address_edge == 1) begin
      expectation = $sformatf("%02x or %02x, address phase at fabric edge 1 after the fall", old_value, driven);
      return result === old_value || result === driven;
    end
    expectation = $sformatf("%02x, address phase at fabric edge %0d after the fall dropped", old_value, address_edge);
    return result === old_value;
  endfunction

  // core-side requests taken while rst_fabric_n is low, and in the core cycles
  // in which the fabric side leaves reset
  bit core_side_watch = 1'b0;
  int fabric_reset_accepts = 0;
  int fabric_exit_accepts = 0;

  task automatic test_reset_fabric();
    logic [7:0] current = CONTROL_RESET;
    int errors_before = errors;
    int fabric_resets_before = fabric_reset_count;
    int core_resets_before = core_reset_count;
    watchdog_edges = 12000;
    wb_ready_percent = 100;
    ack_delay_min = 1;
    ack_delay_max = 10;

    background = 1'b1;
    core_side_watch = 1'b1;
    fork
      background_traffic(60);
      begin
        int last = accepted[0] + accepted[1];
        while (core_side_watch) begin
          @(sampled);
          if (!rst_fabric_n)
            fabric_reset_accepts += accepted[0] + accepted[1] - last;
          if (fabric_exit_core_edge >= 0 && sample_edge > fabric_exit_core_edge && sample_edge <= fabric_exit_core_edge + 3)
            fabric_exit_accepts += accepted[0] + accepted[1] - last;
          last = accepted[0] + accepted[1];
        end
      end
    join_none

    // a fabric reset with the port idle
    fabric_reset_pulse(0, 0.5);
    reg_expect(REG_CONTROL, 32'(current), 32'hFF, "CONTROL after a fabric reset with the port idle");
    reg_write(REG_CONTROL, 32'h0000_0021);
    reg_expect(REG_CONTROL, 32'h21, 32'hFF, "CONTROL written after a fabric reset");
    current = 8'h21;

    // a core-register write cut at each phase
    /* verilator unroll_disable */
    for (int delay = 0; delay <= 10; delay++) begin
      logic [7:0] next = current ^ 8'(8'h5A + delay);
      logic [31:0] value;
      logic [31:0] ignored;
      bit error;
      bit cut;
      int waits;
      bit write_cut;
      int address_edge;
      string expectation;
      if (next == 0)
        next = 8'h81;
      fork
        ahb_transfer(1'b1, REG_CONTROL, 32'(next), ignored, error, waits, write_cut);
        fabric_reset_pulse(delay, 0.55);
      join
      address_edge = ahb_cut_address_edge;
      // first access right after the reset ends
      ahb_transfer(1'b0, REG_CONTROL, '0, value, error, waits, cut);
      if (error || cut)
        fail($sformatf("first CONTROL read after a fabric reset at phase %0d failed", delay));
      else if (!cut_write_outcome(write_cut, address_edge, current, next, next, value[7:0], expectation))
        fail($sformatf("fabric reset at phase %0d of a CONTROL write left %02x, expected %s", delay, value[7:0],
                       expectation));
      else
        current = value[7:0];
      reg_expect(REG_CONTROL, 32'(current), 32'hFF, "CONTROL read again");
    end

    // the same with the master driving zero data once its reset is seen
    ahb_cut_keeps_data = 1'b0;
    /* verilator unroll_disable */
    for (int delay = 0; delay <= 3; delay++) begin
      logic [7:0] next = current ^ 8'h3C;
      logic [31:0] value;
      logic [31:0] ignored;
      bit error;
      bit cut;
      int waits;
      bit write_cut;
      int address_edge;
      string expectation;
      fork
        ahb_transfer(1'b1, REG_CONTROL, 32'(next), ignored, error, waits, write_cut);
        fabric_reset_pulse(delay, 0.55);
      join
      address_edge = ahb_cut_address_edge;
      ahb_transfer(1'b0, REG_CONTROL, '0, value, error, waits, cut);
      if (error || cut)
        fail($sformatf("first CONTROL read after a fabric reset at phase %0d failed", delay));
      else if (!cut_write_outcome(write_cut, address_edge, current, next, 8'h00, value[7:0], expectation))
        fail($sformatf("fabric reset at phase %0d of a CONTROL write, zero data after the cut, left %02x, expected %s",
                       delay, value[7:0], expectation));
      $display("CASE fabric reset at phase %0d of a CONTROL write, zero data after the cut: CONTROL %02x, expected %s",
               delay, value[7:0], expectation);
      current = value[7:0];
    end
    ahb_cut_keeps_data = 1'b1;

    // a core-register read cut at each phase
    /* verilator unroll_disable */
    for (int delay = 0; delay <= 10; delay++) begin
      logic [31:0] value;
      bit error;
      bit cut;
      int waits;
      fork
        ahb_transfer(1'b0, REG_EPOCH0, '0, value, error, waits, cut);
        fabric_reset_pulse(delay, 0.2);
      join
      ahb_transfer(1'b0, REG_CONTROL, '0, value, error, waits, cut);
      if (error || cut || value[7:0] !== current)
        fail($sformatf("first CONTROL read after a fabric reset cut a read at phase %0d gave %02x (error %0d)",
                       delay, value[7:0], error));
      reg_write(REG_CONTROL, 32'(current ^ 8'h0F));
      current = current ^ 8'h0F;
      reg_expect(REG_CONTROL, 32'(current), 32'hFF, "CONTROL written after a cut read");
    end

    // A fabric reset shorter than a fabric cycle, at each phase of a CONTROL
    // write. The master keeps its transfer going because it is not reset, and the
    // slave may leave its reset while the core still acknowledges the cut request.
    /* verilator unroll_disable */
    for (int delay = 0; delay <= 8; delay++) begin
      logic [7:0] next = current ^ 8'(8'h66 + delay);
      logic [31:0] value;
      logic [31:0] ignored;
      bit error;
      bit cut;
      int waits;
      fork
        ahb_transfer(1'b1, REG_CONTROL, 32'(next), ignored, error, waits, cut);
        fabric_reset_glitch(delay);
      join
      ahb_transfer(1'b0, REG_CONTROL, '0, value, error, waits, cut);
      if (error || cut)
        fail($sformatf("first CONTROL read after a short fabric reset at phase %0d failed", delay));
      else if (value[7:0] !== current && value[7:0] !== next)
        fail($sformatf("short fabric reset at phase %0d of a CONTROL write left %02x, expected %02x or %02x", delay,
                       value[7:0], current, next));
      else
        current = value[7:0];
      reg_expect(REG_CONTROL, 32'(current), 32'hFF, "CONTROL read again after a short fabric reset");
    end

    // address phases during a fabric reset, and before the fabric side has left it, are ignored
    begin
      @(posedge clk_fabric);
      #(fabric_period_ns * 0.3);
      rst_fabric_n = 1'b0;
      repeat (4) @(posedge clk_fabric);
      #(fabric_drive);
      ignored_write(8'hC3, "during a fabric reset");
      #(fabric_period_ns * 0.1);
      rst_fabric_n = 1'b1;
      @(posedge clk_fabric);
      #(fabric_drive);
      ignored_write(8'hC5, "in the second fabric edge after the reset");
      reg_expect(REG_CONTROL, 32'(current), 32'hFF, "CONTROL after writes presented during a fabric reset");
    end

    // accesses sampled at the first fabric edge after the fabric side leaves reset
    fabric_first_cycle_case(1'b0, REG_ID, 32'h0);
    fabric_first_cycle_case(1'b1, REG_CONTROL, 32'h0000_0093);
    fabric_first_cycle_case(1'b0, REG_CONTROL, 32'h0000_0093);
    current = 8'h93;
    reg_expect(REG_CONTROL, 32'(current), 32'hFF, "CONTROL after accesses in the first fabric cycle after a reset");

    reg_write(REG_CONTROL, 32'(CONTROL_RESET));
    background = 1'b0;
    cycles(4);
    core_side_watch = 1'b0;
    if (core_reset_count != core_resets_before || !rst_core_n)
      fail("rst_core_n fell during the fabric reset test");
    if (fabric_reset_accepts == 0)
      fail("the core side took no request while rst_fabric_n was low");
    if (fabric_exit_accepts == 0)
      fail("the core side took no request in the core cycles in which the fabric side left reset");
    flush_all();
    check_core_registers();
    case_result("fabric reset alone in mid-traffic", errors_before,
                $sformatf("%0d fabric resets; requests taken: %0d with rst_fabric_n low, %0d in the core cycles in which the fabric side left reset",
                          fabric_reset_count - fabric_resets_before, fabric_reset_accepts, fabric_exit_accepts));
  endtask

  // A fabric reset, then one access whose address phase is sampled at the fifth
  // fabric edge after rst_fabric_n rises, the first at which the fabric side is
  // out of reset. It is taken and served normally: ID with no wait state, a
  // core register after the handshake that the reset may have cut has settled.
  task automatic fabric_first_cycle_case(bit write_access, logic [11:0] address, logic [31:0] data);
    int errors_before = errors;
    logic [31:0] value;
    bit error;
    bit cut;
    int waits;
    longint rise_edges;
    string name = $sformatf("read of %03x", address);
    @(posedge clk_fabric);
    #(fabric_period_ns * 0.3);
    if (write_access)
      name = $sformatf("write of %03x", address);
    rst_fabric_n = 1'b0;
    repeat (3) @(posedge clk_fabric);
    #(fabric_period_ns * 0.4);
    rst_fabric_n = 1'b1;
    rise_edges = fabric_edges;
    repeat (3) @(posedge clk_fabric);
    ahb_transfer(write_access, address, data, value, error, waits, cut);
    if (ahb_address_fabric_edges - rise_edges != 5)
      fail($sformatf("first fabric cycle after a reset, %s: address phase sampled at fabric edge %0d after the rise, intended 5",
                     name, ahb_address_fabric_edges - rise_edges));
    if (error || cut)
      fail($sformatf("first fabric cycle after a reset, %s: error %0d, cut %0d", name, error, cut));
    check_wait_states(address, waits);
    if (address == REG_ID && (value !== ID_VALUE || waits != 0))
      fail($sformatf("first fabric cycle after a reset: ID reads %08x after %0d wait states", value, waits));
    if (address == REG_CONTROL && !write_access && value[7:0] !== data[7:0])
      fail($sformatf("first fabric cycle after a reset: CONTROL reads %02x, expected %02x", value[7:0], data[7:0]));
    case_result($sformatf("AHB %s in the first fabric cycle after a fabric reset", name), errors_before,
                $sformatf("address phase at fabric edge 5 after rst_fabric_n rose, %0d wait states", waits));
  endtask

  // Registers

  task automatic test_registers();
    logic [31:0] value;
    bit error;
    bit cut;
    int waits;
    watchdog_edges = 6000;

    ahb_transfer(1'b0, REG_ID, '0, value, error, waits, cut);
    if (value !== ID_VALUE || error)
      fail($sformatf("ID reads %08x", value));
    if (waits != 0)
      fail($sformatf("ID read took %0d wait states", waits));
    reg_expect(REG_CONTROL, 32'(CONTROL_RESET), 32'hFF, "CONTROL after reset");
    reg_expect(REG_ERROR, 32'h0, 32'hFF, "ERROR after reset");
    reg_expect(REG_HOLDS, 32'h0, '1, "HOLDS after reset");
    check_core_registers();

    // read and write
    reg_write(REG_CONTROL, 32'h0000_005A);
    reg_expect(REG_CONTROL, 32'h5A, 32'hFF, "CONTROL");
    reg_write(REG_CONTROL, 32'hFFFF_FF03);
    reg_expect(REG_CONTROL, 32'h03, 32'hFF, "CONTROL upper bits");
    begin
      logic [31:0] ignored;
      ahb_transfer(1'b1, REG_CONTROL, 32'h0000_0011, ignored, error, waits, cut, 3'b000);
      if (error)
        fail("byte-sized write to CONTROL gave ERROR");
      reg_expect(REG_CONTROL, 32'h11, 32'hFF, "CONTROL after a byte-sized write");
    end
    reg_write(REG_CONTROL, 32'(CONTROL_RESET));

    // read-only and unmapped addresses
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_READS, 32'h0000_0100);
    reg_write(REG_EPOCH0, 32'h0000_0005);
    reg_write(12'h040, 32'hFFFF_FFFF);
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_expect(12'h034, 32'h0, '1, "unmapped 0x034");
    reg_expect(12'h040, 32'h0, '1, "unmapped 0x040");
    reg_expect(12'hFFC, 32'h0, '1, "unmapped 0xFFC");
    reg_expect(REG_CONTROL, 32'(CONTROL_RESET), 32'hFF, "CONTROL after writes elsewhere");
    check_core_registers();

    // counters with known traffic, before any release
    /* verilator unroll_disable */
    for (int k = 0; k < 5; k++)
      void'(read(k % 2, k, 3));
    /* verilator unroll_disable */
    for (int k = 0; k < 7; k++)
      void'(write(k % 2, k, 4, 1'b0, random_be()));
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++)
      void'(fill(0, 7, 5 + k, 32'hFFFF_FFFF));
    void'(write(1, 6, 9, 1'b1, 32'hFFFF_FFFF));
    void'(write(1, 6, 9, 1'b0, 32'hFFFF_FFFF));
    void'(evict(0, 0, 4));
    void'(evict(0, 1, 5));
    settle();
    cycles(20);
    reg_expect(REG_SPLITS, 32'd2, '1, "SPLITS after one split and one dirty evict");
    reg_expect(REG_WALKS, 32'd0, '1, "WALKS before any release");
    reg_expect(REG_HOLDS, 32'd0, '1, "HOLDS without any wait");
    check_core_registers();

    // epochs
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++)
      void'(release_scope(1'b0));
    void'(release_scope(1'b1));
    drain();
    check_core_registers();
    flush_all();
    check_core_registers();

    // every event counter, exactly, with idle cycles between the events
    begin
      int errors_before = errors;
      logic [31:0] snapshot [8];
      int delta [8];
      counter_snapshot(snapshot);
      delta = '{default: 0};
      cycles(300);
      counter_check(snapshot, delta, "idle");

      /* verilator unroll_disable */
      for (int k = 0; k < 5; k++)
        void'(read(k % 2, k, 3, 7));
      settle();
      cycles(30);
      delta[0] = 5;
      counter_check(snapshot, delta, "five reads");

      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++)
        void'(write(k % 2, k, 230, 1'b0, 32'h0000_FFFF, 5));
      settle();
      cycles(30);
      delta[1] = 4;
      counter_check(snapshot, delta, "four writes");

      /* verilator unroll_disable */
      for (int k = 0; k < 3; k++)
        void'(fill(0, 7, 231 + k, 32'hFFFF_FFFF, 6));
      void'(evict(1, 6, 232, 4));
      void'(evict(0, 5, 233, 4));
      settle();
      cycles(30);
      delta[2] = 3;
      delta[3] = 2;
      counter_check(snapshot, delta, "three fills and two clean evicts");

      void'(evict(0, 0, 230, 3));
      settle();
      cycles(30);
      delta[3] = 3;
      delta[4] = 1;
      counter_check(snapshot, delta, "a dirty evict");

      void'(release_scope(1'b0, 5));
      wait_completions();
      drain();
      cycles(30);
      delta[5] = 3;
      delta[6] = 1;
      counter_check(snapshot, delta, "a release of three dirty sectors");
      cycles(300);
      counter_check(snapshot, delta, "idle after the events");
      case_result("event counters exact", errors_before, "idle, reads, writes, fills, evicts, splits, walks and releases");
    end
  endtask

  task automatic counter_snapshot(output logic [31:0] values [8]);
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      reg_read(REG_READS + 12'(4 * k), values[k]);
  endtask

  // READS to HOLDS against a snapshot plus the events since
  task automatic counter_check(input logic [31:0] snapshot [8], input int delta [8], input string label);
    string names [8] = '{"READS", "WRITES", "FILLS", "EVICTS", "SPLITS", "WALKS", "RELEASES", "HOLDS"};
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      reg_expect(REG_READS + 12'(4 * k), snapshot[k] + 32'(delta[k]), '1, $sformatf("%s after %s", names[k], label));
  endtask

  // Generated random case, checked against the Python model's results

  localparam int CASE_LINES = 4096;
  case_request_t case_requests0 [CASE_LINES];
  case_request_t case_requests1 [CASE_LINES];
  case_response_t case_responses0 [CASE_LINES];
  case_response_t case_responses1 [CASE_LINES];
  case_release_t case_releases [64];
  logic [7:0] case_done [64];
  logic [287:0] case_memory [BANKS * SECTORS];
  logic [31:0] case_counts [16];

  task automatic test_random();
    string prefix = {"tests/cases/", case_name};
    int request_count [2];
    int response_count [2];
    int release_count;
    int done_count;
    int first_completion;
    int mismatches = 0;
    watchdog_edges = 12000;
    wb_ready_percent = 80;
    ack_delay_min = 1;
    ack_delay_max = 30;

    $readmemh({prefix, "_counts.hex"}, case_counts);
    $readmemh({prefix, "_port0.hex"}, case_requests0);
    $readmemh({prefix, "_port1.hex"}, case_requests1);
    $readmemh({prefix, "_rsp0.hex"}, case_responses0);
    $readmemh({prefix, "_rsp1.hex"}, case_responses1);
    $readmemh({prefix, "_releases.hex"}, case_releases);
    $readmemh({prefix, "_done.hex"}, case_done);
    $readmemh({prefix, "_memory.hex"}, case_memory);
    request_count[0] = case_counts[0];
    request_count[1] = case_counts[1];
    response_count[0] = case_counts[2];
    response_count[1] = case_counts[3];
    release_count = case_counts[4];
    done_count = case_counts[5];
    if (request_count[0] == 0 || request_count[0] > CASE_LINES || release_count > 64)
      fail($sformatf("case %s could not be read", case_name));

    use_case_files = 1'b1;
    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < response_count[p]; k++)
        case_responses[p].push_back(p ? case_responses1[k] : case_responses0[k]);
      /* verilator unroll_disable */
      for (int k = 0; k < request_count[p]; k++) begin
        request_t request = from_case(p ? case_requests1[k] : case_requests0[k]);
        void'(send(p, request.op, request.bank, request.sector, request.scope, request.be, request.wdata,
                   request.gap, request.sync, request.id));
      end
    end
    first_completion = completions;
    /* verilator unroll_disable */
    for (int k = 0; k < release_count; k++)
      void'(release_scope(case_releases[k].scope[0], case_releases[k].wait_cycles, case_releases[k].final_release[0]));

    settle(8000);
    drain(6000);
    use_case_files = 1'b0;

    if (case_responses[0].size() != 0 || case_responses[1].size() != 0)
      fail("fewer reads and evicts were answered than the generated case holds");
    if (completions - first_completion != done_count)
      fail($sformatf("%0d completions, the generated case expects %0d", completions - first_completion, done_count));
    /* verilator unroll_disable */
    for (int k = 0; k < done_count && first_completion + k < completions; k++)
      if (completion_tag[first_completion + k] !== {case_done[k][4], case_done[k][2:0]})
        fail($sformatf("completion %0d is %s, the generated case expects scope %0d epoch %0d", k,
                       tag_name(completion_tag[first_completion + k]), case_done[k][4], case_done[k][2:0]));
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SECTORS; s++)
        for (int i = 0; i < SECTOR_BYTES; i++) begin
          logic [287:0] line = case_memory[b * SECTORS + s];
          if (line[256 + i] && memory_data[b][s][i] !== line[8*i +: 8]) begin
            mismatches++;
            if (mismatches <= 4)
              fail($sformatf("memory bank %0d sector %0d byte %0d is %02x, generated case expects %02x", b, s, i,
                             memory_data[b][s][i], line[8*i +: 8]));
          end
          if (line[256 + i] != written[b][s][i])
            fail($sformatf("bench and Python model disagree on whether bank %0d sector %0d byte %0d was written",
                           b, s, i));
        end
    check_memory();
    note($sformatf("case %s: %0d responses checked against the generated case, %0d completions, %0d writebacks",
                   case_name, generated_responses_checked, completions - first_completion, wb_transfers));
    reg_expect(REG_READS, case_counts[6], '1, "READS against the generated case");
    reg_expect(REG_WRITES, case_counts[7], '1, "WRITES against the generated case");
    reg_expect(REG_FILLS, case_counts[8], '1, "FILLS against the generated case");
    reg_expect(REG_EVICTS, case_counts[9], '1, "EVICTS against the generated case");
    reg_expect(REG_RELEASES, case_counts[10], '1, "RELEASES against the generated case");
    check_core_registers();
  endtask

endmodule
