-- ============================================================================
-- mie_pipeline.m
-- Cycle model of request pipe stages S2 to S5
-- ============================================================================

-- One rule firing is one clock cycle. Three groups share one set of four ways
-- (group 0 has two data lines, groups 1 and 2 one each), so a third group
-- forces evictions. Walker steps, B and merge completions and arrivals are
-- chosen freely each cycle, which covers every latency.

const
  GROUPS              : 3;
  SLOTS               : 2;
  DATA_LINES          : 4;
  WAYS                : 4;
  SKID_DEPTH          : 3;
  WALK_DEPTH          : 2;
  REQUESTS            : 4;
  WRITES              : 3;
  -- S4 also compares a read with the write in S5, every cycle. False is the
  -- rule as written, which lets a read pass right behind a write of its line.
  S4_WRITE_BYPASS     : true;
  -- The walker takes the leaf counters from the open counter register when
  -- it holds the leaf. False reads the cache copy.
  WALKER_OPEN_FORWARD : true;
  -- True delays a new fill entry by one cycle, which breaks the one-cycle
  -- loop on purpose.
  FILL_ENTRY_LATE     : false;
  -- True compares a replayed initiator with the fill entries of other walks
  -- too, which deadlocks once a read of another slot has queued a walk.
  REPLAY_SEES_FILLS   : false;
  -- True lets the ring change base_rule at the end of any cycle. False
  -- keeps the value chosen at the start of the run.
  RULE_CHANGES        : false;

type
  group_t : 0..GROUPS-1;
  slot_t  : 0..SLOTS-1;
  data_t  : 0..DATA_LINES-1;
  way_t   : 0..WAYS-1;
  line_t  : 0..2*GROUPS-1;
  count_t : 0..WRITES;
  owt_t   : 0..WRITES-1;

  request_r : record
    write : boolean;
    line  : data_t;
  end;

  stage_r : record
    valid  : boolean;
    req    : request_r;
    replay : boolean;
    hit    : boolean;
    owt    : boolean;
  end;

  way_r : record
    valid : boolean;
    line  : line_t;
    dirty : boolean;
    count : array[slot_t] of count_t;
  end;

  open_r : record
    valid : boolean;
    group : group_t;
    dirty : boolean;
    count : array[slot_t] of count_t;
  end;

  walker_t : enum {W_IDLE, W_LOOKUP, W_VICTIM, W_REPLAY};

var
  -- cache, memory copies of the leaves and open registers
  way          : array[way_t] of way_r;
  round_robin  : way_t;
  memory_leaf  : array[group_t] of array[slot_t] of count_t;
  open_count   : open_r;
  open_mac     : record valid : boolean; group : group_t; end;

  -- pipe
  skid         : array[0..SKID_DEPTH-1] of request_r;
  skid_count   : 0..SKID_DEPTH;
  skid_issued  : 0..SKID_DEPTH;
  s2           : stage_r;
  s3           : stage_r;
  s4           : stage_r;
  s5           : stage_r;

  -- ordering table, walk queue and walker
  walk_queue   : array[0..WALK_DEPTH-1] of request_r;
  walk_count   : 0..WALK_DEPTH;
  walk_late    : boolean;
  evict_entry  : array[line_t] of boolean;
  base_rule    : boolean;
  walker       : walker_t;
  initiator    : request_r;
  target       : line_t;
  fill_way     : way_t;

  -- outstanding-write table
  owt          : array[owt_t] of request_r;
  owt_count    : 0..WRITES;

  -- ghost state
  issued       : 0..REQUESTS;
  written      : 0..WRITES;
  passed       : array[data_t] of count_t;

-- ============================================================================
-- Names and lookups
-- ============================================================================

function group_of(d : data_t) : group_t;
begin
  if d < 2 then
    return 0;
  end;
  return d - 1;
end;

function slot_of(d : data_t) : slot_t;
begin
  if d = 1 then
    return 1;
  end;
  return 0;
end;

