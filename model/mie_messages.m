-- ============================================================================
-- mie_messages.m
-- Message model of ordering, walks and evictions
-- ============================================================================

-- The tree has depth 2: leaf nodes (0, g) under one node of level 1 (the
-- parent) under root counter 0. Both groups, their MAC lines and the parent
-- share one set of WAYS ways. The index function can put a leaf in the set of
-- its own parent, so the model lets every line compete for every way.

const
  GROUPS         : 2;
  SLOTS          : 2;
  WAYS           : 2;
  SKID_DEPTH     : 2;
  WALK_DEPTH     : 2;
  REQUESTS       : 4;
  WRITES         : 3;
  COUNT_MAX      : 7;
  AXI_DEPTH      : 4;
  TAMPER         : true;
  -- A direct update that rewrites the node held for a fill is forwarded to
  -- the held copy. False is the rule as written, which loses an increment.
  FORWARD_DIRECT : true;

type
  group_t : 0..GROUPS-1;
  slot_t  : 0..SLOTS-1;
  way_t   : 0..WAYS-1;
  value_t : 0..WRITES;
  count_t : 0..COUNT_MAX;
  line_t  : 0..2*GROUPS;
  read_t  : 0..REQUESTS-1;
  owt_t   : 0..WRITES-1;

  mac_r : record
    value : value_t;
    count : count_t;
  end;

  content_r : record
    count : array[slot_t] of count_t;
    mac   : array[slot_t] of mac_r;
  end;

  way_r : record
    valid : boolean;
    line  : line_t;
    dirty : boolean;
    data  : content_r;
  end;

  node_r : record
    count  : array[slot_t] of count_t;
    mac_pc : count_t;
    bad    : boolean;
  end;

  data_r : record
    value : value_t;
    bad   : boolean;
  end;

  request_r : record
    write : boolean;
    group : group_t;
    slot  : slot_t;
    value : value_t;
  end;

  read_r : record
    valid    : boolean;
    group    : group_t;
    slot     : slot_t;
    count    : count_t;
    stored   : mac_r;
    expected : value_t;
  end;

  owt_r : record
    group  : group_t;
    slot   : slot_t;
    value  : value_t;
    count  : count_t;
    staged : boolean;
    b_done : boolean;
    merged : boolean;
  end;

  merge_r : record
    valid : boolean;
    full  : array[slot_t] of boolean;
    mac   : array[slot_t] of mac_r;
  end;

  axi_write_r : record
    walker : boolean;
    group  : group_t;
    slot   : slot_t;
    value  : value_t;
  end;

  walker_t : enum {
    W_IDLE,
    W_FETCH,
    W_VICTIM,
    W_CHECK_R,
    W_DIRECT_R,
    W_DIRECT_B,
    W_EVICT_B,
    W_REPLAY
  };

var
  -- cache and memory
  way          : array[way_t] of way_r;
  memory_node  : array[line_t] of node_r;
  memory_mac   : array[group_t] of array[slot_t] of mac_r;
  memory_data  : array[group_t] of array[slot_t] of data_r;
  root         : count_t;

  -- request pipe and ordering table
  skid         : array[0..SKID_DEPTH-1] of request_r;
  skid_count   : 0..SKID_DEPTH;
  walk_queue   : array[0..WALK_DEPTH-1] of request_r;
  walk_count   : 0..WALK_DEPTH;
  evict_entry  : array[line_t] of boolean;
  base_rule    : boolean;

  -- walker
  walker       : walker_t;
  initiator    : request_r;
  target       : line_t;
  target_pc    : count_t;
  fill         : content_r;
  fill_way     : way_t;
  victim       : way_r;
  victim_pc    : count_t;
  direct       : array[slot_t] of count_t;
  tree_error   : boolean;

  -- writes, reads and the AXI write channel
  owt          : array[owt_t] of owt_r;
  owt_count    : 0..WRITES;
  merge        : array[group_t] of merge_r;
  reads        : array[read_t] of read_r;
  axi_write    : array[0..AXI_DEPTH-1] of axi_write_r;
  axi_count    : 0..AXI_DEPTH;

  -- ghost state
  issued       : 0..REQUESTS;
  written      : 0..WRITES;
  last_value   : array[group_t] of array[slot_t] of value_t;
  write_count  : array[group_t] of array[slot_t] of count_t;
  tampered     : boolean;
  pass_failed  : boolean;

-- ============================================================================
-- Line names and lookups
-- ============================================================================

