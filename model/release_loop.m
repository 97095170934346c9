-- Manganite-ROB release loop, one rule firing per core_clk edge

const
  DOMAINS : 2;
  SLOTS : 4;
  LANES : 2;
  ROWS : 2;
  ENTRIES : 2;

  -- Design choices, true as built
  ROW_MERGING_BUFFER : true;
  REPLAY_PENDING_FLAG : true;
  CHECK_ONLY_WITH_SUCCESSOR : true;

type
  domain_t : 0..DOMAINS-1;
  slot_t : 0..SLOTS-1;
  lane_t : 0..LANES-1;
  row_t : 0..ROWS-1;
  entry_t : 0..ENTRIES-1;
  length_t : 0..SLOTS;
  fill_t : 0..ENTRIES;

  -- A lane that is not written holds power-up or stale bits with any syndrome.
  link_word : record
    written : boolean;
    link : slot_t;
    upset : boolean;
    raw : slot_t;
  end;

  buffer_entry : record
    row : row_t;
    present : array [lane_t] of boolean;
    link : array [lane_t] of slot_t;
  end;

  event_t : 0..SLOTS;

var
  -- Per-domain tables
  head : array [domain_t] of slot_t;
  tail : array [domain_t] of slot_t;
  nonempty : array [domain_t] of boolean;
  head_complete : array [domain_t] of boolean;
  replay_pending : array [domain_t] of boolean;
  rr : domain_t;

  -- Per-slot tables
  complete : array [slot_t] of boolean;
  sram : array [slot_t] of link_word;

  -- Link write buffer, oldest entry first
  buffer : array [entry_t] of buffer_entry;
  buffer_fill : fill_t;

  -- P1 and replay registers
  p1_valid : boolean;
  p1_domain : domain_t;
  p1_slot : slot_t;
  p1_word : link_word;
  replay_valid : boolean;
  replay_domain : domain_t;
  replay_link : slot_t;

  -- Inputs for the coming edge
  room : boolean;
  record_valid : boolean;
  record_domain : domain_t;
  event_valid : boolean;
  event_slot : slot_t;

  -- Reference order, not part of the design
  order : array [domain_t] of array [0..SLOTS-1] of slot_t;
  length : array [domain_t] of length_t;
  busy : array [slot_t] of boolean;
  evented : array [slot_t] of boolean;
  owner : array [slot_t] of domain_t;

function lowest_free() : slot_t;
begin
  for s : slot_t do
    if !busy[s] then
      return s;
    end;
  end;
  error "no free slot";
end;

function may_dispatch() : boolean;
begin
  return exists s : slot_t do !busy[s] end;
end;

function forwarded(s : slot_t) : boolean;
begin
  return exists e : entry_t do
    e < buffer_fill & buffer[e].row = s / LANES & buffer[e].present[s % LANES]
  end;
end;

function event_names(s : slot_t) : boolean;
begin
  return event_valid & event_slot = s;
end;

function event_for(d : domain_t; s : slot_t) : boolean;
begin
  return event_valid & event_slot = s & owner[s] = d;
end;

procedure remove_entry(e : entry_t);
begin
  for f : entry_t do
    if f >= e & f + 1 < buffer_fill then
      buffer[f] := buffer[f + 1];
    end;
  end;
  buffer_fill := buffer_fill - 1;
  undefine buffer[buffer_fill];
end;

procedure clear_inputs();
begin
  undefine room;
  record_valid := false;
  undefine record_domain;
  event_valid := false;
  undefine event_slot;
end;

procedure edge(garbage : slot_t; garbage_bad : boolean);
var
  pick_valid : boolean;
  pick : domain_t;
  pick_slot : slot_t;
  read_row : row_t;
  d : domain_t;
  successor : boolean;
  word : link_word;
  raw : slot_t;
  next_replay_valid : boolean;
  next_replay_domain : domain_t;
  next_replay_link : slot_t;
  head_changed : array [domain_t] of boolean;
  new_head : array [domain_t] of slot_t;
  empties : array [domain_t] of boolean;
  appended : slot_t;
  link_write : boolean;
  write_slot : slot_t;
  drain_valid : boolean;
  drain : entry_t;
  merged : boolean;
