-- l2s_bank pipeline, one rule firing per clock edge

const
  SECTORS : 2;
  LANES : 2;
  SCOPES : 1;
  EPOCHS : 2;
  DEPTH : 2;
  STARVE_LIMIT : 1;

  -- Rule knobs. The model rejects COUNT_PINS or WALKER_MERGE set to false,
  -- and passes with WALKER_SKIPS_INPUT false. WALKER_READ 0 checks the
  -- candidate's live flag and tag in the claim cycle, 1 uses the flag and
  -- tag read in the cycle before (rejected), and 2 does that and also skips
  -- the sectors of the data stage and of its own last claim.
  COUNT_PINS : true;
  WALKER_MERGE : true;
  WALKER_SKIPS_INPUT : true;
  WALKER_READ : 0;

  -- cycles that the walker may wait under hold with a free entry
  HOLD_BOUND : WALKER_READ = 0 ? 3 : 4;

type
  sector_t : 0..SECTORS - 1;
  lane_t : 0..LANES - 1;
  scope_t : 0..SCOPES - 1;
  epoch_t : 0..EPOCHS - 1;
  tag_t : 0..SCOPES * EPOCHS - 1;
  value_t : 0..1;
  mask_t : array [lane_t] of boolean;
  data_t : array [lane_t] of value_t;
  op_t : enum { WRITE, FILL, EVICT };
  queue_index_t : 0..DEPTH - 1;
  queue_count_t : 0..DEPTH;
  dirty_count_t : 0..SECTORS;
  unack_count_t : 0..DEPTH;
  wait_t : 0..STARVE_LIMIT;
  hold_wait_t : 0..HOLD_BOUND;

  access_t : record
    valid : boolean;
    op : op_t;
    sector : sector_t;
    tag : tag_t;
    be : mask_t;
    marked : boolean;
    likely : boolean;
  end;

  entry_t : record
    sector : sector_t;
    tag : tag_t;
    mask : mask_t;
    data : data_t;
  end;

  -- The data stage keeps the SRAM write it makes at its end edge, and the
  -- snapshot entry that it writes at the same edge.
  data_stage_t : record
    valid : boolean;
    op : op_t;
    sector : sector_t;
    tag : tag_t;
    data_enable : mask_t;
    data : data_t;
    mask_enable : mask_t;
    mask : mask_t;
    writeback : boolean;
    entry : entry_t;
  end;

  walker_stage_t : record
    valid : boolean;
    entry : entry_t;
  end;

var
  -- pipeline registers
  input : access_t;
  lookup : access_t;
  data_stage : data_stage_t;
  walker_stage : walker_stage_t;

  -- tag flops and SRAM
  dirty : array [sector_t] of boolean;
  tag : array [sector_t] of tag_t;
  sram_data : array [sector_t] of data_t;
  sram_mask : array [sector_t] of mask_t;

  -- snapshot queue
  queue : array [queue_index_t] of entry_t;
  queue_count : queue_count_t;

  -- counters and reports
  dirty_count : array [tag_t] of dirty_count_t;
  unack_count : array [tag_t] of unack_count_t;
  epoch_idle : array [tag_t] of boolean;

  -- walker and holds
  walker_wait : wait_t;
  seen_valid : boolean;
  seen_sector : sector_t;
  seen_tag : tag_t;
  hold : boolean;
  wr_hold : boolean;
  last_hold : boolean;
  last_wr_hold : boolean;

  -- top and memory
  open_epoch : array [scope_t] of epoch_t;
  closed : array [tag_t] of boolean;
  memory : array [sector_t] of data_t;

  -- reference model and ghosts
  ref_data : array [sector_t] of data_t;
  ref_mask : array [sector_t] of mask_t;
  newest : array [sector_t] of data_t;
  mark_used : boolean;
  mark_tag : tag_t;
  mark_sent : array [sector_t] of array [lane_t] of boolean;
  hold_wait : hold_wait_t;

-- helpers

function tag_of(scope : scope_t; epoch : epoch_t) : tag_t;
begin
  return scope * EPOCHS + epoch;
end;

function scope_of(t : tag_t) : scope_t;
begin
  return t / EPOCHS;
end;

function epoch_of(t : tag_t) : epoch_t;
begin
  return t % EPOCHS;
end;

function count(b : boolean) : 0..1;
begin
  if b then
    return 1;
  endif;
  return 0;
end;

