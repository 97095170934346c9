-- Manganite-ROB slot life, one rule firing per core_clk edge

const
  DOMAINS : 2;
  BANKS : 2;
  ROWS : 2;
  SLOTS : 4;
  PORTS : 2;
  MAX_EXPECTED : 2;
  SKID_DEPTH : 2;
  PORT_SKID_DEPTH : 1;
  QUEUE_DEPTH : 1;
  EGRESS_DEPTH : 1;
  READ_STAGES : 1;
  IN_USE : 2;

  -- Design choices, true as built
  ANSWER_REGISTER : true;
  LIVE_BIT : true;
  CLEAR_COMPLETE_AT_APPEND : true;
  -- Old writes must have merged, not only been accepted, before the first
  -- record after a reset.
  DRAIN_THROUGH_MERGE : true;

type
  domain_t : 0..DOMAINS-1;
  bank_t : 0..BANKS-1;
  row_t : 0..ROWS-1;
  slot_t : 0..SLOTS-1;
  port_t : 0..PORTS-1;
  expected_t : 1..MAX_EXPECTED;
  count_t : 0..MAX_EXPECTED;
  stage_t : 1..READ_STAGES;
  skid_index : 0..SKID_DEPTH-1;
  skid_fill : 0..SKID_DEPTH;
  port_index : 0..PORT_SKID_DEPTH-1;
  port_fill : 0..PORT_SKID_DEPTH;
  queue_index : 0..QUEUE_DEPTH-1;
  queue_fill : 0..QUEUE_DEPTH;
  egress_fill : 0..EGRESS_DEPTH;
  list_index : 0..SLOTS-1;
  list_fill : 0..SLOTS;
  choice_t : 0..SLOTS;

  -- Only the model knows whether a write was issued before the last reset.
  write_msg : record
    slot : slot_t;
    stale : boolean;
  end;

  record_msg : record
    config : boolean;
    slot : slot_t;
    domain : domain_t;
    expected : expected_t;
  end;

  bank_op : record
    init : boolean;
    row : row_t;
    stale : boolean;
    domain : domain_t;
    expected : expected_t;
  end;

  -- Tag word and data of one row, which survive a reset
  slot_row : record
    valid : boolean;
    domain : domain_t;
    expected : expected_t;
    received : count_t;
    foreign : boolean;
  end;

var
  -- Token link and free-slot bitmap (an offered slot is not free)
  tok_valid : boolean;
  tok_slot : slot_t;
  free : array [slot_t] of boolean;

  -- Dispatch skid, its head being the record input register, and answer register
  disp_ready : boolean;
  skid : array [skid_index] of record_msg;
  skid_count : skid_fill;
  answer_valid : boolean;

  -- Initialization path
  init_out_valid : boolean;
  init_out_slot : slot_t;
  init_out : bank_op;
  init_in_valid : array [bank_t] of boolean;
  init_in : array [bank_t] of bank_op;

  -- Engine ports and crossbar
  port_ready : array [port_t] of boolean;
  port_skid : array [port_t] of array [port_index] of write_msg;
  port_count : array [port_t] of port_fill;
  crossbar_valid : array [bank_t] of boolean;
  crossbar : array [bank_t] of write_msg;
  crossbar_last : array [bank_t] of port_t;

  -- Banks
  queue : array [bank_t] of array [queue_index] of write_msg;
  queue_count : array [bank_t] of queue_fill;
  m1_valid : array [bank_t] of boolean;
  m1 : array [bank_t] of bank_op;
  rows : array [slot_t] of slot_row;
  live : array [slot_t] of boolean;
  event_bank_valid : array [bank_t] of boolean;
  event_bank : array [bank_t] of slot_t;

  -- Release partition
  list : array [domain_t] of array [list_index] of slot_t;
  list_count : array [domain_t] of list_fill;
  complete : array [slot_t] of boolean;
  rr : domain_t;
  read_valid : array [stage_t] of boolean;
  read_slot : array [stage_t] of slot_t;
  egress_count : egress_fill;

  -- Environment
  egr_ready : boolean;
  tok_ready : boolean;
  held_valid : boolean;
  held_slot : slot_t;
  disp_valid : boolean;
  disp : record_msg;
  eng_valid : array [port_t] of boolean;
  eng : array [port_t] of write_msg;

  -- Reference state, not part of the design
  recorded : array [slot_t] of boolean;
  issued : array [slot_t] of count_t;
  old_writes : array [slot_t] of count_t;
  expected_of : array [slot_t] of expected_t;
  configs_waiting : 0..SKID_DEPTH + 1;