function leaf(g : group_t) : line_t;
begin
  return g;
end;

function mac_line(g : group_t) : line_t;
begin
  return GROUPS + g;
end;

function parent() : line_t;
begin
  return 2 * GROUPS;
end;

function is_leaf(l : line_t) : boolean;
begin
  return l < GROUPS;
end;

function is_mac(l : line_t) : boolean;
begin
  return l >= GROUPS & l < 2 * GROUPS;
end;

function group_of(l : line_t) : group_t;
begin
  if l < GROUPS then
    return l;
  end;
  return l - GROUPS;
end;

function present(l : line_t) : boolean;
begin
  return exists w : way_t do way[w].valid & way[w].line = l end;
end;

function way_of(l : line_t) : way_t;
begin
  for w : way_t do
    if way[w].valid & way[w].line = l then
      return w;
    end;
  end;
  error "line not in the cache";
end;

function owt_has_group(g : group_t) : boolean;
begin
  return exists i : owt_t do i < owt_count & owt[i].group = g end;
end;

function owt_has_line(g : group_t; s : slot_t) : boolean;
begin
  return exists i : owt_t do
    i < owt_count & owt[i].group = g & owt[i].slot = s
  end;
end;

function read_pending(g : group_t; s : slot_t) : boolean;
begin
  return exists i : read_t do
    reads[i].valid & reads[i].group = g & reads[i].slot = s
  end;
end;

function axi_write_pending(g : group_t; s : slot_t) : boolean;
begin
  return exists i : 0..AXI_DEPTH-1 do
    i < axi_count & !axi_write[i].walker &
    axi_write[i].group = g & axi_write[i].slot = s
  end;
end;

function pinned(w : way_t) : boolean;
var l : line_t;
begin
  l := way[w].line;
  if is_mac(l) then
    if owt_has_group(group_of(l)) | merge[group_of(l)].valid then
      return true;
    end;
  end;
  if walker != W_IDLE & (l = leaf(initiator.group) | l = mac_line(initiator.group)) then
    return true;
  end;
  return false;
end;

-- ============================================================================
-- Ordering table
-- ============================================================================

-- Fill entries are the walks in the queue and the walk in progress.
function fill_match(r : request_r) : boolean;
begin
  if walker != W_IDLE & initiator.group = r.group then
    if base_rule | r.write | initiator.slot = r.slot then
      return true;
    end;
  end;
  return exists i : 0..WALK_DEPTH-1 do
    i < walk_count & walk_queue[i].group = r.group &
    (base_rule | r.write | walk_queue[i].slot = r.slot)
  end;
end;

function fill_group(g : group_t) : boolean;
begin
  return (walker != W_IDLE & initiator.group = g) |
         exists i : 0..WALK_DEPTH-1 do i < walk_count & walk_queue[i].group = g end;
end;

function order_stall(r : request_r) : boolean;
begin
  if evict_entry[leaf(r.group)] | evict_entry[mac_line(r.group)] then
    return true;
  end;
  if fill_match(r) then
    return true;
  end;
  return !r.write & owt_has_line(r.group, r.slot);
end;

function hit(g : group_t) : boolean;
begin
  return present(leaf(g)) & present(mac_line(g));
end;

-- ============================================================================
-- Responses and S5
-- ============================================================================

procedure respond(expected : value_t; value : value_t; fail : boolean);
begin
  if fail then
    assert tampered "read failed with no tampering";
  elsif !tampered then
    assert value = expected "read returned other data than the last write";
  end;
end;

procedure stage5(r : request_r);
var l : way_t; m : way_t; c : count_t; n : read_t;
begin
  l := way_of(leaf(r.group));
  m := way_of(mac_line(r.group));
  c := way[l].data.count[r.slot];
  if r.write then
    assert c < COUNT_MAX "counter range of the model";
    assert owt_count < WRITES "outstanding-write table full";
    way[l].data.count[r.slot] := c + 1;
    way[l].dirty := true;
    write_count[r.group][r.slot] := write_count[r.group][r.slot] + 1;
    owt[owt_count].group := r.group;
    owt[owt_count].slot := r.slot;
    owt[owt_count].value := r.value;
    owt[owt_count].count := c + 1;
    owt[owt_count].staged := false;
    owt[owt_count].b_done := false;
    owt[owt_count].merged := false;
    owt_count := owt_count + 1;
  elsif c = 0 then
    cover "read of a never-written line" true;
    respond(r.value, 0, false);
  else
    n := 0;
    while reads[n].valid do
      n := n + 1;
    end;
    reads[n].valid := true;
    reads[n].group := r.group;
    reads[n].slot := r.slot;
    reads[n].count := c;
    reads[n].stored := way[m].data.mac[r.slot];
    reads[n].expected := r.value;
  end;