function changes_tag(a : access_t) : boolean;
begin
  return a.valid & (a.op = WRITE | a.op = EVICT);
end;

function reads_sram(op : op_t; splits : boolean) : boolean;
begin
  return op = FILL | op = EVICT | (op = WRITE & splits);
end;

-- Early tag read for the access on the pins. A write or evict ahead of it
-- to the same sector can still change the tag, so a match counts as likely.
function likely_split(a : access_t) : boolean;
begin
  if !changes_tag(a) then
    return false;
  endif;
  if (changes_tag(input) & input.sector = a.sector)
   | (changes_tag(lookup) & lookup.sector = a.sector) then
    return true;
  endif;
  if a.op = EVICT then
    return dirty[a.sector];
  endif;
  return dirty[a.sector] & tag[a.sector] != a.tag;
end;

function entries_used() : queue_count_t;
begin
  return queue_count + count(data_stage.valid & data_stage.writeback) + count(walker_stage.valid);
end;

function queued_with_tag(t : tag_t) : queue_count_t;
var
  n : queue_count_t;
begin
  n := 0;
  for i : queue_index_t do
    if i < queue_count then
      if queue[i].tag = t then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function dirty_with_tag(t : tag_t) : dirty_count_t;
var
  n : dirty_count_t;
begin
  n := 0;
  for s : sector_t do
    if dirty[s] then
      if tag[s] = t then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function write_in_flight(t : tag_t) : boolean;
begin
  return (input.valid & input.op = WRITE & input.tag = t)
       | (lookup.valid & lookup.op = WRITE & lookup.tag = t)
       | (data_stage.valid & data_stage.op = WRITE & data_stage.tag = t);
end;

procedure clear_access(var a : access_t);
begin
  undefine a;
  a.valid := false;
  a.likely := false;
end;

procedure push_entry(e : entry_t);
begin
  assert queue_count < DEPTH "snapshot queue overflow";
  queue[queue_count] := e;
  queue_count := queue_count + 1;
end;

-- Memory applies the oldest entry. The marked byte must arrive once, under
-- the tag it was written with.
procedure pop_entry();
var
  head : entry_t;
begin
  head := queue[0];
  for i : queue_index_t do
    if i < DEPTH - 1 then
      queue[i] := queue[i + 1];
    endif;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  for l : lane_t do
    if head.mask[l] then
      memory[head.sector][l] := head.data[l];
      if head.data[l] = 1 then
        assert head.tag = mark_tag "marked byte written back under another tag";
        assert !mark_sent[head.sector][l] "marked byte written back twice";
        mark_sent[head.sector][l] := true;
      endif;
    endif;
  end;
end;

procedure clock(next : access_t; grant : boolean);
var
  used : queue_count_t;
  issue_marked : boolean;
  lookup_splits : boolean;
  lookup_writeback : boolean;
  lookup_reads : boolean;
  candidate_valid : boolean;
  candidate : sector_t;
  walker_live : boolean;
  walker_claims : boolean;
  room : -6..DEPTH;
  wait_next : wait_t;
  old_sram_data : array [sector_t] of data_t;
  old_sram_mask : array [sector_t] of mask_t;
  counts_idle : array [tag_t] of boolean;
  read_data : data_t;
  read_mask : mask_t;
  fill_lane : boolean;
  new_data_stage : data_stage_t;
  new_walker_stage : walker_stage_t;
  dirty_delta : array [tag_t] of -2..2;
  unack_delta : array [tag_t] of -1..2;
  s : sector_t;
  old_dirty : array [sector_t] of boolean;
  old_tag : array [sector_t] of tag_t;