begin
  for x : domain_t do
    head_changed[x] := false;
    empties[x] := false;
  end;
  next_replay_valid := false;
  link_write := false;

  -- P0 arbitration
  pick_valid := false;
  if room then
    for i : domain_t do
      d := (rr + i) % DOMAINS;
      if !pick_valid & nonempty[d] & head_complete[d]
         & !(p1_valid & p1_domain = d)
         & !(REPLAY_PENDING_FLAG & replay_pending[d]) then
        pick_valid := true;
        pick := d;
      end;
    end;
  end;

  -- P0 reads
  if pick_valid then
    pick_slot := head[pick];
    read_row := pick_slot / LANES;
    assert length[pick] > 0 & order[pick][0] = pick_slot "popped slot is not the oldest record of its domain";
    assert evented[pick_slot] "popped slot is not complete";
    for i : 0..SLOTS-2 do
      if i + 1 < length[pick] then
        order[pick][i] := order[pick][i + 1];
      end;
    end;
    length[pick] := length[pick] - 1;
    undefine order[pick][length[pick]];
  end;

  -- P1 with forwarding from the write buffer
  if p1_valid then
    d := p1_domain;
    successor := tail[d] != p1_slot;
    assert successor = (length[d] > 0) "tail disagrees with record order";
    word := p1_word;
    for e : entry_t do
      if e < buffer_fill & buffer[e].row = p1_slot / LANES & buffer[e].present[p1_slot % LANES] then
        word.written := true;
        word.link := buffer[e].link[p1_slot % LANES];
        word.upset := false;
        undefine word.raw;
      end;
    end;
    if successor then
      assert word.written "successor link lost";
      assert word.link = order[d][0] "link does not name the next record";
      if word.upset then
        raw := word.raw;
        next_replay_valid := true;
        next_replay_domain := d;
        next_replay_link := word.link;
      else
        raw := word.link;
      end;
      head_changed[d] := true;
      new_head[d] := raw;
    else
      empties[d] := true;
      if !CHECK_ONLY_WITH_SUCCESSOR then
        if word.written then
          if word.upset then
            next_replay_valid := true;
            next_replay_domain := d;
            next_replay_link := word.link;
          end;
        elsif garbage_bad then
          next_replay_valid := true;
          next_replay_domain := d;
          next_replay_link := garbage;
        end;
      end;
    end;

    busy[p1_slot] := false;
    evented[p1_slot] := false;
    undefine owner[p1_slot];
  end;

  -- Replay with the corrected link
  if replay_valid then
    head_changed[replay_domain] := true;
    new_head[replay_domain] := replay_link;
    replay_pending[replay_domain] := false;
  end;

  -- Append, which may take the slot that P1 has just freed
  if record_valid then
    appended := lowest_free();
    d := record_domain;
    if nonempty[d] then
      link_write := true;
      write_slot := tail[d];
      if empties[d] then
        empties[d] := false;
        head_changed[d] := true;
        new_head[d] := appended;
      end;
    else
      head_changed[d] := true;
      new_head[d] := appended;
      nonempty[d] := true;
    end;
    tail[d] := appended;
    busy[appended] := true;
    owner[appended] := d;
    order[d][length[d]] := appended;
    length[d] := length[d] + 1;
  end;

  -- Completion events and head_complete
  for x : domain_t do
    if empties[x] then
      nonempty[x] := false;
      head_complete[x] := false;
      undefine head[x];
      undefine tail[x];
    elsif head_changed[x] then
      head[x] := new_head[x];
      if record_valid & new_head[x] = appended then
        head_complete[x] := false;
      else
        head_complete[x] := complete[new_head[x]] | event_names(new_head[x]);
      end;
    elsif nonempty[x] then
      head_complete[x] := head_complete[x] | event_for(x, head[x]);
    end;
  end;
  if event_valid then
    complete[event_slot] := true;
  end;
  if record_valid then
    complete[appended] := false;
  end;

  -- Link buffer drain, one entry whose row P0 is not reading
  drain_valid := false;
  for e : entry_t do
    if !drain_valid & e < buffer_fill & !(pick_valid & buffer[e].row = read_row)
       & (ROW_MERGING_BUFFER | e = 0) then
      drain_valid := true;
      drain := e;
    end;
  end;
  if drain_valid then
    for l : lane_t do
      if buffer[drain].present[l] then
        alias s : buffer[drain].row * LANES + l do
          sram[s].written := true;
          sram[s].link := buffer[drain].link[l];
          sram[s].upset := false;
          undefine sram[s].raw;
        end;
      end;
    end;
    remove_entry(drain);
  end;

  -- Link buffer insert
  if link_write then
    merged := false;
    if ROW_MERGING_BUFFER then
      for e : entry_t do
        if !merged & e < buffer_fill & buffer[e].row = write_slot / LANES then
          buffer[e].present[write_slot % LANES] := true;
          buffer[e].link[write_slot % LANES] := appended;
          merged := true;
        end;
      end;
    end;
    if !merged then
      if buffer_fill = ENTRIES then
        error "link write buffer overflow stalls a record";
      end;
      alias entry : buffer[buffer_fill] do
        entry.row := write_slot / LANES;
        for l : lane_t do
          entry.present[l] := false;
          undefine entry.link[l];
        end;
        entry.present[write_slot % LANES] := true;
        entry.link[write_slot % LANES] := appended;
      end;
      buffer_fill := buffer_fill + 1;
    end;
  end;

  -- Registers for the next cycle
  if pick_valid then
    p1_valid := true;
    p1_domain := pick;
    p1_slot := pick_slot;
    p1_word := sram[pick_slot];
    rr := (pick + 1) % DOMAINS;
  else
    p1_valid := false;
    undefine p1_domain;
    undefine p1_slot;
    undefine p1_word;
  end;
  replay_valid := next_replay_valid;
  if next_replay_valid then
    replay_domain := next_replay_domain;
    replay_link := next_replay_link;
    replay_pending[next_replay_domain] := true;
  else
    undefine replay_domain;
    undefine replay_link;
  end;

  -- A free slot's lane is never used again, so it is treated as unwritten.
  for s : slot_t do
    if !busy[s] then
      sram[s].written := false;
      undefine sram[s].link;
      sram[s].upset := false;
      undefine sram[s].raw;
    end;
  end;

  clear_inputs();