end;

procedure owt_free();
var i : 0..WRITES;
begin
  i := 0;
  while i < owt_count do
    if owt[i].b_done & owt[i].merged then
      for j : owt_t do
        if j >= i & j + 1 < owt_count then
          owt[j] := owt[j + 1];
        end;
      end;
      owt_count := owt_count - 1;
      undefine owt[owt_count];
    else
      i := i + 1;
    end;
  end;
end;

-- ============================================================================
-- Walker
-- ============================================================================

procedure walker_clear();
begin
  walker := W_IDLE;
  undefine initiator;
  undefine target;
  undefine target_pc;
  undefine fill;
  undefine fill_way;
  undefine victim;
  undefine victim_pc;
  undefine direct;
  for l : line_t do
    evict_entry[l] := false;
  end;
end;

procedure zero_fill();
begin
  undefine fill;
  if is_mac(target) then
    for s : slot_t do
      fill.mac[s].value := 0;
      fill.mac[s].count := 0;
    end;
  else
    for s : slot_t do
      fill.count[s] := 0;
    end;
  end;
end;

-- Next step of a walk: fill the top missing line of the path, or replay.
procedure plan();
var g : group_t; l : way_t; zero : boolean;
begin
  g := initiator.group;
  undefine target_pc;
  undefine fill;
  undefine fill_way;
  if !present(leaf(g)) then
    if present(parent()) then
      target := leaf(g);
      target_pc := way[way_of(parent())].data.count[g];
    else
      target := parent();
      target_pc := root;
    end;
    if target_pc = 0 then
      zero_fill();
      walker := W_VICTIM;
    else
      walker := W_FETCH;
    end;
  elsif !present(mac_line(g)) then
    target := mac_line(g);
    l := way_of(leaf(g));
    zero := forall s : slot_t do way[l].data.count[s] = 0 end;
    if zero then
      zero_fill();
      walker := W_VICTIM;
    else
      walker := W_FETCH;
    end;
  else
    undefine target;
    walker := W_REPLAY;
  end;
end;

procedure install();
begin
  assert !present(target) "line filled twice";
  way[fill_way].valid := true;
  way[fill_way].line := target;
  way[fill_way].dirty := false;
  way[fill_way].data := fill;
  undefine victim;
  undefine victim_pc;
  undefine direct;
  plan();
end;

procedure walk_fail();
begin
  cover "walk ends with a failed node" true;
  assert tampered "node check failed with no tampering";
  tree_error := true;
  if !initiator.write then
    respond(initiator.value, 0, true);
  end;
  walker_clear();
end;

procedure push_walker_write();
begin
  assert axi_count < AXI_DEPTH "AXI write channel full";
  axi_write[axi_count].walker := true;
  axi_count := axi_count + 1;
end;

procedure direct_write(h : group_t);
begin
  direct[h] := direct[h] + 1;
  push_walker_write();
  walker := W_DIRECT_B;
end;

procedure start_eviction(w : way_t);
var l : line_t; h : group_t; p : way_t;
begin
  victim := way[w];
  undefine way[w];
  way[w].valid := false;
  fill_way := w;
  l := victim.line;
  if is_leaf(l) | is_mac(l) then
    evict_entry[l] := true;
  end;
  if !victim.dirty then
    install();
  elsif is_mac(l) then
    cover "dirty MAC line written back" true;
    push_walker_write();
    walker := W_EVICT_B;
  elsif is_leaf(l) then
    h := group_of(l);
    if present(parent()) then
      p := way_of(parent());
      assert way[p].data.count[h] < COUNT_MAX "counter range of the model";
      way[p].data.count[h] := way[p].data.count[h] + 1;
      way[p].dirty := true;
      victim_pc := way[p].data.count[h];
      push_walker_write();
      walker := W_EVICT_B;
    else
      cover "direct update of a missing parent" true;
      if root = 0 then
        root := 1;
        for s : slot_t do
          direct[s] := 0;
        end;
        direct_write(h);
      else
        walker := W_CHECK_R;
      end;
    end;
  else
    assert root < COUNT_MAX "counter range of the model";
    root := root + 1;
    victim_pc := root;
    push_walker_write();
    walker := W_EVICT_B;
  end;
