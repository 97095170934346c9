-- Manganite-ROB release loop, one rule firing per core_clk edge

const
  DOMAINS : 2;
  SLOTS : 4;
  LANES : 2;
  ROWS : 2;
  ENTRIES : 2;

  -- Design choices, true as built
  ROW_MERGING_BUFFER : true;
  HOLD_ON_LINK_ERROR : true;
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

  -- A pop leaves the domain empty, with one slot, or with more than one.
  -- Only the last kind needs the link that P0 reads, which is the new next.
  pop_kind : enum { POP_TAIL, POP_PAIR, POP_MORE };

var
  -- Per-domain tables. Next is the head's successor, and pair says that next
  -- is the tail.
  head : array [domain_t] of slot_t;
  next : array [domain_t] of slot_t;
  tail : array [domain_t] of slot_t;
  nonempty : array [domain_t] of boolean;
  single : array [domain_t] of boolean;
  pair : array [domain_t] of boolean;
  head_complete : array [domain_t] of boolean;
  rr : domain_t;

  -- Per-slot tables
  complete : array [slot_t] of boolean;
  sram : array [slot_t] of link_word;

  -- Link write buffer, oldest entry first
  buffer : array [entry_t] of buffer_entry;
  buffer_fill : fill_t;

  -- P1 and lookup registers
  p1_valid : boolean;
  p1_domain : domain_t;
  p1_slot : slot_t;
  p1_next : slot_t;
  p1_kind : pop_kind;
  p1_raced : boolean;
  p1_raced_slot : slot_t;
  p1_word : link_word;
  lookup_valid : boolean;
  lookup_domain : domain_t;
  lookup_raw : slot_t;
  lookup_link : slot_t;
  lookup_error : boolean;
  lookup_tail : slot_t;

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
  pick_next : slot_t;
  pick_kind : pop_kind;
  pick_raced : boolean;
  read_valid : boolean;
  read_row : row_t;
  raced_record : boolean;
  d : domain_t;
  word : link_word;
  check : boolean;
  next_lookup_valid : boolean;
  next_lookup_domain : domain_t;
  next_lookup_raw : slot_t;
  next_lookup_link : slot_t;
  next_lookup_error : boolean;
  next_lookup_tail : slot_t;
  head_changed : array [domain_t] of boolean;
  new_head : array [domain_t] of slot_t;
  empties : array [domain_t] of boolean;
  pair_popped : array [domain_t] of boolean;
  appended : slot_t;
  to_one : boolean;
  link_write : boolean;
  write_slot : slot_t;
  drain_valid : boolean;
  drain : entry_t;
  merged : boolean;