begin
  used := entries_used();
  old_dirty := dirty;
  old_tag := tag;
  issue_marked := likely_split(next);
  for t : tag_t do
    counts_idle[t] := dirty_count[t] = 0 & unack_count[t] = 0;
    dirty_delta[t] := 0;
    unack_delta[t] := 0;
  end;

  -- lookup decision
  lookup_splits := false;
  lookup_writeback := false;
  if lookup.valid then
    s := lookup.sector;
    if lookup.op = WRITE then
      lookup_splits := dirty[s] & tag[s] != lookup.tag;
      lookup_writeback := lookup_splits;
    elsif lookup.op = EVICT then
      lookup_writeback := dirty[s];
    endif;
    if lookup_writeback then
      assert used < DEPTH "split finds the snapshot queue full";
    endif;
  endif;
  lookup_reads := lookup.valid & (lookup.likely | reads_sram(lookup.op, lookup_splits));

  -- walker candidate and claim
  candidate_valid := false;
  for i : sector_t do
    if !candidate_valid & dirty[i] then
      if closed[tag[i]] then
        candidate_valid := true;
        candidate := i;
      endif;
    endif;
  end;
  if WALKER_READ > 0 then
    candidate_valid := seen_valid;
    if seen_valid then
      candidate := seen_sector;
    endif;
  endif;
  walker_live := candidate_valid;
  walker_claims := false;
  if candidate_valid then
    room := DEPTH - used - count(lookup.likely) - count(input.likely)
            - count(COUNT_PINS & issue_marked) - count(!hold & !wr_hold);
    walker_claims := !lookup_reads & room >= 1
                   & !(next.valid & next.sector = candidate)
                   & !(WALKER_READ = 2 & data_stage.valid & data_stage.sector = candidate)
                   & !(WALKER_READ = 2 & walker_stage.valid & walker_stage.entry.sector = candidate)
                   & !(WALKER_SKIPS_INPUT & input.valid & input.sector = candidate)
                   & !(lookup.valid & lookup.sector = candidate);
  endif;

  -- data stage: SRAM write and snapshot entry at this edge
  old_sram_data := sram_data;
  old_sram_mask := sram_mask;
  if data_stage.valid then
    s := data_stage.sector;
    for l : lane_t do
      if data_stage.data_enable[l] then
        sram_data[s][l] := data_stage.data[l];
      endif;
      if data_stage.mask_enable[l] then
        sram_mask[s][l] := data_stage.mask[l];
      endif;
    end;
    if data_stage.writeback then
      push_entry(data_stage.entry);
    endif;
  endif;
  if walker_stage.valid then
    push_entry(walker_stage.entry);
  endif;

  -- Writeback link. Memory takes the entry and acknowledges it at once.
  if grant then
    unack_delta[queue[0].tag] := unack_delta[queue[0].tag] - 1;
    pop_entry();
  endif;

  -- lookup stage. The SRAM returns the old word when the data stage writes
  -- the same row at this edge, so the read is merged with that write.
  undefine new_data_stage;
  new_data_stage.valid := false;
  if lookup.valid then
    s := lookup.sector;
    read_data := sram_data[s];
    read_mask := sram_mask[s];
    new_data_stage.valid := true;
    new_data_stage.op := lookup.op;
    new_data_stage.sector := s;
    new_data_stage.writeback := lookup_writeback;
    for l : lane_t do
      new_data_stage.data_enable[l] := false;
      new_data_stage.mask_enable[l] := false;
    end;

    if lookup_reads then
      assert read_data = ref_data[s] "SRAM read returns stale data";
    endif;
    if lookup_writeback then
      assert read_mask = ref_mask[s] "SRAM read returns a stale mask";
      new_data_stage.entry.sector := s;
      new_data_stage.entry.tag := tag[s];
      new_data_stage.entry.mask := read_mask;
      new_data_stage.entry.data := read_data;
      dirty_delta[tag[s]] := dirty_delta[tag[s]] - 1;
      unack_delta[tag[s]] := unack_delta[tag[s]] + 1;
    endif;

    if lookup.op = WRITE then
      new_data_stage.tag := lookup.tag;
      if !dirty[s] | lookup_splits then
        dirty_delta[lookup.tag] := dirty_delta[lookup.tag] + 1;
      endif;
      for l : lane_t do
        new_data_stage.data_enable[l] := lookup.be[l];
        if lookup.be[l] then
          new_data_stage.data[l] := lookup.marked ? 1 : 0;
          ref_data[s][l] := lookup.marked ? 1 : 0;
          newest[s][l] := lookup.marked ? 1 : 0;
        endif;
        if !dirty[s] | lookup_splits then
          new_data_stage.mask_enable[l] := true;
          new_data_stage.mask[l] := lookup.be[l];
          ref_mask[s][l] := lookup.be[l];
        elsif lookup.be[l] then
          new_data_stage.mask_enable[l] := true;
          new_data_stage.mask[l] := true;
          ref_mask[s][l] := true;
        endif;
      end;
      dirty[s] := true;
      tag[s] := lookup.tag;
    elsif lookup.op = FILL then
      for l : lane_t do
        fill_lane := lookup.be[l] & !(dirty[s] & read_mask[l]);
        if dirty[s] then
          assert fill_lane = (lookup.be[l] & !ref_mask[s][l]) "fill overwrites a dirty byte";
        endif;
        new_data_stage.data_enable[l] := fill_lane;
        if fill_lane then
          new_data_stage.data[l] := 0;
          ref_data[s][l] := 0;
        endif;
      end;
    elsif lookup.op = EVICT & lookup_writeback then
      dirty[s] := false;
      undefine tag[s];
      undefine ref_mask[s];
    endif;

    if !new_data_stage.writeback then
      undefine new_data_stage.entry;
    endif;
  endif;

  -- walker claim, in the same cycle as the lookup update
  undefine new_walker_stage;
  new_walker_stage.valid := false;
  if walker_claims then
    s := candidate;
    new_walker_stage.valid := true;
    new_walker_stage.entry.sector := s;
    new_walker_stage.entry.tag := WALKER_READ = 0 ? tag[s] : seen_tag;
    if WALKER_MERGE then
      new_walker_stage.entry.mask := sram_mask[s];
      new_walker_stage.entry.data := sram_data[s];
    else
      new_walker_stage.entry.mask := old_sram_mask[s];
      new_walker_stage.entry.data := old_sram_data[s];
    endif;
    assert new_walker_stage.entry.data = ref_data[s] "walker reads stale data";
    assert new_walker_stage.entry.mask = ref_mask[s] "walker reads a stale mask";
    dirty_delta[new_walker_stage.entry.tag] := dirty_delta[new_walker_stage.entry.tag] - 1;
    unack_delta[new_walker_stage.entry.tag] := unack_delta[new_walker_stage.entry.tag] + 1;
    dirty[s] := false;
    undefine tag[s];
    undefine ref_mask[s];
  endif;

  -- counters, two updates and an acknowledge a cycle
  for t : tag_t do
    assert dirty_count[t] + dirty_delta[t] >= 0 "dirty count underflow";
    assert unack_count[t] + unack_delta[t] >= 0 "unacknowledged count underflow";
    dirty_count[t] := dirty_count[t] + dirty_delta[t];
    unack_count[t] := unack_count[t] + unack_delta[t];
    epoch_idle[t] := counts_idle[t];
  end;

  -- starvation hold and write hold
  if walker_claims | !walker_live then
    wait_next := 0;
  elsif walker_wait < STARVE_LIMIT then
    wait_next := walker_wait + 1;
  else
    wait_next := walker_wait;
  endif;

  if hold & walker_live & !walker_claims & used < DEPTH then
    assert hold_wait < HOLD_BOUND "walker starved under hold";
    hold_wait := hold_wait + 1;
  elsif !hold | walker_claims | !walker_live then
    hold_wait := 0;
  endif;

  last_hold := hold;
  last_wr_hold := wr_hold;
  wr_hold := DEPTH - used - count(lookup.likely | walker_claims)
             - count(input.likely) - count(COUNT_PINS & issue_marked)
             - count(!last_hold & !last_wr_hold)
             - count(wait_next = STARVE_LIMIT & !walker_claims) < 1;
  hold := wait_next = STARVE_LIMIT;
  walker_wait := wait_next;

  -- The mask word of a clean sector is never used, so we clear it once no
  -- write to it is left in the data stage.
  for i : sector_t do
    if !dirty[i] & !(new_data_stage.valid & new_data_stage.sector = i) then
      for l : lane_t do
        sram_mask[i][l] := true;
      end;
    endif;
  end;

  undefine seen_sector;
  undefine seen_tag;
  seen_valid := false;
  if WALKER_READ > 0 then
    for i : sector_t do
      if !seen_valid & old_dirty[i] then
        if closed[old_tag[i]] then
          seen_valid := true;
          seen_sector := i;
          seen_tag := old_tag[i];
        endif;
      endif;
    end;
  endif;

  -- shift
  data_stage := new_data_stage;
  walker_stage := new_walker_stage;
  lookup := input;
  input := next;
  input.likely := issue_marked;