function leaf(g : group_t) : line_t;
begin
  return g;
end;

function mac_line(g : group_t) : line_t;
begin
  return GROUPS + g;
end;

function is_leaf(l : line_t) : boolean;
begin
  return l < GROUPS;
end;

function line_group(l : line_t) : group_t;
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

function hit(d : data_t) : boolean;
begin
  return present(leaf(group_of(d))) & present(mac_line(group_of(d)));
end;

function owt_match(d : data_t) : boolean;
begin
  return exists i : owt_t do i < owt_count & owt[i].line = d end;
end;

function s5_write_match(d : data_t) : boolean;
begin
  return s5.valid & s5.req.write & s5.req.line = d;
end;

function pinned(w : way_t) : boolean;
var l : line_t; g : group_t;
begin
  l := way[w].line;
  g := line_group(l);
  if is_leaf(l) & open_count.valid & open_count.group = g then
    return true;
  end;
  if !is_leaf(l) & open_mac.valid & open_mac.group = g then
    return true;
  end;
  if s5.valid & group_of(s5.req.line) = g then
    return true;
  end;
  if !is_leaf(l) & (exists i : owt_t do i < owt_count & group_of(owt[i].line) = g end) then
    return true;
  end;
  if walker != W_IDLE & group_of(initiator.line) = g then
    return true;
  end;
  return false;
end;

-- Counter of a data line as the design holds it now
function current_count(d : data_t) : count_t;
var g : group_t;
begin
  g := group_of(d);
  if open_count.valid & open_count.group = g then
    return open_count.count[slot_of(d)];
  elsif present(leaf(g)) then
    return way[way_of(leaf(g))].count[slot_of(d)];
  end;
  return memory_leaf[g][slot_of(d)];
end;

-- ============================================================================
-- Ordering table
-- ============================================================================

function fill_pending(g : group_t; visible : boolean) : boolean;
begin
  if walker != W_IDLE & group_of(initiator.line) = g then
    return true;
  end;
  return exists i : 0..WALK_DEPTH-1 do
    i < walk_count & group_of(walk_queue[i].line) = g &
    !(visible & walk_late & i = walk_count - 1)
  end;
end;

function fill_stall(r : request_r) : boolean;
var g : group_t;
begin
  g := group_of(r.line);
  if walker != W_IDLE & group_of(initiator.line) = g then
    if base_rule | r.write | slot_of(initiator.line) = slot_of(r.line) then
      return true;
    end;
  end;
  return exists i : 0..WALK_DEPTH-1 do
    i < walk_count & group_of(walk_queue[i].line) = g &
    !(walk_late & i = walk_count - 1) &
    (base_rule | r.write | slot_of(walk_queue[i].line) = slot_of(r.line))
  end;
end;

function queued_fill_stall(r : request_r) : boolean;
begin
  return exists i : 0..WALK_DEPTH-1 do
    i < walk_count & group_of(walk_queue[i].line) = group_of(r.line) &
    (base_rule | r.write | slot_of(walk_queue[i].line) = slot_of(r.line))
  end;
end;

function same_slot_fill(r : request_r) : boolean;
begin
  if walker != W_IDLE & initiator.line = r.line then
    return true;
  end;
  return exists i : 0..WALK_DEPTH-1 do
    i < walk_count & walk_queue[i].line = r.line
  end;
end;

function fill_groups_pending(g : group_t) : boolean;
begin
  return exists i : 0..WALK_DEPTH-1 do
    i < walk_count & group_of(walk_queue[i].line) = g &
    ((walker != W_IDLE & group_of(initiator.line) = g) |
     exists j : 0..WALK_DEPTH-1 do
       j < i & group_of(walk_queue[j].line) = g
     end)
  end;
end;

function evict_stall(r : request_r) : boolean;
begin
  return evict_entry[leaf(group_of(r.line))] | evict_entry[mac_line(group_of(r.line))];
end;