end;

-- Reset state
startstate "reset"
begin
  for d : domain_t do
    undefine head[d];
    undefine tail[d];
    nonempty[d] := false;
    head_complete[d] := false;
    replay_pending[d] := false;
    for i : 0..SLOTS-1 do
      undefine order[d][i];
    end;
    length[d] := 0;
  end;
  rr := 0;
  for s : slot_t do
    complete[s] := false;
    sram[s].written := false;
    undefine sram[s].link;
    sram[s].upset := false;
    undefine sram[s].raw;
    busy[s] := false;
    evented[s] := false;
    undefine owner[s];
  end;
  undefine buffer;
  buffer_fill := 0;
  p1_valid := false;
  undefine p1_domain;
  undefine p1_slot;
  undefine p1_word;
  replay_valid := false;
  undefine replay_domain;
  undefine replay_link;
  clear_inputs();
end;

-- Single-bit upset in a stored link, one at a time. The raw link names a
-- released slot, preferably one whose complete bit is still set.
function upset_target() : slot_t;
begin
  for s : slot_t do
    if !busy[s] & complete[s] then
      return s;
    end;
  end;
  return lowest_free();
end;

ruleset s : slot_t do
  rule "link upset"
    busy[s] & sram[s].written & !sram[s].upset
    & exists t : slot_t do !busy[t] end
    & forall t : slot_t do !sram[t].upset end
  ==>
  begin
    sram[s].upset := true;
    sram[s].raw := upset_target();
  end;
end;

-- Clock edge with its inputs: at most one record, egress room, at most one
-- completion event, and the bits of an unwritten lane
ruleset k : 0..DOMAINS; r : boolean; e : event_t; g : slot_t; bad : boolean do
  rule "edge"
    (k = DOMAINS | may_dispatch())
    & (e = SLOTS | (busy[e] & !evented[e]))
    & ((p1_valid & !p1_word.written & !forwarded(p1_slot) & !CHECK_ONLY_WITH_SUCCESSOR)
       | (g = 0 & !bad))
  ==>
  begin
    if k != DOMAINS then
      record_valid := true;
      record_domain := k;
    end;
    room := r;
    if e != SLOTS then
      event_valid := true;
      event_slot := e;
      evented[e] := true;
    end;
    edge(g, bad);
  end;
end;

-- Properties
invariant "head and tail name busy slots of their own domain"
  forall d : domain_t do
    (nonempty[d] & !replay_pending[d])
      -> (busy[head[d]] & owner[head[d]] = d & busy[tail[d]] & owner[tail[d]] = d)
  end;

invariant "head_complete only for a complete head"
  forall d : domain_t do
    (nonempty[d] & head_complete[d] & !replay_pending[d]) -> evented[head[d]]
  end;

invariant "at most one buffer entry per row"
  ROW_MERGING_BUFFER ->
    forall e : entry_t do forall f : entry_t do
      (e < f & f < buffer_fill) -> buffer[e].row != buffer[f].row
    end end;

-- With P0 work-conserving and no record ever stalled, a domain can only
-- hang through a head_complete flag that misses its head's completion.
invariant "head_complete follows the head's complete bit"
    forall d : domain_t do
      (nonempty[d] & !replay_pending[d]) -> head_complete[d] = complete[head[d]]
    end;
