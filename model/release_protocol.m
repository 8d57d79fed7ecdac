-- Release, writeback and acknowledge messages of l2s_slice

const
  SCOPES : 2;
  EPOCHS : 3;
  MAX_REQUESTS : 3;
  MAX_RELEASES : 3;
  INGRESS_DEPTH : 2;
  LINK_DEPTH : 2;

  -- A stamped write stays pending until its lookup update has reached the
  -- idle report that the sequencer samples. The model rejects false.
  PENDING_UNTIL_REPORT : true;

  -- A release completes only once the ingress stamps the next epoch, so no
  -- write of the stamp lag can join an epoch that has completed. The model
  -- rejects false.
  COMPLETE_AFTER_STAMP : true;

type
  scope_t : 0..SCOPES - 1;
  epoch_t : 0..EPOCHS - 1;
  tag_t : 0..SCOPES * EPOCHS - 1;
  value_t : 0..MAX_REQUESTS;
  request_count_t : 0..MAX_REQUESTS;
  op_t : enum { WRITE, EVICT };

  request_t : record
    op : op_t;
    tag : tag_t;
    value : value_t;
  end;

  writeback_t : record
    tag : tag_t;
    value : value_t;
  end;

  release_t : record
    scope : scope_t;
    epoch : epoch_t;
  end;

var
  -- tag pipeline
  requests : request_count_t;
  releases : 0..MAX_RELEASES;
  waiting_scope : array [0..SCOPES * (EPOCHS - 1) - 1] of scope_t;
  waiting_count : 0..SCOPES * (EPOCHS - 1);
  done_epoch : array [scope_t] of epoch_t;

  -- ingress, stamped in acceptance order
  stamp_epoch : array [scope_t] of epoch_t;
  ingress : array [0..INGRESS_DEPTH - 1] of request_t;
  ingress_count : 0..INGRESS_DEPTH;

  -- bank: one sector of one byte
  dirty : boolean;
  tag : tag_t;
  data : value_t;
  dirty_count : array [tag_t] of 0..1;
  unack_count : array [tag_t] of request_count_t;
  bank_closed : array [tag_t] of boolean;
  idle_report : array [tag_t] of boolean;

  -- writebacks from the bank to memory, in creation order
  link : array [0..LINK_DEPTH - 1] of writeback_t;
  link_count : 0..LINK_DEPTH;

  -- memory
  memory : value_t;
  acks : array [tag_t] of request_count_t;

  -- release sequencer
  open_epoch : array [scope_t] of epoch_t;
  closed : array [tag_t] of boolean;
  order : array [0..SCOPES * (EPOCHS - 1) - 1] of release_t;
  order_count : 0..SCOPES * (EPOCHS - 1);
  idle_seen : array [tag_t] of boolean;

  -- writes looked up but not yet in the idle report, and not yet seen
  before_report : array [tag_t] of request_count_t;
  before_seen : array [tag_t] of request_count_t;

  -- ghosts
  owed : array [tag_t] of value_t;
  newest : value_t;

function tag_of(scope : scope_t; epoch : epoch_t) : tag_t;
begin
  return scope * EPOCHS + epoch;
end;

function next_epoch(e : epoch_t) : epoch_t;
begin
  return (e + 1) % EPOCHS;
end;

function closed_in_scope(s : scope_t) : 0..EPOCHS;
var
  n : 0..EPOCHS;
begin
  n := 0;
  for e : epoch_t do
    if closed[tag_of(s, e)] then
      n := n + 1;
    endif;
  end;
  return n;
end;

function pending(t : tag_t) : request_count_t;
var
  n : request_count_t;
begin
  n := 0;
  for i : 0..INGRESS_DEPTH - 1 do
    if i < ingress_count then
      if ingress[i].op = WRITE & ingress[i].tag = t then
        n := n + 1;
      endif;
    endif;
  end;
  if PENDING_UNTIL_REPORT then
    n := n + before_report[t] + before_seen[t];
  endif;
  return n;