function s4_read_stall(x : stage_r) : boolean;
begin
  if x.req.write then
    return false;
  elsif S4_WRITE_BYPASS then
    return owt_match(x.req.line) | s5_write_match(x.req.line);
  end;
  return x.owt & owt_match(x.req.line);
end;

-- ============================================================================
-- Stage 5
-- ============================================================================

procedure stage5();
var g : group_t; s : slot_t; w : way_t;
begin
  g := group_of(s5.req.line);
  s := slot_of(s5.req.line);
  assert present(leaf(g)) & present(mac_line(g)) "S5 lines not in the cache";

  if !open_count.valid | open_count.group != g then
    if open_count.valid & open_count.dirty then
      assert present(leaf(open_count.group)) "open counter written back to a lost way";
      w := way_of(leaf(open_count.group));
      way[w].count := open_count.count;
      way[w].dirty := true;
    end;
    w := way_of(leaf(g));
    open_count.valid := true;
    open_count.group := g;
    open_count.dirty := false;
    open_count.count := way[w].count;
  end;

  if s5.req.write then
    assert open_count.count[s] < WRITES "counter range of the model";
    open_count.count[s] := open_count.count[s] + 1;
    open_count.dirty := true;
    passed[s5.req.line] := passed[s5.req.line] + 1;
    assert owt_count < WRITES "outstanding-write table full";
    owt[owt_count] := s5.req;
    owt_count := owt_count + 1;
  elsif !open_mac.valid | open_mac.group != g then
    open_mac.valid := true;
    open_mac.group := g;
  end;
end;

-- ============================================================================
-- Walker
-- ============================================================================

procedure install();
var g : group_t; l : way_t; zero : boolean; source : array[slot_t] of count_t;
begin
  assert !present(target) "line filled twice";
  g := line_group(target);
  way[fill_way].valid := true;
  way[fill_way].line := target;
  way[fill_way].dirty := false;
  undefine way[fill_way].count;
  if is_leaf(target) then
    assert !(open_count.valid & open_count.group = g) "leaf filled while open";
    way[fill_way].count := memory_leaf[g];
  else
    l := way_of(leaf(g));
    if WALKER_OPEN_FORWARD & open_count.valid & open_count.group = g then
      source := open_count.count;
    else
      source := way[l].count;
    end;
    zero := forall s : slot_t do source[s] = 0 end;
    assert zero = (forall d : data_t do group_of(d) != g | current_count(d) = 0 end)
      "MAC line zero fill decided on stale counters";
  end;
  round_robin := (fill_way + 1) % WAYS;
end;

procedure evict(w : way_t);
var l : line_t;
begin
  l := way[w].line;
  if is_leaf(l) & way[w].dirty then
    memory_leaf[line_group(l)] := way[w].count;
  end;
  evict_entry[l] := true;
  undefine way[w];
  way[w].valid := false;
  fill_way := w;
end;

function free_way() : boolean;
begin
  return exists w : way_t do !way[w].valid end;
end;

function first_free() : way_t;
begin
  for w : way_t do
    if !way[w].valid then
      return w;
    end;
  end;
  error "no free way";
end;

function victim_found() : boolean;
begin
  return exists w : way_t do !pinned(w) end;
end;

function next_victim() : way_t;
var w : way_t;
begin
  w := round_robin;
  while pinned(w) do
    w := (w + 1) % WAYS;
  end;
  return w;
end;

-- ============================================================================
-- Clock
-- ============================================================================

procedure shift_skid();
begin
  for i : 0..SKID_DEPTH-2 do
    skid[i] := skid[i + 1];
  end;
  skid_count := skid_count - 1;
  undefine skid[skid_count];
end;

procedure clear_stage(var x : stage_r);
begin
  undefine x;
  x.valid := false;
end;