end;

-- reset

startstate
begin
  clear_access(input);
  clear_access(lookup);
  undefine data_stage;
  data_stage.valid := false;
  undefine walker_stage;
  walker_stage.valid := false;

  undefine tag;
  undefine ref_mask;
  undefine queue;
  for s : sector_t do
    dirty[s] := false;
    for l : lane_t do
      sram_data[s][l] := 0;
      sram_mask[s][l] := true;
      memory[s][l] := 0;
      ref_data[s][l] := 0;
      newest[s][l] := 0;
      mark_sent[s][l] := false;
    end;
  end;
  queue_count := 0;

  for t : tag_t do
    dirty_count[t] := 0;
    unack_count[t] := 0;
    epoch_idle[t] := true;
    closed[t] := false;
  end;
  for sc : scope_t do
    open_epoch[sc] := 0;
  end;

  walker_wait := 0;
  seen_valid := false;
  undefine seen_sector;
  undefine seen_tag;
  hold := false;
  wr_hold := false;
  last_hold := false;
  last_wr_hold := false;
  mark_used := false;
  undefine mark_tag;
  hold_wait := 0;
end;

-- environment between edges

ruleset t : tag_t do
  rule "complete epoch"
    closed[t] & epoch_idle[t] & !write_in_flight(t)
  ==>
  begin
    closed[t] := false;
  end;