end;

function links_with_tag(t : tag_t) : 0..LINK_DEPTH;
var
  n : 0..LINK_DEPTH;
begin
  n := 0;
  for i : 0..LINK_DEPTH - 1 do
    if i < link_count then
      if link[i].tag = t then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function would_write_back(r : request_t) : boolean;
begin
  if r.op = EVICT then
    return dirty;
  endif;
  return dirty & tag != r.tag;
end;

procedure send_writeback(t : tag_t; v : value_t);
begin
  assert link_count < LINK_DEPTH "writeback link overflow";
  link[link_count].tag := t;
  link[link_count].value := v;
  link_count := link_count + 1;
  dirty_count[t] := dirty_count[t] - 1;
  unack_count[t] := unack_count[t] + 1;
end;

startstate
begin
  requests := 0;
  releases := 0;
  undefine waiting_scope;
  waiting_count := 0;
  undefine ingress;
  ingress_count := 0;
  dirty := false;
  undefine tag;
  data := 0;
  undefine link;
  link_count := 0;
  memory := 0;
  undefine order;
  order_count := 0;
  newest := 0;
  for s : scope_t do
    stamp_epoch[s] := 0;
    open_epoch[s] := 0;
    done_epoch[s] := 0;
  end;
  for t : tag_t do
    dirty_count[t] := 0;
    unack_count[t] := 0;
    bank_closed[t] := false;
    idle_report[t] := true;
    acks[t] := 0;
    closed[t] := false;
    idle_seen[t] := true;
    before_report[t] := 0;
    before_seen[t] := 0;
    owed[t] := 0;
  end;
end;

-- tag pipeline

ruleset s : scope_t do
  rule "write accepted"
    requests < MAX_REQUESTS & ingress_count < INGRESS_DEPTH
  ==>
  var
    t : tag_t;
  begin
    requests := requests + 1;
    t := tag_of(s, stamp_epoch[s]);
    assert stamp_epoch[s] = open_epoch[s] | closed[t] "write stamped with a completed epoch";
    ingress[ingress_count].op := WRITE;
    ingress[ingress_count].tag := t;
    ingress[ingress_count].value := requests;
    ingress_count := ingress_count + 1;
    owed[t] := requests;
  end;

  rule "release accepted"
    releases < MAX_RELEASES & closed_in_scope(s) < EPOCHS - 1
  ==>
  var
    t : tag_t;
  begin
    releases := releases + 1;
    t := tag_of(s, open_epoch[s]);
    closed[t] := true;
    order[order_count].scope := s;
    order[order_count].epoch := open_epoch[s];
    order_count := order_count + 1;
    waiting_scope[waiting_count] := s;
    waiting_count := waiting_count + 1;
    open_epoch[s] := next_epoch(open_epoch[s]);
  end;

  -- The new open epoch reaches the ingress stamps some time after the
  -- release, so writes accepted in between belong to the released epoch.
  rule "stamp follows release"
    stamp_epoch[s] != open_epoch[s]
  ==>
  begin
    stamp_epoch[s] := open_epoch[s];
  end;
end;

rule "evict accepted"
  requests < MAX_REQUESTS & ingress_count < INGRESS_DEPTH
==>
begin
  requests := requests + 1;
  ingress[ingress_count].op := EVICT;
  undefine ingress[ingress_count].tag;
  ingress[ingress_count].value := 0;
  ingress_count := ingress_count + 1;
end;

-- bank

-- Lookup of the oldest access. A split or evict waits here while the link
-- has no room, as the write hold makes it wait before issue.
rule "lookup"
  ingress_count > 0
  & !(would_write_back(ingress[0]) & link_count = LINK_DEPTH)
==>
var
  head : request_t;