-- go: 0 the walker waits, 1 it takes a step, 2 the leaf it is about to
-- install fails its check (memory tampered), after the way was made free.
-- change: the ring's new base_rule reaches the core register at the end of
-- the cycle, so S4 sees it from the next cycle on.
ruleset arrival : 0..2*DATA_LINES; go : 0..2; done : 0..WRITES; change : boolean do
  rule "clock"
    (arrival = 0 | (issued < REQUESTS & skid_count < SKID_DEPTH &
                    (arrival <= DATA_LINES | written < WRITES))) &
    (done = 0 | done <= owt_count) &
    (go < 2 | (walker = W_VICTIM & is_leaf(target))) &
    (!change | RULE_CHANGES)
  ==>
  var
    flush   : boolean;
    replay  : boolean;
    stall   : boolean;
    pass    : boolean;
    next_s5 : stage_r;
    late    : boolean;
    r       : request_r;
    g       : group_t;
    w       : way_t;
  begin
    flush := false;
    replay := false;
    late := false;
    clear_stage(next_s5);

    -- walker step
    if go = 2 then
      cover "walk fails after an eviction" true;
      walker := W_IDLE;
      undefine initiator;
      undefine target;
      undefine fill_way;
      for l : line_t do
        evict_entry[l] := false;
      end;
    elsif go = 1 then
      if walker = W_IDLE then
        if walk_count > 0 then
          initiator := walk_queue[0];
          for i : 0..WALK_DEPTH-2 do
            walk_queue[i] := walk_queue[i + 1];
          end;
          walk_count := walk_count - 1;
          undefine walk_queue[walk_count];
          walker := W_LOOKUP;
        end;
      elsif walker = W_LOOKUP then
        g := group_of(initiator.line);
        if !present(leaf(g)) | !present(mac_line(g)) then
          if !present(leaf(g)) then
            target := leaf(g);
          else
            target := mac_line(g);
          end;
          if free_way() then
            fill_way := first_free();
            install();
            flush := true;
          elsif victim_found() then
            evict(next_victim());
            walker := W_VICTIM;
            flush := true;
          end;
        else
          undefine target;
          replay := true;
          flush := true;
          walker := W_REPLAY;
        end;
      elsif walker = W_VICTIM then
        install();
        walker := W_LOOKUP;
        flush := true;
      end;
    end;

    -- stage 4
    stall := false;
    pass := false;
    if s4.valid & !flush then
      r := s4.req;
      if s4.replay then
        if s4_read_stall(s4) | (REPLAY_SEES_FILLS & queued_fill_stall(r)) then
          stall := true;
        else
          assert hit(r.line) "replayed initiator missed";
          pass := true;
          walker := W_IDLE;
          undefine initiator;
          for l : line_t do
            evict_entry[l] := false;
          end;
        end;
      elsif evict_stall(r) | fill_stall(r) | s4_read_stall(s4) then
        stall := true;
      elsif s4.hit then
        pass := true;
      elsif walk_count = WALK_DEPTH then
        stall := true;
      else
        assert !fill_pending(group_of(r.line), false) | (!r.write & !base_rule)
          "second walk queued for a group with a fill pending";
        cover "read queues a second walk of its group" fill_pending(group_of(r.line), false);
        walk_queue[walk_count] := r;
        walk_count := walk_count + 1;
        late := FILL_ENTRY_LATE;
        shift_skid();
        skid_issued := skid_issued - 1;
      end;
      if pass then
        assert hit(r.line) "request passes S4 on a stale hit";
        if !r.write then
          assert !owt_match(r.line) & !s5_write_match(r.line)
            "read passes S4 with an older write of its line outstanding";
        end;
        next_s5 := s4;
        if !s4.replay then
          shift_skid();
          skid_issued := skid_issued - 1;
        end;
      end;
    end;
    walk_late := late;

    -- stages 2 to 4 advance, hold or flush
    if flush then
      clear_stage(s4);
      clear_stage(s3);
      clear_stage(s2);
      skid_issued := 0;
    elsif !stall then
      s4 := s3;
      if s4.valid & !s4.req.write then
        s4.owt := owt_match(s4.req.line);
      end;
      s3 := s2;
      if s3.valid then
        s3.hit := hit(s3.req.line);
      end;
      clear_stage(s2);
    end;
    if replay then
      s2.valid := true;
      s2.req := initiator;
      s2.replay := true;
      s2.hit := false;
      s2.owt := false;
    elsif !s2.valid & skid_issued < skid_count & !stall then
      s2.valid := true;
      s2.req := skid[skid_issued];
      s2.replay := false;
      s2.hit := false;
      s2.owt := false;
      skid_issued := skid_issued + 1;
    end;

    -- stage 5
    if s5.valid then
      stage5();
    end;
    s5 := next_s5;

    -- B and merge of one outstanding write
    if done > 0 then
      g := group_of(owt[done - 1].line);
      if open_mac.valid & open_mac.group = g then
        open_mac.valid := false;
        undefine open_mac.group;
      end;
      for i : owt_t do
        if i >= done - 1 & i + 1 < owt_count then
          owt[i] := owt[i + 1];
        end;
      end;
      owt_count := owt_count - 1;
      undefine owt[owt_count];
    end;

    -- west arrival
    if arrival > 0 then
      r.write := arrival > DATA_LINES;
      if r.write then
        r.line := arrival - DATA_LINES - 1;
        written := written + 1;
      else
        r.line := arrival - 1;
      end;
      skid[skid_count] := r;
      skid_count := skid_count + 1;
      issued := issued + 1;
    end;

    -- ring bit into the core register
    if change then
      base_rule := !base_rule;
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