end;

-- ============================================================================
-- Requests
-- ============================================================================

ruleset g : group_t; s : slot_t do

  rule "read request"
    issued < REQUESTS & skid_count < SKID_DEPTH
  ==>
  begin
    skid[skid_count].write := false;
    skid[skid_count].group := g;
    skid[skid_count].slot := s;
    skid[skid_count].value := last_value[g][s];
    skid_count := skid_count + 1;
    issued := issued + 1;
  end;

  rule "write request"
    issued < REQUESTS & written < WRITES & skid_count < SKID_DEPTH
  ==>
  begin
    written := written + 1;
    skid[skid_count].write := true;
    skid[skid_count].group := g;
    skid[skid_count].slot := s;
    skid[skid_count].value := written;
    skid_count := skid_count + 1;
    issued := issued + 1;
    last_value[g][s] := written;
  end;

end;

rule "ring writes base_rule"
  true
==>
begin
  base_rule := !base_rule;
end;

rule "S4 passes or queues a walk"
  skid_count > 0 & !order_stall(skid[0]) &
  (hit(skid[0].group) | walk_count < WALK_DEPTH)
==>
var r : request_r;
begin
  r := skid[0];
  cover "read passes a fill entry of its group"
    !r.write & !base_rule & fill_group(r.group);
  for i : 0..SKID_DEPTH-2 do
    skid[i] := skid[i + 1];
  end;
  skid_count := skid_count - 1;
  undefine skid[skid_count];
  if hit(r.group) then
    stage5(r);
  else
    walk_queue[walk_count] := r;
    walk_count := walk_count + 1;
  end;
end;

-- ============================================================================
-- Walker rules
-- ============================================================================

rule "walker starts a walk"
  walker = W_IDLE & walk_count > 0
==>
begin
  initiator := walk_queue[0];
  for i : 0..WALK_DEPTH-2 do
    walk_queue[i] := walk_queue[i + 1];
  end;
  walk_count := walk_count - 1;
  undefine walk_queue[walk_count];
  plan();
end;

rule "memory answers a walker read"
  walker = W_FETCH
==>
var g : group_t; n : node_r;
begin
  if is_mac(target) then
    g := group_of(target);
    undefine fill;
    for s : slot_t do
      fill.mac[s] := memory_mac[g][s];
    end;
    walker := W_VICTIM;
  else
    n := memory_node[target];
    if n.bad | n.mac_pc != target_pc then
      walk_fail();
    else
      undefine fill;
      fill.count := n.count;
      walker := W_VICTIM;
    end;
  end;
end;

rule "walker takes a free way"
  walker = W_VICTIM & exists w : way_t do !way[w].valid end
==>
var w : way_t;
begin
  w := 0;
  while way[w].valid do
    w := w + 1;
  end;
  fill_way := w;
  install();
end;

ruleset w : way_t do
  rule "walker evicts a way"
    walker = W_VICTIM & (forall v : way_t do way[v].valid end) & !pinned(w)
  ==>
  begin
    start_eviction(w);
  end;
end;

-- The root changes only once the parent has passed the first pass.
rule "memory answers a first-pass read"
  walker = W_CHECK_R
==>
var n : node_r;
begin
  n := memory_node[parent()];
  if n.bad | n.mac_pc != root then
    cover "direct update fails its first pass" true;
    assert tampered "node check failed with no tampering";
    tree_error := true;
    install();
  else
    assert root < COUNT_MAX "counter range of the model";
    root := root + 1;
    walker := W_DIRECT_R;
  end;
end;

-- A failure here means that memory changed between the passes.
rule "memory answers a second-pass read"
  walker = W_DIRECT_R
==>
var n : node_r; h : group_t;
begin
  n := memory_node[parent()];
  h := group_of(victim.line);
  if n.bad | n.mac_pc != root - 1 then
    cover "direct update fails its second pass" true;
    assert tampered "node check failed with no tampering";
    tree_error := true;
    pass_failed := true;
    install();
  else
    direct := n.count;
    direct_write(h);
  end;
end;

rule "replayed initiator passes S4"
  walker = W_REPLAY & !(!initiator.write & owt_has_line(initiator.group, initiator.slot))
==>
begin
  assert hit(initiator.group) "replayed initiator missed";
  stage5(initiator);
  walker_clear();
end;

-- ============================================================================
-- Write path
-- ============================================================================