begin
  for x : domain_t do
    head_changed[x] := false;
    empties[x] := false;
    pair_popped[x] := false;
  end;
  next_lookup_valid := false;
  link_write := false;

  -- P0 arbitration
  pick_valid := false;
  if room then
    for i : domain_t do
      d := (rr + i) % DOMAINS;
      if !pick_valid & nonempty[d] & head_complete[d]
         & !(p1_valid & p1_domain = d)
         & !(HOLD_ON_LINK_ERROR & lookup_valid & lookup_domain = d & lookup_error) then
        pick_valid := true;
        pick := d;
      end;
    end;
  end;

  -- P0 payload. The domain in the lookup register takes its next from there.
  read_valid := false;
  undefine pick_next;
  if pick_valid then
    pick_slot := head[pick];
    raced_record := record_valid & record_domain = pick;
    pick_raced := false;
    if lookup_valid & lookup_domain = pick then
      pick_next := lookup_raw;
      if lookup_raw = lookup_tail & !raced_record then
        pick_kind := POP_PAIR;
      else
        pick_kind := POP_MORE;
      end;
    elsif single[pick] then
      if raced_record then
        pick_kind := POP_PAIR;
        pick_raced := true;
      else
        pick_kind := POP_TAIL;
      end;
    else
      pick_next := next[pick];
      if pair[pick] & !raced_record then
        pick_kind := POP_PAIR;
      else
        pick_kind := POP_MORE;
      end;
    end;
    -- A pop that needs no link still reads the row of a stale next. Any row
    -- will do to block the buffer, and the model takes the head's.
    read_valid := true;
    if isundefined(pick_next) then
      read_row := pick_slot / LANES;
    else
      read_row := pick_next / LANES;
    end;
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
    if p1_kind = POP_TAIL then
      assert length[d] = 0 "tail pop leaves records behind";
      empties[d] := true;
    else
      head_changed[d] := true;
      if p1_raced then
        new_head[d] := p1_raced_slot;
      else
        new_head[d] := p1_next;
      end;
      assert length[d] > 0 & order[d][0] = new_head[d] "next is not the record after the popped slot";
      check := p1_kind = POP_MORE | (!CHECK_ONLY_WITH_SUCCESSOR & !p1_raced);
      if p1_kind = POP_PAIR then
        pair_popped[d] := true;
      end;
      if check then
        word := p1_word;
        for e : entry_t do
          if e < buffer_fill & buffer[e].row = p1_next / LANES & buffer[e].present[p1_next % LANES] then
            word.written := true;
            word.link := buffer[e].link[p1_next % LANES];
            word.upset := false;
            undefine word.raw;
          end;
        end;
        next_lookup_valid := true;
        next_lookup_domain := d;
        if p1_kind = POP_MORE then
          assert word.written "successor link lost";
          assert length[d] > 1 & word.link = order[d][1] "link does not name the record after the new head";
          next_lookup_link := word.link;
          next_lookup_error := word.upset;
          if word.upset then
            next_lookup_raw := word.raw;
          else
            next_lookup_raw := word.link;
          end;
        elsif word.written then
          next_lookup_link := word.link;
          next_lookup_raw := word.link;
          next_lookup_error := false;
        else
          next_lookup_link := garbage;
          next_lookup_raw := garbage;
          next_lookup_error := garbage_bad;
        end;
        next_lookup_tail := tail[d];
      end;
    end;

    busy[p1_slot] := false;
    evented[p1_slot] := false;
    undefine owner[p1_slot];
  end;

  -- Append, which may take the slot that P1 has just freed
  if record_valid then
    appended := lowest_free();
    d := record_domain;
    if nonempty[d] & !empties[d] then
      link_write := true;
      write_slot := tail[d];
      to_one := (single[d] & !head_changed[d]) | pair_popped[d];
      if to_one then
        next[d] := appended;
      end;
      pair[d] := to_one;
      single[d] := false;
    else
      head_changed[d] := true;
      new_head[d] := appended;
      empties[d] := false;
      nonempty[d] := true;
      pair[d] := single[d];
      single[d] := true;
    end;
    if next_lookup_valid & next_lookup_domain = d then
      next_lookup_tail := appended;
    end;
    tail[d] := appended;
    busy[appended] := true;
    owner[appended] := d;
    order[d][length[d]] := appended;
    length[d] := length[d] + 1;
  end;

  -- The lookup stage writes next over a record's, and the record's pair flag
  -- over the lookup's
  if lookup_valid then
    next[lookup_domain] := lookup_link;
    if !(record_valid & record_domain = lookup_domain) then
      pair[lookup_domain] := lookup_link = lookup_tail;
    end;
  end;

  -- Completion events and head_complete
  for x : domain_t do
    if empties[x] then
      nonempty[x] := false;
      single[x] := false;
      head_complete[x] := false;
      undefine head[x];
      undefine next[x];
      undefine tail[x];
      pair[x] := false;
    elsif head_changed[x] then
      head[x] := new_head[x];
      if pair_popped[x] & !(record_valid & record_domain = x) then
        single[x] := true;
      end;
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
    if !drain_valid & e < buffer_fill & !(read_valid & buffer[e].row = read_row)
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
    p1_kind := pick_kind;
    p1_raced := pick_raced;
    if pick_raced then
      p1_raced_slot := appended;
    else
      undefine p1_raced_slot;
    end;
    if !isundefined(pick_next) then
      p1_next := pick_next;
      p1_word := sram[pick_next];
    else
      undefine p1_next;
      undefine p1_word;
    end;
    rr := (pick + 1) % DOMAINS;
  else
    p1_valid := false;
    undefine p1_domain;
    undefine p1_slot;
    undefine p1_next;
    undefine p1_kind;
    p1_raced := false;
    undefine p1_raced_slot;
    undefine p1_word;
  end;
  lookup_valid := next_lookup_valid;
  if next_lookup_valid then
    lookup_domain := next_lookup_domain;
    lookup_raw := next_lookup_raw;
    lookup_link := next_lookup_link;
    lookup_error := next_lookup_error;
    lookup_tail := next_lookup_tail;
  else
    undefine lookup_domain;
    undefine lookup_raw;
    undefine lookup_link;
    lookup_error := false;
    undefine lookup_tail;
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
    undefine next[d];
    undefine tail[d];
    nonempty[d] := false;
    single[d] := false;
    pair[d] := false;
    head_complete[d] := false;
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
  undefine p1_next;
  undefine p1_kind;
  p1_raced := false;
  undefine p1_raced_slot;
  undefine p1_word;
  lookup_valid := false;
  undefine lookup_domain;
  undefine lookup_raw;
  undefine lookup_link;
  lookup_error := false;
  undefine lookup_tail;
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
    & ((!CHECK_ONLY_WITH_SUCCESSOR & p1_valid & p1_kind = POP_PAIR & !p1_raced
        & !p1_word.written & !forwarded(p1_next))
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
    nonempty[d] -> (busy[head[d]] & owner[head[d]] = d & busy[tail[d]] & owner[tail[d]] = d)
  end;

invariant "head_complete only for a complete head"
  forall d : domain_t do
    (nonempty[d] & head_complete[d]) -> evented[head[d]]
  end;

invariant "at most one buffer entry per row"
  ROW_MERGING_BUFFER ->
    forall e : entry_t do forall f : entry_t do
      (e < f & f < buffer_fill) -> buffer[e].row != buffer[f].row
    end end;

-- Outside P1, whose pop has already left the reference order, the head, the
-- flags and next follow the record order. Next and pair are stale while the
-- lookup register holds the domain's new next.
invariant "head, next and flags follow the record order"
  forall d : domain_t do
    (nonempty[d] & !(p1_valid & p1_domain = d))
      -> (length[d] > 0 & head[d] = order[d][0] & single[d] = (length[d] = 1)
          & ((length[d] > 1 & !(lookup_valid & lookup_domain = d))
               -> (next[d] = order[d][1] & pair[d] = (length[d] = 2))))
  end;

invariant "the lookup register holds the new next"
  (lookup_valid & length[lookup_domain] > 1)
    -> (lookup_link = order[lookup_domain][1] & lookup_tail = tail[lookup_domain]
        & (!lookup_error -> lookup_raw = lookup_link));

-- With P0 work-conserving and no record ever stalled, a domain can only
-- hang through a head_complete flag that misses its head's completion.
invariant "head_complete follows the head's complete bit"
    forall d : domain_t do
      nonempty[d] -> head_complete[d] = complete[head[d]]
    end;