function bank_of(s : slot_t) : bank_t;
begin
  return s % BANKS;
end;

function row_of(s : slot_t) : row_t;
begin
  return s / BANKS;
end;

function slot_at(b : bank_t; r : row_t) : slot_t;
begin
  return r * BANKS + b;
end;

function stale_at_engines() : boolean;
begin
  return exists p : port_t do eng_valid[p] & eng[p].stale end;
end;

function stale_in_block() : boolean;
begin
  return (exists p : port_t do exists i : port_index do
            i < port_count[p] & port_skid[p][i].stale end end)
       | (exists b : bank_t do
            (crossbar_valid[b] & crossbar[b].stale)
            | (m1_valid[b] & !m1[b].init & m1[b].stale)
            | (exists i : queue_index do i < queue_count[b] & queue[b][i].stale end)
          end);
end;

function reads_in_flight() : egress_fill;
var
  n : 0..READ_STAGES;
begin
  n := 0;
  for k : stage_t do
    if read_valid[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_use() : 0..SLOTS;
var
  n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if recorded[s] | (held_valid & held_slot = s) then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_some_list(s : slot_t) : boolean;
begin
  return exists d : domain_t do exists i : list_index do
    i < list_count[d] & list[d][i] = s end end;
end;

procedure forget_slot(s : slot_t);
begin
  recorded[s] := false;
  issued[s] := 0;
  undefine expected_of[s];
end;

procedure reset_block();
begin
  for s : slot_t do
    if recorded[s] then
      old_writes[s] := expected_of[s] - issued[s];
    end;
  end;
  tok_valid := false;
  undefine tok_slot;
  for s : slot_t do
    free[s] := true;
    live[s] := false;
    complete[s] := false;
    forget_slot(s);
    -- Row contents are never trusted after a reset, and only matter
    -- to a design that has no live bits.
    if LIVE_BIT then
      undefine rows[s];
      rows[s].valid := false;
    end;
  end;
  disp_ready := false;
  undefine skid;
  skid_count := 0;
  answer_valid := false;
  init_out_valid := false;
  undefine init_out_slot;
  undefine init_out;
  for b : bank_t do
    init_in_valid[b] := false;
    undefine init_in[b];
    crossbar_valid[b] := false;
    undefine crossbar[b];
    crossbar_last[b] := PORTS - 1;
    undefine queue[b];
    queue_count[b] := 0;
    m1_valid[b] := false;
    undefine m1[b];
    event_bank_valid[b] := false;
    undefine event_bank[b];
  end;
  for p : port_t do
    port_ready[p] := false;
    undefine port_skid[p];
    port_count[p] := 0;
  end;
  for d : domain_t do
    undefine list[d];
    list_count[d] := 0;
  end;
  rr := 0;
  for k : stage_t do
    read_valid[k] := false;
    undefine read_slot[k];
  end;
  egress_count := 0;
  configs_waiting := 0;

  -- Tokens and records are cancelled, while engines keep what they present.
  held_valid := false;
  undefine held_slot;
  disp_valid := false;
  undefine disp;
  for p : port_t do
    if eng_valid[p] then
      eng[p].stale := true;
    end;
  end;
  undefine egr_ready;
  undefine tok_ready;
end;

procedure merge(b : bank_t; op : bank_op);
var
  s : slot_t;
begin
  s := slot_at(b, op.row);
  if op.init then
    assert !live[s] "initialization of a live slot";
    rows[s].valid := true;
    rows[s].domain := op.domain;
    rows[s].expected := op.expected;
    rows[s].received := 0;
    rows[s].foreign := false;
    live[s] := true;
    return;
  end;

  -- Drop a write to a slot that is not live. Only a write from before a
  -- reset may be dropped, or its packet never completes.
  if LIVE_BIT then
    if !live[s] then
      assert op.stale "a write of a live packet was dropped";
      return;
    end;
  else
    if !rows[s].valid | rows[s].received = rows[s].expected then
      assert op.stale "a write of a live packet was dropped";
      return;
    end;
  end;

  assert !op.stale "a write from before the reset merged";
  rows[s].received := rows[s].received + 1;
  if rows[s].received = rows[s].expected then
    live[s] := false;
    event_bank_valid[b] := true;
    event_bank[b] := s;
  end;
end;

procedure edge();
var
  p0_valid : boolean;
  p0_domain : domain_t;
  p0_slot : slot_t;
  d : domain_t;
  s : slot_t;
  take : boolean;
  winner : port_t;
  head_moves : boolean;
begin
  -- Egress beat
  if egr_ready & egress_count > 0 then
    egress_count := egress_count - 1;
  end;

  -- Read data arrives, header enters the egress queue, slot is freed
  if read_valid[READ_STAGES] then
    s := read_slot[READ_STAGES];
    assert !free[s] "read data for a free slot";
    assert rows[s].valid & rows[s].received = rows[s].expected
      "header does not carry exactly its own packet's writes";
    assert rows[s].expected = expected_of[s] "header carries another packet's tag word";
    assert egress_count < EGRESS_DEPTH "egress queue overflow";
    egress_count := egress_count + 1;
    free[s] := true;
    if CLEAR_COMPLETE_AT_APPEND then
      complete[s] := false;
    end;
    if LIVE_BIT then
      undefine rows[s];
      rows[s].valid := false;
    end;
    forget_slot(s);
  end;
  for i : stage_t do
    alias k : READ_STAGES + 1 - i do
      if k > 1 then
        read_valid[k] := read_valid[k - 1];
        if read_valid[k - 1] then
          read_slot[k] := read_slot[k - 1];
        else
          undefine read_slot[k];
        end;
      end;
    end;
  end;
  read_valid[1] := false;
  undefine read_slot[1];

  -- P0 pops a complete head when the egress queue has room for every read
  p0_valid := false;
  if egress_count + reads_in_flight() < EGRESS_DEPTH then
    for i : domain_t do
      d := (rr + i) % DOMAINS;
      if !p0_valid & list_count[d] > 0 then
        if complete[list[d][0]] then
          p0_valid := true;
          p0_domain := d;
        end;
      end;
    end;
  end;
  if p0_valid then
    p0_slot := list[p0_domain][0];
    assert !live[p0_slot] "read request for a live slot";
    for i : list_index do
      if i + 1 < list_count[p0_domain] then
        list[p0_domain][i] := list[p0_domain][i + 1];
      end;
    end;
    list_count[p0_domain] := list_count[p0_domain] - 1;
    undefine list[p0_domain][list_count[p0_domain]];
    read_valid[1] := true;
    read_slot[1] := p0_slot;
    rr := (p0_domain + 1) % DOMAINS;
  end;

  -- Answer register to the egress queue
  if answer_valid & egress_count + reads_in_flight() < EGRESS_DEPTH then
    answer_valid := false;
    egress_count := egress_count + 1;
    configs_waiting := configs_waiting - 1;
  end;

  -- Completion events set the complete bits
  for b : bank_t do
    if event_bank_valid[b] then
      s := event_bank[b];
      assert !free[s] & !complete[s] & in_some_list(s)
        "completion event for a slot that is not waiting";
      complete[s] := true;
    end;
    event_bank_valid[b] := false;
    undefine event_bank[b];
  end;

  -- Banks: M2 merges, then M1 takes an initialization ahead of the queue
  for b : bank_t do
    if m1_valid[b] then
      merge(b, m1[b]);
    end;
    if init_in_valid[b] then
      m1_valid[b] := true;
      m1[b] := init_in[b];
      init_in_valid[b] := false;
      undefine init_in[b];
    elsif queue_count[b] > 0 then
      m1_valid[b] := true;
      undefine m1[b];
      m1[b].init := false;
      m1[b].row := row_of(queue[b][0].slot);
      m1[b].stale := queue[b][0].stale;
      for i : queue_index do
        if i + 1 < queue_count[b] then
          queue[b][i] := queue[b][i + 1];
        end;
      end;
      queue_count[b] := queue_count[b] - 1;
      undefine queue[b][queue_count[b]];
    else
      m1_valid[b] := false;
      undefine m1[b];
    end;
  end;

  -- Initialization output register to the bank input register
  if init_out_valid then
    init_in_valid[bank_of(init_out_slot)] := true;
    init_in[bank_of(init_out_slot)] := init_out;
    init_out_valid := false;
    undefine init_out_slot;
    undefine init_out;
  end;

  -- Crossbar output register to the bank queue
  for b : bank_t do
    if crossbar_valid[b] then
      assert queue_count[b] < QUEUE_DEPTH "bank write queue overflow";
      queue[b][queue_count[b]] := crossbar[b];
      queue_count[b] := queue_count[b] + 1;
      crossbar_valid[b] := false;
      undefine crossbar[b];
    end;
  end;

  -- Crossbar: round robin among the ports that target one bank
  for b : bank_t do
    take := false;
    for i : port_t do
      alias p : (crossbar_last[b] + 1 + i) % PORTS do
        if !take & port_count[p] > 0 & queue_count[b] < QUEUE_DEPTH then
          if bank_of(port_skid[p][0].slot) = b then
            take := true;
            winner := p;
          end;
        end;
      end;
    end;
    if take then
      crossbar_valid[b] := true;
      crossbar[b] := port_skid[winner][0];
      crossbar_last[b] := winner;
      for i : port_index do
        if i + 1 < port_count[winner] then
          port_skid[winner][i] := port_skid[winner][i + 1];
        end;
      end;
      port_count[winner] := port_count[winner] - 1;
      undefine port_skid[winner][port_count[winner]];
    end;
  end;

  -- Engine port handshakes
  for p : port_t do
    if eng_valid[p] & port_ready[p] then
      port_skid[p][port_count[p]] := eng[p];
      port_count[p] := port_count[p] + 1;
      eng_valid[p] := false;
      undefine eng[p];
    end;
    port_ready[p] := port_count[p] < PORT_SKID_DEPTH;
  end;

  -- Dispatch: the head record is appended and initialized, or a
  -- configuration packet moves on when it can
  head_moves := false;
  if skid_count > 0 then
    if !skid[0].config then
      s := skid[0].slot;
      d := skid[0].domain;
      assert !free[s] & !(tok_valid & tok_slot = s) & !in_some_list(s)
        "record for a slot that is not held by the dispatcher";
      list[d][list_count[d]] := s;
      list_count[d] := list_count[d] + 1;
      if CLEAR_COMPLETE_AT_APPEND then
        complete[s] := false;
      end;
      init_out_valid := true;
      init_out_slot := s;
      init_out.init := true;
      init_out.row := row_of(s);
      init_out.stale := false;
      init_out.domain := d;
      init_out.expected := skid[0].expected;
      head_moves := true;
    elsif ANSWER_REGISTER then
      if !answer_valid then
        answer_valid := true;
        head_moves := true;
      end;
    else
      if egress_count + reads_in_flight() < EGRESS_DEPTH then
        egress_count := egress_count + 1;
        configs_waiting := configs_waiting - 1;
        head_moves := true;
      end;
    end;
  end;
  if head_moves then
    for i : skid_index do
      if i + 1 < skid_count then
        skid[i] := skid[i + 1];
      end;
    end;
    skid_count := skid_count - 1;
    undefine skid[skid_count];
  end;

  -- Dispatch handshake
  if disp_valid & disp_ready then
    assert skid_count < SKID_DEPTH "dispatch skid overflow";
    skid[skid_count] := disp;
    skid_count := skid_count + 1;
    if disp.config then
      configs_waiting := configs_waiting + 1;
    else
      s := disp.slot;
      recorded[s] := true;
      expected_of[s] := disp.expected;
    end;
    disp_valid := false;
    undefine disp;
  end;
  if ANSWER_REGISTER then
    disp_ready := skid_count < SKID_DEPTH
      & !(answer_valid & exists i : skid_index do i < skid_count & skid[i].config end);
  else
    disp_ready := skid_count < SKID_DEPTH;
  end;

  -- Token link: taken, then the lowest free slot is offered
  if tok_valid & tok_ready then
    held_valid := true;
    held_slot := tok_slot;
    tok_valid := false;
    undefine tok_slot;
  end;
  if !tok_valid then
    for t : slot_t do
      if !tok_valid & free[t] then
        tok_valid := true;
        tok_slot := t;
        free[t] := false;
      end;
    end;
  end;

  undefine egr_ready;
  undefine tok_ready;
end;

startstate "power-up"
begin
  for p : port_t do
    eng_valid[p] := false;
    undefine eng[p];
  end;
  for s : slot_t do
    undefine rows[s];
    rows[s].valid := false;
    recorded[s] := false;
    old_writes[s] := 0;
  end;
  reset_block();
end;

-- Engine work left for a slot
function outstanding(s : slot_t) : count_t;
begin
  if recorded[s] then
    return expected_of[s] - issued[s];
  end;
  return old_writes[s];
end;

procedure present(p : port_t; s : slot_t);
begin
  eng_valid[p] := true;
  eng[p].slot := s;
  if recorded[s] then
    eng[p].stale := false;
    issued[s] := issued[s] + 1;
  else
    eng[p].stale := true;
    old_writes[s] := old_writes[s] - 1;
  end;
end;

-- Environment and clock edge. The dispatcher takes an offered token
-- whenever it holds none, and presents one record at a time. A packet's
-- first write comes on port 0 and its second on port 1.
ruleset er : boolean; k : 0..1 + DOMAINS * MAX_EXPECTED; w0 : choice_t; w1 : choice_t do
  rule "edge"
    (k = 1 -> (!disp_valid & configs_waiting < 2))
    & (k >= 2 -> (held_valid & !disp_valid & !stale_at_engines()
                  & (DRAIN_THROUGH_MERGE -> !stale_in_block())))
    & (er -> egress_count > 0)
    & (w0 = SLOTS | (!eng_valid[0] & outstanding(w0) > 0 & (recorded[w0] -> issued[w0] = 0)))
    & (w1 = SLOTS | (!eng_valid[1] & outstanding(w1) > 0
                     & (recorded[w1] -> issued[w1] + (w0 = w1 ? 1 : 0) = 1)))
    & ((w0 != SLOTS & w0 = w1) -> outstanding(w0) >= 2)
    & (k >= 2 -> ((w0 = SLOTS | recorded[w0]) & (w1 = SLOTS | recorded[w1])))
  ==>
  begin
    egr_ready := er;
    tok_ready := !held_valid & in_use() < IN_USE;
    if k = 1 then
      disp_valid := true;
      undefine disp;
      disp.config := true;
    elsif k >= 2 then
      disp_valid := true;
      disp.config := false;
      disp.slot := held_slot;
      disp.domain := (k - 2) / MAX_EXPECTED;
      disp.expected := (k - 2) % MAX_EXPECTED + 1;
      held_valid := false;
      undefine held_slot;
      -- Engines drop what is left of their old work at the first record.
      for s : slot_t do
        old_writes[s] := 0;
      end;
    end;
    if w0 != SLOTS then
      present(0, w0);
    end;
    if w1 != SLOTS then
      present(1, w1);
    end;
    edge();
  end;
end;

rule "reset"
  true
==>
begin
  reset_block();
end;

-- Ownership: a slot is free, offered, held, waiting for its record, listed or being read
invariant "every slot has exactly one owner"
  forall s : slot_t do
    (free[s] ? 1 : 0)
    + ((tok_valid & tok_slot = s) ? 1 : 0)
    + ((held_valid & held_slot = s) ? 1 : 0)
    + ((disp_valid & !disp.config & disp.slot = s) ? 1 : 0)
    + ((exists i : skid_index do i < skid_count & !skid[i].config & skid[i].slot = s end) ? 1 : 0)
    + (in_some_list(s) ? 1 : 0)
    + ((exists k : stage_t do read_valid[k] & read_slot[k] = s end) ? 1 : 0)
    = 1
  end;

invariant "an offered token is free of any record"
  tok_valid -> !recorded[tok_slot];

invariant "no write outlives its packet"
  forall s : slot_t do
    !recorded[s] ->
      (forall p : port_t do !(eng_valid[p] & !eng[p].stale & eng[p].slot = s) end)
  end;