rule "write staged at the head of the write channel"
  exists i : owt_t do
    i < owt_count & !owt[i].staged &
    (forall j : owt_t do j < i -> owt[j].staged end) &
    !read_pending(owt[i].group, owt[i].slot)
  end & axi_count < AXI_DEPTH
==>
var i : owt_t; g : group_t; s : slot_t;
begin
  i := 0;
  while owt[i].staged do
    i := i + 1;
  end;
  g := owt[i].group;
  s := owt[i].slot;
  owt[i].staged := true;
  axi_write[axi_count].walker := false;
  axi_write[axi_count].group := g;
  axi_write[axi_count].slot := s;
  axi_write[axi_count].value := owt[i].value;
  axi_count := axi_count + 1;
  merge[g].valid := true;
  merge[g].full[s] := true;
  merge[g].mac[s].value := owt[i].value;
  merge[g].mac[s].count := owt[i].count;
end;

ruleset g : group_t do
  rule "merge buffer entry merged"
    merge[g].valid
  ==>
  var m : way_t;
  begin
    assert present(mac_line(g)) "merge into a MAC line not in the cache";
    m := way_of(mac_line(g));
    for s : slot_t do
      if merge[g].full[s] then
        way[m].data.mac[s] := merge[g].mac[s];
      end;
    end;
    way[m].dirty := true;
    for i : owt_t do
      if i < owt_count & owt[i].group = g & owt[i].staged then
        owt[i].merged := true;
      end;
    end;
    merge[g].valid := false;
    for s : slot_t do
      merge[g].full[s] := false;
      undefine merge[g].mac[s];
    end;
    owt_free();
  end;
end;

-- ============================================================================
-- Memory
-- ============================================================================

rule "memory applies a write and returns B"
  axi_count > 0
==>
var x : axi_write_r; i : 0..WRITES; l : line_t; h : group_t;
begin
  x := axi_write[0];
  for j : 0..AXI_DEPTH-2 do
    axi_write[j] := axi_write[j + 1];
  end;
  axi_count := axi_count - 1;
  undefine axi_write[axi_count];

  if !x.walker then
    memory_data[x.group][x.slot].value := x.value;
    memory_data[x.group][x.slot].bad := false;
    i := 0;
    while i < owt_count & (!owt[i].staged | owt[i].b_done) do
      i := i + 1;
    end;
    assert i < owt_count "B with no data write outstanding";
    assert owt[i].group = x.group & owt[i].slot = x.slot "B out of order";
    owt[i].b_done := true;
    owt_free();

  elsif walker = W_DIRECT_B then
    memory_node[parent()].count := direct;
    memory_node[parent()].mac_pc := root;
    memory_node[parent()].bad := false;
    h := group_of(victim.line);
    cover "direct update rewrites the node held for a fill" target = parent();
    if FORWARD_DIRECT & target = parent() then
      fill.count := direct;
    end;
    victim_pc := direct[h];
    push_walker_write();
    walker := W_EVICT_B;

  elsif walker = W_EVICT_B then
    l := victim.line;
    if is_mac(l) then
      memory_mac[group_of(l)] := victim.data.mac;
    else
      memory_node[l].count := victim.data.count;
      memory_node[l].mac_pc := victim_pc;
      memory_node[l].bad := false;
    end;
    install();

  else
    error "walker B in a state that expects none";
  end;
end;

ruleset i : read_t do
  rule "memory answers a data read"
    reads[i].valid
  ==>
  var d : data_r; pass : boolean;
  begin
    assert !axi_write_pending(reads[i].group, reads[i].slot)
      "data read and write of one line outstanding together";
    d := memory_data[reads[i].group][reads[i].slot];
    pass := !d.bad & d.value = reads[i].stored.value &
            reads[i].stored.count = reads[i].count;
    if pass then
      respond(reads[i].expected, d.value, false);
    else
      respond(reads[i].expected, 0, true);
    end;
    undefine reads[i];
    reads[i].valid := false;
  end;
end;

-- Group 0 stands for both groups here, to keep the run short.
rule "memory leaf tampered"
  TAMPER & !tampered
==>
begin
  tampered := true;
  memory_node[leaf(0)].bad := true;
end;

rule "memory parent tampered"
  TAMPER & !tampered
==>
begin
  tampered := true;
  memory_node[parent()].bad := true;
end;

rule "memory data tampered"
  TAMPER & !tampered