ruleset rule_bit : boolean do
startstate "session start"
begin
  for w : way_t do
    undefine way[w];
    way[w].valid := false;
  end;
  round_robin := 0;
  for g : group_t do
    for s : slot_t do
      memory_leaf[g][s] := 0;
    end;
  end;
  undefine open_count;
  open_count.valid := false;
  undefine open_mac;
  open_mac.valid := false;
  undefine skid;
  skid_count := 0;
  skid_issued := 0;
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  clear_stage(s5);
  undefine walk_queue;
  walk_count := 0;
  walk_late := false;
  for l : line_t do
    evict_entry[l] := false;
  end;
  base_rule := rule_bit;
  walker := W_IDLE;
  undefine initiator;
  undefine target;
  undefine fill_way;
  undefine owt;
  owt_count := 0;
  issued := 0;
  written := 0;
  for d : data_t do
    passed[d] := 0;
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function quiet() : boolean;
begin
  return skid_count = 0 & !s2.valid & !s3.valid & !s4.valid & !s5.valid &
         walk_count = 0 & walker = W_IDLE & owt_count = 0;
end;

invariant "no lost increment"
  forall d : data_t do current_count(d) = passed[d] end;

invariant "one copy of a line in the cache"
  forall v : way_t do forall w : way_t do
    (v != w & way[v].valid & way[w].valid) -> way[v].line != way[w].line
  end end;

cover "walk queue full with a miss at S4"
  walk_count = WALK_DEPTH & s4.valid & !s4.replay & !s4.hit;

cover "replay flushes a request stalled at S4"
  walker = W_REPLAY & s2.valid & s2.replay & skid_count > 0;

cover "read passes a fill entry of its group"
  !base_rule & s4.valid & !s4.replay & !s4.req.write & s4.hit &
  fill_pending(group_of(s4.req.line), false) & !fill_stall(s4.req);

cover "walker waits with every way pinned"
  walker = W_LOOKUP & (forall w : way_t do way[w].valid & pinned(w) end);

cover "base rule back on with two walks of one group pending"
  !RULE_CHANGES | (base_rule & exists g : group_t do fill_groups_pending(g) end);

cover "base rule holds a read on a fill of another slot"
  !RULE_CHANGES | (base_rule & s4.valid & !s4.replay & !s4.req.write &
                   !evict_stall(s4.req) & fill_stall(s4.req) &
                   !same_slot_fill(s4.req));

liveness "every request answered or dropped"
  quiet();