begin
  head := ingress[0];
  for i : 0..INGRESS_DEPTH - 2 do
    if i + 1 < ingress_count then
      ingress[i] := ingress[i + 1];
    endif;
  end;
  ingress_count := ingress_count - 1;
  undefine ingress[ingress_count];

  if head.op = EVICT then
    if dirty then
      send_writeback(tag, data);
      dirty := false;
      undefine tag;
    endif;
  else
    if dirty & tag != head.tag then
      send_writeback(tag, data);
      dirty := false;
    endif;
    if !dirty then
      dirty_count[head.tag] := dirty_count[head.tag] + 1;
    endif;
    dirty := true;
    tag := head.tag;
    data := head.value;
    newest := head.value;
    before_report[head.tag] := before_report[head.tag] + 1;
  endif;
end;

rule "walker claims"
  dirty & bank_closed[tag] & link_count < LINK_DEPTH
==>
begin
  send_writeback(tag, data);
  dirty := false;
  undefine tag;
end;

rule "closed mask reaches the bank"
  bank_closed != closed
==>
begin
  bank_closed := closed;
end;

rule "idle report registered"
  exists t : tag_t do
    idle_report[t] != (dirty_count[t] = 0 & unack_count[t] = 0) | before_report[t] > 0
  end
==>
begin
  for t : tag_t do
    idle_report[t] := dirty_count[t] = 0 & unack_count[t] = 0;
    before_seen[t] := before_seen[t] + before_report[t];
    before_report[t] := 0;
  end;
end;

rule "idle report reaches the sequencer"
  exists t : tag_t do
    idle_seen[t] != idle_report[t] | before_seen[t] > 0
  end
==>
begin
  idle_seen := idle_report;
  for t : tag_t do
    before_seen[t] := 0;
  end;
end;

ruleset t : tag_t do
  rule "acknowledge reaches the bank"
    acks[t] > 0
  ==>
  begin
    acks[t] := acks[t] - 1;
    assert unack_count[t] > 0 "acknowledge with nothing outstanding";
    unack_count[t] := unack_count[t] - 1;
  end;
end;

-- memory applies writebacks in port order and acknowledges in any order

rule "memory takes a writeback"
  link_count > 0
==>
var
  head : writeback_t;
begin
  head := link[0];
  for i : 0..LINK_DEPTH - 2 do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    endif;
  end;
  link_count := link_count - 1;
  undefine link[link_count];

  memory := head.value;
  if owed[head.tag] = head.value then
    owed[head.tag] := 0;
  endif;
  acks[head.tag] := acks[head.tag] + 1;
end;

-- release sequencer

rule "release completes"
  order_count > 0
  & idle_seen[tag_of(order[0].scope, order[0].epoch)]
  & pending(tag_of(order[0].scope, order[0].epoch)) = 0
  & (!COMPLETE_AFTER_STAMP | stamp_epoch[order[0].scope] != order[0].epoch)
==>
var
  head : release_t;
  t : tag_t;
begin
  head := order[0];
  t := tag_of(head.scope, head.epoch);
  assert owed[t] = 0 "release completes before its bytes reach memory";

  for i : 0..SCOPES * (EPOCHS - 1) - 2 do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    endif;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
  closed[t] := false;

  -- completion at the tag pipeline
  assert waiting_count > 0 "completion with no release outstanding";
  assert waiting_scope[0] = head.scope "completion out of acceptance order";
  assert done_epoch[head.scope] = head.epoch "completion with the wrong epoch";
  done_epoch[head.scope] := next_epoch(head.epoch);
  for i : 0..SCOPES * (EPOCHS - 1) - 2 do
    if i + 1 < waiting_count then
      waiting_scope[i] := waiting_scope[i + 1];
    endif;
  end;
  waiting_count := waiting_count - 1;
  undefine waiting_scope[waiting_count];
end;

-- checks

invariant "memory ends with the newest bytes"
  (!dirty & ingress_count = 0 & link_count = 0) -> memory = newest;

invariant "counts match the sector and the writebacks"
  forall t : tag_t do
    dirty_count[t] = (dirty & tag = t ? 1 : 0)
    & unack_count[t] = acks[t] + links_with_tag(t)
  end;

liveness "every release completes"
  order_count = 0;