==>
begin
  tampered := true;
  memory_data[0][0].bad := true;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "session start"
begin
  for w : way_t do
    undefine way[w];
    way[w].valid := false;
  end;
  for l : line_t do
    undefine memory_node[l];
    if !is_mac(l) then
      for s : slot_t do
        memory_node[l].count[s] := 0;
      end;
      memory_node[l].mac_pc := 0;
      memory_node[l].bad := false;
    end;
  end;
  for g : group_t do
    for s : slot_t do
      memory_mac[g][s].value := 0;
      memory_mac[g][s].count := 0;
      memory_data[g][s].value := 0;
      memory_data[g][s].bad := false;
      last_value[g][s] := 0;
      write_count[g][s] := 0;
    end;
    undefine merge[g];
    merge[g].valid := false;
    for s : slot_t do
      merge[g].full[s] := false;
    end;
  end;
  root := 0;
  undefine skid;
  skid_count := 0;
  undefine walk_queue;
  walk_count := 0;
  base_rule := false;
  walker_clear();
  tree_error := false;
  undefine owt;
  owt_count := 0;
  for i : read_t do
    undefine reads[i];
    reads[i].valid := false;
  end;
  undefine axi_write;
  axi_count := 0;
  issued := 0;
  written := 0;
  tampered := false;
  pass_failed := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function eviction_pending() : boolean;
begin
  return walker = W_CHECK_R | walker = W_DIRECT_R | walker = W_DIRECT_B |
         walker = W_EVICT_B;
end;

function parent_count(l : line_t) : count_t;
begin
  if l = parent() then
    return root;
  elsif present(parent()) then
    return way[way_of(parent())].data.count[group_of(l)];
  else
    return memory_node[parent()].count[group_of(l)];
  end;
end;

function line_count(g : group_t; s : slot_t) : count_t;
begin
  if present(leaf(g)) then
    return way[way_of(leaf(g))].data.count[s];
  end;
  return memory_node[leaf(g)].count[s];
end;

function line_mac_ok(g : group_t; s : slot_t) : boolean;
var m : mac_r;
begin
  if present(mac_line(g)) then
    m := way[way_of(mac_line(g))].data.mac[s];
  else
    m := memory_mac[g][s];
  end;
  return m.value = last_value[g][s] & m.count = write_count[g][s];
end;

function quiet() : boolean;
begin
  return skid_count = 0 & walk_count = 0 & walker = W_IDLE & owt_count = 0 &
         axi_count = 0 &
         (forall i : read_t do !reads[i].valid end) &
         (forall g : group_t do !merge[g].valid end);
end;

invariant "one copy of a line in the cache"
  forall v : way_t do forall w : way_t do
    (v != w & way[v].valid & way[w].valid) -> way[v].line != way[w].line
  end end;

-- Tampering marks a line bad but keeps its counters, so this holds after a
-- failed check too, except after a failure in the second pass of a direct
-- update, which leaves the parent under the old root.
invariant "nodes in memory verify against their parent counter"
  (pass_failed | eviction_pending()) |
  forall l : line_t do
    is_mac(l) |
    (parent_count(l) = 0 &
       (forall s : slot_t do memory_node[l].count[s] = 0 end)) |
    (parent_count(l) != 0 & memory_node[l].mac_pc = parent_count(l))
  end;

invariant "every write increments its counter once"
  (tampered | eviction_pending()) |
  forall g : group_t do forall s : slot_t do
    line_count(g, s) = write_count[g][s]
  end end;

invariant "quiet memory holds the last write"
  (tampered | !quiet()) |
  forall g : group_t do forall s : slot_t do
    memory_data[g][s].value = last_value[g][s] & line_mac_ok(g, s)
  end end;

cover "read waits at S4 for a write of its line"
  skid_count > 0 & !skid[0].write & owt_has_line(skid[0].group, skid[0].slot);

cover "write waits at the channel head for a read of its line"
  exists i : owt_t do
    i < owt_count & !owt[i].staged &
    (forall j : owt_t do j < i -> owt[j].staged end) &
    read_pending(owt[i].group, owt[i].slot)
  end;

cover "request stalls on an eviction entry"
  skid_count > 0 &
  (evict_entry[leaf(skid[0].group)] | evict_entry[mac_line(skid[0].group)]);

cover "walker waits with every way pinned"
  walker = W_VICTIM & (forall w : way_t do way[w].valid & pinned(w) end);

liveness "every request answered or dropped"
  quiet();
