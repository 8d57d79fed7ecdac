`timescale 1ns/1ps

// Self-checking testbench of l2s_bank at its own ports, with the bench in the top's place
module l2s_bank_tb;

  localparam int SECTORS = 256;
  localparam int DEPTH = 4;
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FILL = 2'd2;
  localparam logic [1:0] OP_EVICT = 2'd3;

  // An access driven in cycle c is sampled at edge c + 1, and its rd_valid is
  // loaded three edges later, so it shows in the sample of cycle c + 4.
  localparam int RESPONSE_CYCLES = 4;

  // run setup
  real period_ns = 0.9434;
  string test_name = "traffic";
  int unsigned seed = 1;
  int watchdog_cycles = 20000;
  int cycle = 0;
  int errors = 0;
  bit started = 1'b0;
  event sampled;

  // bank ports
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic acc_valid = 1'b0;
  logic [1:0] acc_op = '0;
  logic [7:0] acc_sector = '0;
  logic acc_scope = 1'b0;
  logic [2:0] acc_epoch = '0;
  logic acc_port = 1'b0;
  logic [7:0] acc_id = '0;
  logic [31:0] acc_be = '0;
  logic [255:0] acc_wdata = '0;
  logic hold;
  logic wr_hold;
  logic rd_valid;
  logic rd_port;
  logic [7:0] rd_id;
  logic [255:0] rd_data;
  logic [2:0] wbq_count;
  logic wbq_grant = 1'b0;
  logic wbq_valid;
  logic [7:0] wbq_sector;
  logic wbq_scope;
  logic [2:0] wbq_epoch;
  logic [31:0] wbq_mask;
  logic [255:0] wbq_data;
  logic ack_valid = 1'b0;
  logic ack_scope = 1'b0;
  logic [2:0] ack_epoch = '0;
  logic [15:0] closed = '0;
  logic [15:0] epoch_idle;
  logic ev_split;
  logic ev_walk;
  logic err_ack;
  logic [7:0] starve_limit = 8'd32;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  l2s_bank dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .acc_valid(acc_valid),
    .acc_op(acc_op),
    .acc_sector(acc_sector),
    .acc_scope(acc_scope),
    .acc_epoch(acc_epoch),
    .acc_port(acc_port),
    .acc_id(acc_id),
    .acc_be(acc_be),
    .acc_wdata(acc_wdata),
    .hold(hold),
    .wr_hold(wr_hold),
    .rd_valid(rd_valid),
    .rd_port(rd_port),
    .rd_id(rd_id),
    .rd_data(rd_data),
    .wbq_count(wbq_count),
    .wbq_grant(wbq_grant),
    .wbq_valid(wbq_valid),
    .wbq_sector(wbq_sector),
    .wbq_scope(wbq_scope),
    .wbq_epoch(wbq_epoch),
    .wbq_mask(wbq_mask),
    .wbq_data(wbq_data),
    .ack_valid(ack_valid),
    .ack_scope(ack_scope),
    .ack_epoch(ack_epoch),
    .closed(closed),
    .epoch_idle(epoch_idle),
    .ev_split(ev_split),
    .ev_walk(ev_walk),
    .err_ack(err_ack),
    .starve_limit(starve_limit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct {
    int due;
    logic port;
    logic [7:0] id;
    logic [255:0] data;
    logic [31:0] known;
  } response_t;

  typedef struct {
    int sector;
    logic [3:0] tag;
    logic [31:0] mask;
    logic [255:0] data;
  } entry_t;

  // sector model
  logic [255:0] sector_data [SECTORS];
  logic [31:0] sector_known [SECTORS];
  bit sector_dirty [SECTORS];
  logic [31:0] sector_mask [SECTORS];
  logic [3:0] sector_tag [SECTORS];
  int last_touch [SECTORS];
  int owed [16];

  // expectations
  response_t responses [$];
  entry_t entries [$];
  logic [3:0] ack_tags [$];
  int ack_due [$];
  int responses_checked = 0;
  int splits_made = 0;
  int walks_seen = 0;
  int strays_sent = 0;
  int split_pulses = 0;
  int walk_pulses = 0;
  int error_pulses = 0;

  // inputs for the next cycle
  logic next_rst_n = 1'b0;
  logic next_valid = 1'b0;
  logic [1:0] next_op = '0;
  logic [7:0] next_sector = '0;
  logic [3:0] next_tag = '0;
  logic next_port = 1'b0;
  logic [7:0] next_id = '0;
  logic [31:0] next_be = '0;
  logic [255:0] next_wdata = '0;
  logic next_grant = 1'b0;
  logic next_ack = 1'b0;
  logic [3:0] next_ack_tag = '0;
  logic [15:0] next_closed = '0;
  logic [7:0] next_starve = 8'd32;

  // link policy
  bit grant_on = 1'b1;
  int grant_percent = 100;
  bit acks_on = 1'b1;

  // monitor state
  bit reset_edge = 1'b1;
  bit grant_edge = 1'b0;
  int reset_release = 0;
  int closed_zero_since = 0;
  int last_likely = -100;
  bit have_previous = 1'b0;
  logic previous_port;
  logic [7:0] previous_id;
  logic [255:0] previous_data;
  logic [2:0] previous_count = '0;
  int hold_cycles = 0;
  int first_hold = -1;
  int hold_run = 0;
  int serial = 0;
  logic [3:0] open_tags [$];
  int pool [$];

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic string tag_name(logic [3:0] tag);
    return $sformatf("scope %0d epoch %0d", tag[3], tag[2:0]);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // Model

  function automatic logic [255:0] byte_bits(logic [31:0] bytes);
    logic [255:0] bits;
    for (int i = 0; i < 32; i++)
      bits[8 * i +: 8] = {8{bytes[i]}};
    return bits;
  endfunction

  function automatic int dirty_count(logic [3:0] tag);
    int count = 0;
    for (int s = 0; s < SECTORS; s++)
      if (sector_dirty[s] && sector_tag[s] == tag)
        count++;
    return count;
  endfunction

  function automatic bit is_target(int sector);
    return sector_dirty[sector] && closed[sector_tag[sector]];
  endfunction

  function automatic int lowest_target();
    for (int s = 0; s < SECTORS; s++)
      if (is_target(s))
        return s;
    return -1;
  endfunction

  function automatic void queue_writeback(int sector);
    entry_t entry;
    entry.sector = sector;
    entry.tag = sector_tag[sector];
    entry.mask = sector_mask[sector];
    entry.data = sector_data[sector];
    entries.push_back(entry);
    owed[sector_tag[sector]]++;
    splits_made++;
  endfunction

  // Apply an access in issue order. The bank applies accesses in the same
  // order, so every response and split can be predicted here.
  function automatic void apply_access();
    int s = int'(next_sector);
    logic [255:0] bits = byte_bits(next_be);
    logic [31:0] writable;
    response_t response;

    // Any access to a dirty or recently touched sector may be marked as a
    // likely split, so the free-entry check of wr_hold waits for it to pass.
    if (sector_dirty[s] || cycle - last_touch[s] <= 5)
      last_likely = cycle;
    last_touch[s] = cycle;

    case (next_op)
      OP_READ, OP_EVICT: begin
        response.due = cycle + RESPONSE_CYCLES;
        response.port = next_port;
        response.id = next_id;
        response.data = sector_data[s];
        response.known = sector_known[s];
        responses.push_back(response);
        if (next_op == OP_EVICT && sector_dirty[s]) begin
          queue_writeback(s);
          sector_dirty[s] = 1'b0;
        end
      end
      OP_WRITE: begin
        if (sector_dirty[s] && sector_tag[s] != next_tag) begin
          queue_writeback(s);
          sector_mask[s] = next_be;
          sector_tag[s] = next_tag;
        end else if (sector_dirty[s]) begin
          sector_mask[s] |= next_be;
        end else if (next_be != '0) begin
          sector_dirty[s] = 1'b1;
          sector_mask[s] = next_be;
          sector_tag[s] = next_tag;
        end
        sector_data[s] = (sector_data[s] & ~bits) | (next_wdata & bits);
        sector_known[s] |= next_be;
      end
      default: begin
        writable = next_be & ~(sector_dirty[s] ? sector_mask[s] : 32'h0);
        bits = byte_bits(writable);
        sector_data[s] = (sector_data[s] & ~bits) | (next_wdata & bits);
        sector_known[s] |= writable;
      end
    endcase
  endfunction

  function automatic void reset_model();
    for (int s = 0; s < SECTORS; s++)
      sector_dirty[s] = 1'b0;
    entries.delete();
    ack_tags.delete();
    ack_due.delete();
    owed = '{default: 0};
    splits_made = 0;
    walks_seen = 0;
    strays_sent = 0;
    split_pulses = 0;
    walk_pulses = 0;
    error_pulses = 0;
  endfunction

  // Monitor

  task automatic take_entry();
    int s = int'(wbq_sector);
    logic [3:0] tag = {wbq_scope, wbq_epoch};
    logic [255:0] bits = byte_bits(wbq_mask);
    entry_t expected;

    if (is_target(s)) begin
      if (s != lowest_target())
        fail($sformatf("walker wrote back sector %0d before sector %0d", s, lowest_target()));
      expected.sector = s;
      expected.tag = sector_tag[s];
      expected.mask = sector_mask[s];
      expected.data = sector_data[s];
      sector_dirty[s] = 1'b0;
      owed[expected.tag]++;
      walks_seen++;
    end else if (entries.size() == 0) begin
      fail($sformatf("writeback of sector %0d that no access or walker made", s));
      return;
    end else begin
      expected = entries.pop_front();
    end

    if (s != expected.sector || tag != expected.tag || wbq_mask != expected.mask)
      fail($sformatf("writeback sector %0d %s mask %h, expected sector %0d %s mask %h",
                     s, tag_name(tag), wbq_mask, expected.sector, tag_name(expected.tag),
                     expected.mask));
    else if ((wbq_data & bits) != (expected.data & bits))
      fail($sformatf("writeback data of sector %0d: %h, expected %h under mask %h",
                     s, wbq_data & bits, expected.data & bits, wbq_mask));

    ack_tags.push_back(tag);
    ack_due.push_back(cycle + $urandom_range(30, 1));
  endtask

  task automatic monitor();
    response_t expected;
    logic [255:0] bits;

    // response register holds between responses
    if (!reset_edge && have_previous && !rd_valid
        && (rd_port !== previous_port || rd_id !== previous_id || rd_data !== previous_data))
      fail($sformatf("rd_* changed without rd_valid: port %0d id %0d data %h, before port %0d id %0d data %h",
                     rd_port, rd_id, rd_data[63:0], previous_port, previous_id, previous_data[63:0]));
    previous_port = rd_port;
    previous_id = rd_id;
    previous_data = rd_data;
    have_previous = 1'b1;

    if (reset_edge) begin
      previous_count = wbq_count;
      return;
    end

    // responses
    while (responses.size() > 0 && responses[0].due < cycle) begin
      fail($sformatf("no response for id %0d due in cycle %0d", responses[0].id, responses[0].due));
      void'(responses.pop_front());
    end
    if (rd_valid) begin
      if (responses.size() == 0 || responses[0].due != cycle) begin
        fail($sformatf("rd_valid with no read or evict due (id %0d)", rd_id));
      end else begin
        expected = responses.pop_front();
        responses_checked++;
        bits = byte_bits(expected.known);
        if (rd_port !== expected.port || rd_id !== expected.id)
          fail($sformatf("response port %0d id %0d, expected port %0d id %0d",
                         rd_port, rd_id, expected.port, expected.id));
        else if ((rd_data & bits) !== (expected.data & bits))
          fail($sformatf("read data of id %0d: %h, expected %h", rd_id, rd_data & bits,
                         expected.data & bits));
      end
    end

    // writeback pull link
    if (wbq_valid !== grant_edge)
      fail($sformatf("wbq_valid %0d after a grant of %0d", wbq_valid, grant_edge));
    if (wbq_valid)
      take_entry();
    if (wbq_count > DEPTH)
      fail($sformatf("wbq_count %0d above the queue depth", wbq_count));

    // events
    if (ev_split)
      split_pulses++;
    if (ev_walk)
      walk_pulses++;
    if (err_ack)
      error_pulses++;

    // reservation rules, while no walker can hold and no split is in flight
    if (cycle - reset_release >= 4 && cycle - closed_zero_since >= 16) begin
      if (hold)
        fail("hold with no closed epoch");
      if (cycle - last_likely >= 6 && previous_count <= DEPTH - 2 && wr_hold)
        fail($sformatf("wr_hold with %0d entries used and no split in flight", previous_count));
    end
    if (cycle - reset_release >= 4 && previous_count == DEPTH && !grant_edge && !wr_hold)
      fail("wr_hold low with the snapshot queue full");
    previous_count = wbq_count;

    if (hold) begin
      hold_cycles++;
      if (first_hold < 0)
        first_hold = cycle;
      if (cycle == first_hold + hold_run)
        hold_run++;
    end
  endtask

  // Cycle loop

  // Grant and acknowledge for the next cycle, as the top's arbiter would.
  // The grant on the wire has not been counted by the bank yet, so it is
  // taken off wbq_count before another is given.
  function automatic void plan_link();
    next_grant = grant_on && (int'(wbq_count) - int'(wbq_grant) > 0)
                 && ($urandom_range(99) < grant_percent);
    if (acks_on && !next_ack) begin
      for (int i = 0; i < ack_tags.size(); i++) begin
        if (ack_due[i] <= cycle) begin
          next_ack = 1'b1;
          next_ack_tag = ack_tags[i];
          owed[ack_tags[i]]--;
          ack_tags.delete(i);
          ack_due.delete(i);
          break;
        end
      end
    end
  endfunction

  // One process drives and samples every cycle, and the test thread waits on
  // sampled. Verilator inlines tasks at each call, so the per-cycle work is
  // kept out of the test thread to keep the build short.
  task automatic step();
    @(sampled);
  endtask

  initial begin
    wait (started);
    forever begin
      @(posedge clk_core);
      cycle++;
      reset_edge = !rst_n;
      grant_edge = wbq_grant;
      #(period_ns * 0.1);

      if (next_rst_n && !rst_n)
        reset_release = cycle;
      rst_n = next_rst_n;
      if (next_closed != closed || next_closed != '0)
        closed_zero_since = cycle;
      closed = next_closed;
      starve_limit = next_starve;
      wbq_grant = next_grant;
      ack_valid = next_ack;
      {ack_scope, ack_epoch} = next_ack_tag;

      acc_valid = next_valid;
      acc_op = next_op;
      acc_sector = next_sector;
      {acc_scope, acc_epoch} = next_tag;
      acc_port = next_port;
      acc_id = next_id;
      acc_be = next_be;
      acc_wdata = next_wdata;
      if (next_valid)
        apply_access();
      next_valid = 1'b0;
      next_ack = 1'b0;

      #(period_ns * 0.75);
      monitor();
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
        finish_run();
      end
      if (errors >= 20)
        finish_run();
      -> sampled;

      // after the test thread has staged its inputs
      #(period_ns * 0.05);
      plan_link();
    end
  end

  // Issue one access, waiting while hold, or wr_hold for a write or evict, was
  // seen in the last cycle. A write that waits on a queue whose grants were
  // stopped turns them on again after 32 cycles, as the top's arbiter would.
  task automatic issue(logic [1:0] op, int sector, logic [3:0] tag, logic [31:0] be,
                       logic [255:0] wdata);
    int waited = 0;
    while (hold || (wr_hold && (op == OP_WRITE || op == OP_EVICT))) begin
      step();
      waited++;
      if (waited == 32 && !grant_on)
        grant_on = 1'b1;
    end
    next_valid = 1'b1;
    next_op = op;
    next_sector = 8'(sector);
    next_tag = tag;
    next_port = 1'($urandom_range(1));
    next_id = 8'(serial);
    next_be = be;
    next_wdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (wdata != '0)
      next_wdata = wdata;
    serial++;
    step();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  // Stimulus

  function automatic logic [31:0] random_be();
    case ($urandom_range(5))
      0: return '1;
      1: return '0;
      2: return 32'h1 << $urandom_range(31);
      3: return 32'hFFFF << ($urandom_range(1) * 16);
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [3:0] random_open_tag();
    return open_tags[$urandom_range(open_tags.size() - 1)];
  endfunction

  // Fill every pool sector whole, so that reads have known bytes.
  task automatic prime();
    foreach (pool[i])
      issue(OP_FILL, pool[i], '0, '1, '0);
  endtask

  // Random accesses over the pool. Sectors that the walker may claim only
  // get reads, since the order of a claim and a write of one sector is free.
  task automatic random_burst(int count);
    int s;
    int choice;
    for (int i = 0; i < count; i++) begin
      s = pool[$urandom_range(pool.size() - 1)];
      choice = $urandom_range(99);
      if (is_target(s) || choice < 30)
        issue(OP_READ, s, random_open_tag(), random_be(), '0);
      else if (choice < 65)
        issue(OP_WRITE, s, random_open_tag(), random_be(), '0);
      else if (choice < 80)
        issue(OP_FILL, s, random_open_tag(), random_be(), '0);
      else
        issue(OP_EVICT, s, random_open_tag(), random_be(), '0);
      if ($urandom_range(9) == 0)
        idle($urandom_range(3, 1));
    end
  endtask

  // Let every access leave, hold acknowledges back, and compare the counts.
  task automatic settle();
    bit idle_tag;
    acks_on = 1'b0;
    idle(10);
    for (int t = 0; t < 16; t++) begin
      idle_tag = dirty_count(4'(t)) == 0 && owed[t] == 0;
      if (epoch_idle[t] != idle_tag)
        fail($sformatf("epoch_idle of %s is %0d, with %0d dirty sectors and %0d writebacks owed",
                       tag_name(4'(t)), epoch_idle[t], dirty_count(4'(t)), owed[t]));
    end
    if (split_pulses != splits_made)
      fail($sformatf("%0d ev_split pulses for %0d split and evict writebacks", split_pulses, splits_made));
    if (lowest_target() < 0 && walk_pulses != walks_seen)
      fail($sformatf("%0d ev_walk pulses for %0d walker writebacks", walk_pulses, walks_seen));
    if (error_pulses != strays_sent)
      fail($sformatf("%0d err_ack pulses for %0d stray acknowledges", error_pulses, strays_sent));
    if (closed == '0 && wbq_count != entries.size())
      fail($sformatf("wbq_count %0d with %0d entries unsent", wbq_count, entries.size()));
    if (responses.size() != 0)
      fail($sformatf("%0d responses missing", responses.size()));
    acks_on = 1'b1;
  endtask

  // Acknowledges of tags with nothing outstanding, a few cycles apart.
  task automatic stray_acks(int count);
    logic [3:0] tag;
    for (int i = 0; i < count; i++) begin
      tag = 4'($urandom_range(15));
      if (owed[tag] != 0 || closed[tag])
        continue;
      next_ack = 1'b1;
      next_ack_tag = tag;
      strays_sent++;
      acks_on = 1'b0;
      step();
      acks_on = 1'b1;
      idle(3);
    end
  endtask

  // Reset with dirty sectors and unsent entries. Flags, counts and the queue
  // are cleared, the data stays.
  task automatic reset_pulse();
    grant_on = 1'b0;
    acks_on = 1'b0;
    idle(8);
    next_rst_n = 1'b0;
    idle(1);
    reset_model();
    idle(1);
    if (hold || wr_hold || wbq_count != 0)
      fail($sformatf("hold %0d, wr_hold %0d, wbq_count %0d after the first reset edge", hold, wr_hold, wbq_count));
    idle(2);
    next_rst_n = 1'b1;
    idle(4);
    if (epoch_idle != '1)
      fail($sformatf("epoch_idle %h after reset", epoch_idle));
    if (wbq_count != 0)
      fail($sformatf("wbq_count %0d after reset", wbq_count));
    if (hold || wr_hold)
      fail("hold or wr_hold high after reset");
    grant_on = 1'b1;
    acks_on = 1'b1;
  endtask

  // Give every owed acknowledge and drain the queue.
  task automatic drain();
    int limit = cycle + 600;
    grant_on = 1'b1;
    grant_percent = 100;
    acks_on = 1'b1;
    while ((entries.size() > 0 || ack_tags.size() > 0 || lowest_target() >= 0) && cycle < limit)
      step();
    if (cycle >= limit)
      fail($sformatf("drain: %0d entries, %0d acknowledges, walker target %0d left",
                     entries.size(), ack_tags.size(), lowest_target()));
    settle();
  endtask

  // Close tags that hold dirty sectors, run traffic while the walker
  // drains them, and complete each release once its counts are idle. The
  // queue must be empty at the close, since an entry is told apart as the
  // walker's by its sector being dirty under a closed tag.
  task automatic close_and_drain(int count);
    logic [3:0] tag;
    logic [15:0] closing = '0;
    int picked = 0;
    for (int i = 0; i < open_tags.size() && picked < count; i++) begin
      tag = open_tags[i];
      if (dirty_count(tag) > 0 && open_tags.size() - picked > 1) begin
        closing[tag] = 1'b1;
        picked++;
      end
    end
    open_tags = open_tags.find(t) with (!closing[t]);
    next_closed = closed | closing;
    idle(1);

    random_burst($urandom_range(120, 40));
    drain();
    for (int t = 0; t < 16; t++)
      if (closing[t] && !epoch_idle[t])
        fail($sformatf("%s not idle after its walker drain", tag_name(4'(t))));
    next_closed = closed & ~closing;
    for (int t = 0; t < 16; t++)
      if (closing[t])
        open_tags.push_back(4'(t));
    idle(1);
  endtask

  // Tests

  task automatic run_traffic();
    prime();
    for (int round = 0; round < 10; round++) begin
      grant_percent = $urandom_range(100, 20);
      random_burst($urandom_range(200, 60));
      settle();
      if (round % 3 == 1)
        stray_acks(4);
      if (round == 5)
        reset_pulse();
    end
    drain();
  endtask

  task automatic run_walker();
    prime();
    for (int round = 0; round < 8; round++) begin
      grant_percent = $urandom_range(100, 20);
      random_burst($urandom_range(150, 50));
      drain();
      close_and_drain($urandom_range(2, 1));
      if (round == 4)
        stray_acks(3);
    end
    drain();
  endtask

  // cycles from hold to claim (Protocol models, Other results)
  localparam int CLAIM_BOUND = 4;

  // A walker candidate under reads of its own sector in every cycle. Only the
  // starvation hold gives it the SRAM read port, and not before starve_limit
  // cycles have passed. Writes elsewhere are mixed in from the third trial.
  task automatic run_starve();
    int limits [6] = '{1, 2, 3, 7, 16, 32};
    int target;
    int closed_at;
    int writes;
    int other;
    logic [3:0] tag;
    prime();
    for (int trial = 0; trial < 6; trial++) begin
      next_starve = 8'(limits[trial]);
      target = pool[$urandom_range(pool.size() - 1)];
      tag = open_tags[0];
      issue(OP_WRITE, target, tag, random_be() | 32'h1, '0);
      drain();

      first_hold = -1;
      hold_cycles = 0;
      hold_run = 0;
      writes = 0;
      next_closed = closed | (16'h1 << tag);
      idle(1);
      closed_at = cycle;
      while (is_target(target) && cycle < closed_at + limits[trial] + 60) begin
        if (trial >= 2 && $urandom_range(3) == 0) begin
          other = pool[$urandom_range(pool.size() - 1)];
          if (other != target) begin
            issue(OP_WRITE, other, open_tags[1 + $urandom_range(open_tags.size() - 2)],
                  random_be(), '0);
            writes++;
            continue;
          end
        end
        issue(OP_READ, target, tag, '0, '0);
      end
      if (is_target(target))
        fail($sformatf("walker did not claim sector %0d within %0d cycles of its close (limit %0d)",
                       target, cycle - closed_at, limits[trial]));
      if (first_hold >= 0 && first_hold < closed_at + limits[trial])
        fail($sformatf("hold %0d cycles after the close, below the starvation limit %0d",
                       first_hold - closed_at, limits[trial]));
      if (writes == 0 && hold_cycles == 0)
        fail("walker claimed under reads of its sector without hold");

      // The claim shows at the ports as the fall of hold, since hold stays up
      // through the claim cycle and drops at the next edge. Only the first run
      // of hold is measured: at limit 1 the bank raises hold again for one
      // cycle after the claim, while its candidate is still stale.
      if (first_hold >= 0 && hold_run - 1 > CLAIM_BOUND)
        fail($sformatf("hold stayed high %0d cycles after it rose, above the claim bound %0d (limit %0d)",
                       hold_run - 1, CLAIM_BOUND, limits[trial]));

      $display("trial %0d: limit %0d, hold after %0d cycles for %0d, claimed after %0d",
               trial, limits[trial], first_hold - closed_at, hold_cycles, cycle - closed_at);
      idle(6);
      if (hold)
        fail("hold still high after the claim");
      drain();
      next_closed = closed & ~(16'h1 << tag);
      idle(2);
    end
  endtask

  // Entries held back by a stopped grant. Writes that do not split must not
  // wait while two entries are free, and splits must wait on a full queue.
  task automatic run_pressure();
    int sector;
    int fresh = 16;
    logic [3:0] old_tag = open_tags[0];
    logic [3:0] new_tag = open_tags[1];
    prime();
    for (int used = 0; used <= DEPTH + 1; used++) begin
      foreach (pool[i])
        issue(OP_WRITE, pool[i], old_tag, random_be() | 32'h1, '0);
      drain();

      grant_on = 1'b0;
      for (int i = 0; i < used; i++)
        issue(OP_WRITE, pool[i], new_tag, random_be(), '0);
      idle(8);
      if (used <= DEPTH && wbq_count != used)
        fail($sformatf("wbq_count %0d after %0d splits with no grant", wbq_count, used));
      for (int i = 0; i < 24; i++) begin
        sector = fresh;
        fresh = (fresh >= 120) ? 16 : fresh + 1;
        if (sector_dirty[sector])
          continue;
        issue(OP_WRITE, sector, new_tag, random_be() | 32'h1, '0);
      end
      grant_on = 1'b1;
      drain();
      for (int s = 16; s <= 120; s++)
        if (sector_dirty[s])
          issue(OP_EVICT, s, new_tag, '0, '0);
      drain();
    end

    // reset with the queue full
    foreach (pool[i])
      issue(OP_WRITE, pool[i], old_tag, random_be() | 32'h1, '0);
    drain();
    grant_on = 1'b0;
    for (int i = 0; i < DEPTH; i++)
      issue(OP_WRITE, pool[i], new_tag, random_be(), '0);
    idle(8);
    if (!wr_hold || wbq_count != DEPTH)
      fail($sformatf("wr_hold %0d, wbq_count %0d with %0d splits and no grant", wr_hold, wbq_count, DEPTH));
    reset_pulse();
  endtask

  // A closed tag past 256 unacknowledged writebacks
  // With acknowledges held, the walker sends all 256 sectors of a closed tag
  // and then claims DEPTH of them again after writes stamped with that tag.
  // The bench grants those entries as well, as the top's output buffer takes
  // them while memory holds 256.
  task automatic run_requeue();
    logic [3:0] tag = open_tags[3];
    int total = SECTORS + DEPTH;
    int given = 0;
    int last_given = -1;
    int limit;

    // whole bank dirty under one tag
    for (int s = 0; s < SECTORS; s++)
      issue(OP_WRITE, s, tag, random_be() | 32'h1, '0);
    idle(8);

    // walker drain with acknowledges held
    acks_on = 1'b0;
    grant_on = 1'b1;
    grant_percent = 100;
    next_closed = closed | (16'h1 << tag);
    idle(2);
    limit = cycle + 4 * SECTORS + 100;
    while (lowest_target() >= 0 && cycle < limit)
      step();
    if (lowest_target() >= 0 || owed[tag] != SECTORS)
      fail($sformatf("walker sent %0d of %0d writebacks of %s", owed[tag], SECTORS, tag_name(tag)));

    // cleaned sectors dirty again under the closed tag
    for (int s = 0; s < DEPTH; s++)
      issue(OP_WRITE, s, tag, random_be() | 32'h1, '0);
    limit = cycle + 200;
    while ((lowest_target() >= 0 || wbq_count != 0 || wbq_grant) && cycle < limit)
      step();
    idle(4);
    if (owed[tag] != total)
      fail($sformatf("%0d writebacks of %s unacknowledged, expected %0d", owed[tag], tag_name(tag), total));
    if (epoch_idle[tag])
      fail($sformatf("epoch_idle of %s high with %0d writebacks unacknowledged", tag_name(tag), owed[tag]));

    // acknowledges, then the idle bit
    // An acknowledge driven in cycle c passes the pin register and the count,
    // so the idle register shows it from cycle c + 3.
    acks_on = 1'b1;
    limit = cycle + 2 * total + 100;
    while (cycle < limit && (given < total || cycle < last_given + 3)) begin
      step();
      if (ack_valid && {ack_scope, ack_epoch} == tag) begin
        given++;
        last_given = cycle;
      end
      if (epoch_idle[tag] && (given < total || cycle < last_given + 3)) begin
        fail($sformatf("epoch_idle of %s rose with %0d of %0d acknowledges given, the last in cycle %0d",
                       tag_name(tag), given, total, last_given));
        break;
      end
    end
    if (given != total)
      fail($sformatf("%0d of %0d acknowledges of %s given", given, total, tag_name(tag)));
    else if (!epoch_idle[tag])
      fail($sformatf("epoch_idle of %s low 3 cycles after the last acknowledge", tag_name(tag)));
    $display("requeue: %0d writebacks of %s unacknowledged at once, idle in cycle %0d after the last acknowledge in %0d",
             total, tag_name(tag), cycle, last_given);

    drain();
    next_closed = closed & ~(16'h1 << tag);
    idle(2);
  endtask

  // Clock and run

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    started = 1'b1;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    for (int s = 0; s < SECTORS; s++) begin
      sector_data[s] = '0;
      sector_known[s] = '0;
      sector_dirty[s] = 1'b0;
      sector_mask[s] = '0;
      sector_tag[s] = '0;
      last_touch[s] = -100;
    end
    owed = '{default: 0};
    pool = '{0, 1, 2, 3, 5, 126, 127, 128, 129, 200, 254, 255};
    open_tags = '{4'd0, 4'd9};
    open_tags.push_back(4'($urandom_range(7, 1)));
    open_tags.push_back(4'($urandom_range(15, 10)));
    next_starve = 8'($urandom_range(40, 4));
    wait (started);

    // bank reset
    next_rst_n = 1'b0;
    idle(4);
    next_rst_n = 1'b1;
    idle(3);
    if (epoch_idle != '1 || wbq_count != 0 || hold || wr_hold)
      fail($sformatf("after reset: epoch_idle %h wbq_count %0d hold %0d wr_hold %0d",
                     epoch_idle, wbq_count, hold, wr_hold));

    case (test_name)
      "traffic": run_traffic();
      "walker": run_walker();
      "starve": run_starve();
      "pressure": run_pressure();
      "requeue": run_requeue();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d cycles, %0d responses, %0d split and evict writebacks, %0d walker writebacks",
             test_name, cycle, responses_checked, splits_made, walks_seen);
    finish_run();
  end

endmodule