end;

ruleset sc : scope_t do
  rule "release"
    !closed[tag_of(sc, 1 - open_epoch[sc])]
  ==>
  begin
    closed[tag_of(sc, open_epoch[sc])] := true;
    open_epoch[sc] := 1 - open_epoch[sc];
  end;
end;

-- Clock edge. The access chosen here is the one that sat in the top's issue
-- register, on the bank's pins, during the cycle that ends at this edge. The
-- top loaded it one edge earlier under the holds of the cycle before, so we
-- keep those holds and need no register for it.

ruleset grant : boolean do
  rule "edge, no access"
    !grant | queue_count > 0
  ==>
  var
    next : access_t;
  begin
    clear_access(next);
    clock(next, grant);
  end;

  -- Evicts go to the upper sector and fills to the lower one, which the
  -- walker prefers.
  ruleset s : sector_t do
    rule "edge, evict"
      s = SECTORS - 1 & !last_hold & !last_wr_hold & (!grant | queue_count > 0)
    ==>
    var
      next : access_t;
    begin
      clear_access(next);
      next.valid := true;
      next.op := EVICT;
      next.sector := s;
      clock(next, grant);
    end;

    rule "edge, fill"
      s = 0 & !last_hold & (!grant | queue_count > 0)
    ==>
    var
      next : access_t;
    begin
      clear_access(next);
      next.valid := true;
      next.op := FILL;
      next.sector := s;
      for l : lane_t do
        next.be[l] := true;
      end;
      clock(next, grant);
    end;
  end;

  -- Byte enables 01 and 11 are enough to tell a mask that is replaced from
  -- one that is merged. The marked write covers both bytes.
  ruleset s : sector_t; be1 : boolean do
    ruleset t : tag_t; marked : boolean do
      rule "edge, write"
        !last_hold & !last_wr_hold
        & (epoch_of(t) = open_epoch[scope_of(t)] | closed[t])
        & (!marked | (!mark_used & be1))
        & (!grant | queue_count > 0)
      ==>
      var
        next : access_t;
      begin
        clear_access(next);
        next.valid := true;
        next.op := WRITE;
        next.sector := s;
        next.tag := t;
        next.be[0] := true;
        next.be[1] := be1;
        next.marked := marked;
        if marked then
          mark_used := true;
          mark_tag := t;
        endif;
        clock(next, grant);
      end;
    end;
  end;
end;

-- checks

invariant "dirty count matches the flags"
  forall t : tag_t do
    dirty_count[t] = dirty_with_tag(t)
  end;

invariant "unacknowledged count matches the writebacks in flight"
  forall t : tag_t do
    unack_count[t] = queued_with_tag(t)
      + count(data_stage.valid & data_stage.writeback & data_stage.entry.tag = t)
      + count(walker_stage.valid & walker_stage.entry.tag = t)
  end;

invariant "dirty bytes are the newest"
  forall s : sector_t do
    forall l : lane_t do
      (dirty[s] & ref_mask[s][l]) -> ref_data[s][l] = newest[s][l]
    end
  end;

invariant "memory ends with the newest bytes"
  (!input.valid & !lookup.valid & !data_stage.valid & !walker_stage.valid
   & queue_count = 0 & forall s : sector_t do !dirty[s] end)
  ->
  forall s : sector_t do
    forall l : lane_t do
      newest[s][l] = memory[s][l]
    end
  end;
