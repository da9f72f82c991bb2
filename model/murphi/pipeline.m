-- Kuchipudi-L15 bank tag pipeline, one rule per clock edge

const
  UNITS: 2;
  LINES: 3;
  SETS: 2;
  WAYS: 1;
  ENTRIES: 2;
  INV_ENTRIES: 2;
  RETURNS: 2;
  QUEUE_DEPTH: 2;
  WORDS: 2;
  ACK_DEPTH: 2;

type
  Unit: 0..UNITS-1;
  Line: 0..LINES-1;
  Set: 0..SETS-1;
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Slot: 0..INV_ENTRIES-1;
  RetIndex: 0..RETURNS-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  Beat: 0..1;

  UnitMask: array[Unit] of boolean;

  TagWay: record
    valid: boolean;
    line: Line;
  end;
  TagRow: record
    way: array[Way] of TagWay;
    pointer: Way;
  end;
  SharerField: record
    sharer: UnitMask;
    pending: UnitMask;
  end;
  SharerRow: array[Way] of SharerField;

  -- line held by each data way, and whether it still equals the L2's copy
  DataWay: record
    line: Line;
    fresh: boolean;
  end;

  EntryState: enum { Idle, Req, Wait, Ready, Write, Install };
  FillEntry: record
    state: EntryState;
    line: Line;
    way: Way;
    stale: boolean;
    victim_busy: boolean;
    beat: array[Beat] of boolean;
    fresh: boolean;
    in_pipe: boolean;
  end;

  InvEntry: record
    valid: boolean;
    line: Line;
    units: UnitMask;
    wait: array[RetIndex] of boolean;
    sent: boolean;
    command: boolean;
    eviction: boolean;
    owner: Entry;
    clears: boolean;
    way: Way;
  end;

  ReturnEntry: record
    valid: boolean;
    granted: boolean;
    unit: Unit;
    line: Line;
    set: Set;
    way: Way;
  end;

  QueueEntry: record
    valid: boolean;
    unit: Unit;
    line: Line;
    age: QueueIndex;
    in_pipe: boolean;
    blocked: boolean;
  end;

  OpKind: enum { OpLookup, OpInstall, OpInvalidate, OpSweep };

  -- S1 holds the operation at compare with the rows and CAM result read at issue
  Stage1: record
    valid: boolean;
    kind: OpKind;
    set: Set;
    line: Line;
    unit: Unit;
    slot: QueueIndex;
    entry: Entry;
    way: Way;
    tag: TagRow;
    sharers: SharerRow;
    cam_match: boolean;
    cam_entry: Entry;
    open_ways: array[Way] of boolean;
  end;

  -- S2 holds the operation at write with the row it writes
  Stage2: record
    valid: boolean;
    set: Set;
    way: Way;
    writes_tag: boolean;
    writes_sharer: boolean;
    tag: TagRow;
    field: SharerField;
    mask_sharer: UnitMask;
    mask_pending: UnitMask;
    inv_needed: boolean;
    inv_line: Line;
    inv_units: UnitMask;
    inv_eviction: boolean;
    inv_owner: Entry;
    inv_clears: boolean;
  end;

  CmdState: enum { CmdNone, CmdInvalidate, CmdSweep, CmdLast, CmdWait, CmdDone };
  Command: record
    state: CmdState;
    flush: boolean;
    line: Line;
    next: Set;
  end;

  Copy: record
    valid: boolean;
    fresh: boolean;
  end;

var
  -- memories
  tag: array[Set] of TagRow;
  sharer: array[Set] of SharerRow;
  data: array[Set] of array[Way] of DataWay;

  -- pipeline and tables
  s1: Stage1;
  s2: Stage2;
  entry: array[Entry] of FillEntry;
  inv: array[Slot] of InvEntry;
  ret: array[RetIndex] of ReturnEntry;
  queue: array[QueueIndex] of QueueEntry;
  ack_fifo: array[Unit] of array[0..ACK_DEPTH-1] of Slot;
  ack_count: array[Unit] of 0..ACK_DEPTH;
  cmd: Command;
  seq_busy: boolean;
  seq_index: RetIndex;
  seq_word: 0..WORDS-1;
  seq_fresh: boolean;
  write_busy: boolean;
  write_entry: Entry;
  write_word: 0..WORDS-1;
  inv_credit: boolean;

  -- boundary registers that the environment loads between edges
  req_q_valid: boolean;
  req_q_unit: Unit;
  req_q_line: Line;
  fill_q_valid: boolean;
  fill_q_entry: Entry;
  fill_q_beat: Beat;
  fill_q_fresh: boolean;
  ack_q: UnitMask;
  grant_q: UnitMask;

  -- environment
  drain: boolean;
  req_credits: 0..QUEUE_DEPTH;
  l2_due: array[Entry] of array[Beat] of boolean;
  unit_busy: UnitMask;
  held: array[Unit] of array[Line] of Copy;
  unit_inv_count: array[Unit] of 0..ACK_DEPTH;
  unit_inv_line: array[Unit] of array[0..ACK_DEPTH-1] of Line;

function set_of(l: Line): Set;
begin
  return l % SETS;
end;

function any_unit(mask: UnitMask): boolean;
begin
  return exists u: Unit do mask[u] end;
end;

function free_returns(): 0..RETURNS;
var n: 0..RETURNS;
begin
  n := 0;
  for r: RetIndex do
    if !ret[r].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_slots(): 0..INV_ENTRIES;
var n: 0..INV_ENTRIES;
begin
  n := 0;
  for s: Slot do
    if !inv[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function count(mask: UnitMask): 0..UNITS;
var n: 0..UNITS;
begin
  n := 0;
  for u: Unit do
    if mask[u] then
      n := n + 1;
    end;
  end;
  return n;
end;

function held_count(u: Unit; st: Set): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for l: Line do
    if set_of(l) = st & held[u][l].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- return entries that the operation in S1 takes at this edge
function s1_returns(): 0..UNITS;
begin
  if !s1.valid then
    return 0;
  end;
  if s1.kind = OpLookup then
    return 1;
  end;
  if s1.kind = OpInstall then
    return count(s1.sharers[s1.way].pending);
  end;
  return 0;
end;

function room(n: 0..UNITS): boolean;
begin
  return free_returns() >= s1_returns() + n;
end;

-- set-conflict stall
function set_free(st: Set): boolean;
begin
  return !(s1.valid & s1.set = st)
    & !(s2.valid & s2.set = st & (s2.writes_tag | s2.writes_sharer));
end;

-- a way that an invalidate or sweep cleared takes no allocation until its entry frees
function way_held(st: Set; w: Way): boolean;
begin
  return exists s: Slot do
    inv[s].valid & inv[s].clears & set_of(inv[s].line) = st & inv[s].way = w
  end;
end;

function held_back(l: Line): boolean;
begin
  return cmd.state != CmdNone & (cmd.flush | cmd.line = l);
end;

procedure clear_s1();
begin
  s1.valid := false;
  undefine s1.kind;
  undefine s1.set;
  undefine s1.line;
  undefine s1.unit;
  undefine s1.slot;
  undefine s1.entry;
  undefine s1.way;
  undefine s1.tag;
  undefine s1.sharers;
  undefine s1.cam_match;
  undefine s1.cam_entry;
  undefine s1.open_ways;
end;

procedure clear_s2();
begin
  s2.valid := false;
  undefine s2.set;
  undefine s2.way;
  undefine s2.writes_tag;
  undefine s2.writes_sharer;
  undefine s2.tag;
  undefine s2.field;
  undefine s2.mask_sharer;
  undefine s2.mask_pending;
  undefine s2.inv_needed;
  undefine s2.inv_line;
  undefine s2.inv_units;
  undefine s2.inv_eviction;
  undefine s2.inv_owner;
  undefine s2.inv_clears;
end;

procedure clear_entry(e: Entry);
begin
  entry[e].state := Idle;
  undefine entry[e].line;
  undefine entry[e].way;
  undefine entry[e].stale;
  undefine entry[e].victim_busy;
  undefine entry[e].beat;
  undefine entry[e].fresh;
  undefine entry[e].in_pipe;
end;

procedure to_req(e: Entry);
begin
  entry[e].state := Req;
  undefine entry[e].beat;
  undefine entry[e].fresh;
end;

procedure clear_slot(s: Slot);
begin
  inv[s].valid := false;
  undefine inv[s].line;
  undefine inv[s].units;
  undefine inv[s].wait;
  undefine inv[s].sent;
  undefine inv[s].command;
  undefine inv[s].eviction;
  undefine inv[s].owner;
  undefine inv[s].clears;
  undefine inv[s].way;
end;

procedure clear_return(r: RetIndex);
begin
  ret[r].valid := false;
  undefine ret[r].granted;
  undefine ret[r].unit;
  undefine ret[r].line;
  undefine ret[r].set;
  undefine ret[r].way;
end;

procedure clear_queue(i: QueueIndex);
begin
  for j: QueueIndex do
    if queue[j].valid & j != i & queue[j].age > queue[i].age then
      queue[j].age := queue[j].age - 1;
    end;
  end;
  queue[i].valid := false;
  undefine queue[i].unit;
  undefine queue[i].line;
  undefine queue[i].age;
  undefine queue[i].in_pipe;
  undefine queue[i].blocked;
end;

function queue_used(): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i: QueueIndex do
    if queue[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure queue_write(i: QueueIndex; u: Unit; l: Line; in_pipe: boolean);
begin
  assert !queue[i].valid "request queue entry written twice";
  queue[i].age := queue_used();
  queue[i].valid := true;
  queue[i].unit := u;
  queue[i].line := l;
  queue[i].in_pipe := in_pipe;
  queue[i].blocked := false;
end;

procedure push_return(u: Unit; l: Line; st: Set; w: Way);
var done: boolean;
begin
  done := false;
  for r: RetIndex do
    if !done & !ret[r].valid then
      done := true;
      ret[r].valid := true;
      ret[r].granted := false;
      ret[r].unit := u;
      ret[r].line := l;
      ret[r].set := st;
      ret[r].way := w;
    end;
  end;
  assert done "return queue overflow";
end;

-- stale mark at the end of an invalidate's or sweep's compare
procedure mark_stale(e: Entry);
begin
  switch entry[e].state
  case Req:
  case Wait, Write, Install:
    entry[e].stale := true;
  case Ready:
    entry[e].stale := true;
    to_req(e);
  else
    error "stale mark on an idle entry";
  end;
end;

procedure mark_command();
begin
  cmd.state := CmdWait;
  for s: Slot do
    if inv[s].valid then
      inv[s].command := true;
    end;
  end;
end;

-- L2 changes the line right after the acknowledge
procedure l2_update(l: Line);
begin
  for st: Set do
    for w: Way do
      if !isundefined(data[st][w].line) & data[st][w].line = l then
        data[st][w].fresh := false;
      end;
    end;
  end;
  for e: Entry do
    if entry[e].state = Wait & entry[e].line = l then
      entry[e].fresh := false;
    end;
  end;
  if fill_q_valid then
    if entry[fill_q_entry].line = l then
      fill_q_fresh := false;
    end;
  end;
  if seq_busy then
    if ret[seq_index].line = l then
      seq_fresh := false;
    end;
  end;
  for u: Unit do
    if held[u][l].valid then
      held[u][l].fresh := false;
    end;
  end;
end;

-- environment between edges

ruleset u: Unit; l: Line do
  rule "unit request"
    !drain & !unit_busy[u] & !held[u][l].valid & !req_q_valid & req_credits > 0
  ==>
  begin
    unit_busy[u] := true;
    req_credits := req_credits - 1;
    req_q_valid := true;
    req_q_unit := u;
    req_q_line := l;
  end;
end;

ruleset u: Unit do
  rule "unit acknowledges invalidate"
    !drain & unit_inv_count[u] > 0 & !ack_q[u]
  ==>
  begin
    ack_q[u] := true;
  end;

  rule "return arbiter grants unit"
    !drain & !grant_q[u] & (exists r: RetIndex do ret[r].valid & !ret[r].granted & ret[r].unit = u end)
  ==>
  begin
    grant_q[u] := true;
  end;
end;

ruleset e: Entry; b: Beat do
  rule "L2 sends fill beat"
    !drain & l2_due[e][b] & !fill_q_valid
  ==>
  begin
    l2_due[e][b] := false;
    fill_q_valid := true;
    fill_q_entry := e;
    fill_q_beat := b;
    fill_q_fresh := true;
  end;
end;

ruleset l: Line do
  rule "L2 sends invalidate"
    !drain & cmd.state = CmdNone
  ==>
  begin
    cmd.state := CmdInvalidate;
    cmd.flush := false;
    cmd.line := l;
  end;
end;

rule "L2 sends flush-all"
  !drain & cmd.state = CmdNone
==>
begin
  cmd.state := CmdSweep;
  cmd.flush := true;
  cmd.next := 0;
end;


function idle(): boolean;
begin
  return cmd.state = CmdNone & !req_q_valid
    & (forall u: Unit do !unit_busy[u] end)
    & (forall e: Entry do entry[e].state = Idle end)
    & (forall s: Slot do !inv[s].valid end);
end;

-- in drain mode the environment stops sending and answers at once, so the clock edge is the
-- only rule left, and an edge that changes nothing before the bank is idle is a deadlock
rule "environment drains"
  !drain
==>
begin
  drain := true;
end;

rule "drain complete"
  drain & idle()
==>
begin
  drain := false;
end;

-- one clock edge; every stage reads the registers as they were before the edge

rule "clock edge"
  true
==>
var
  n1: Stage1;
  n2: Stage2;
  issued: boolean;
  bypass: boolean;
  wake: boolean;
  oldest: 0..QUEUE_DEPTH;
  any_hit: boolean;
  hit_way: Way;
  victim: Way;
  found: boolean;
  blocked: boolean;
  s2_creates: 0..1;
  units: UnitMask;
  target: Line;
  touched: boolean;
  free_entry: boolean;
  slot: Slot;
  r: RetIndex;
  done_now: boolean;
  mark_now: boolean;
  seq_start: boolean;
  write_start: boolean;
  write_pick: Entry;
  miss_done: boolean;
  miss_pick: Entry;
  freeing: array[Slot] of boolean;
begin
  if drain then
    for u: Unit do
      grant_q[u] := exists x: RetIndex do ret[x].valid & !ret[x].granted & ret[x].unit = u end;
      ack_q[u] := unit_inv_count[u] > 0;
    end;
    for e: Entry do
      for b: Beat do
        if !fill_q_valid & l2_due[e][b] then
          l2_due[e][b] := false;
          fill_q_valid := true;
          fill_q_entry := e;
          fill_q_beat := b;
          fill_q_fresh := true;
        end;
      end;
    end;
  end;

  wake := false;
  issued := false;
  bypass := false;
  n1.valid := false;
  n2.valid := false;

  -- command done from the registers before this edge
  done_now := cmd.state = CmdWait & (forall s: Slot do !inv[s].valid | !inv[s].command end);
  mark_now := cmd.state = CmdLast;

  -- an invalidate entry frees at the edge after its last acknowledge was taken
  for s: Slot do
    freeing[s] := false;
    if inv[s].valid then
      freeing[s] := inv[s].sent & !any_unit(inv[s].units);
    end;
  end;

  -- the miss requester sees entries from the cycle after their allocation
  miss_done := false;
  for e: Entry do
    if !miss_done & entry[e].state = Req then
      if !held_back(entry[e].line) then
        miss_done := true;
        miss_pick := e;
      end;
    end;
  end;

  -- issue: install, then the command's operation, then the oldest request or the bypass
  if !(s2.valid & s2.writes_tag) then
    for e: Entry do
      if !issued & entry[e].state = Install & !entry[e].in_pipe
         & set_free(set_of(entry[e].line))
         & room(count(sharer[set_of(entry[e].line)][entry[e].way].pending)) then
        issued := true;
        entry[e].in_pipe := true;
        n1.valid := true;
        n1.kind := OpInstall;
        n1.entry := e;
        n1.line := entry[e].line;
        n1.set := set_of(entry[e].line);
        n1.way := entry[e].way;
      end;
    end;

    if !issued & cmd.state = CmdInvalidate & set_free(set_of(cmd.line)) then
      issued := true;
      n1.valid := true;
      n1.kind := OpInvalidate;
      n1.line := cmd.line;
      n1.set := set_of(cmd.line);
    end;
    if !issued & cmd.state = CmdSweep & set_free(cmd.next) then
      issued := true;
      n1.valid := true;
      n1.kind := OpSweep;
      n1.set := cmd.next;
      n1.way := 0;
    end;

    oldest := QUEUE_DEPTH;
    for i: QueueIndex do
      if queue[i].valid & !queue[i].in_pipe then
        if oldest = QUEUE_DEPTH then
          oldest := i;
        elsif queue[i].age < queue[oldest].age then
          oldest := i;
        end;
      end;
    end;
    if !issued & oldest < QUEUE_DEPTH then
      if !queue[oldest].blocked & set_free(set_of(queue[oldest].line)) & room(1) then
        issued := true;
        queue[oldest].in_pipe := true;
        n1.valid := true;
        n1.kind := OpLookup;
        n1.slot := oldest;
        n1.unit := queue[oldest].unit;
        n1.line := queue[oldest].line;
        n1.set := set_of(queue[oldest].line);
      end;
    end;
    if !issued & oldest = QUEUE_DEPTH & req_q_valid & set_free(set_of(req_q_line)) & room(1) then
      issued := true;
      bypass := true;
      n1.valid := true;
      n1.kind := OpLookup;
      n1.unit := req_q_unit;
      n1.line := req_q_line;
      n1.set := set_of(req_q_line);
    end;

    -- SRAM read and registered CAM
    if issued then
      n1.tag := tag[n1.set];
      n1.sharers := sharer[n1.set];
      n1.cam_match := false;
      for w: Way do
        n1.open_ways[w] := false;
      end;
      for e: Entry do
        if entry[e].state != Idle & set_of(entry[e].line) = n1.set then
          n1.open_ways[entry[e].way] := true;
          if n1.kind = OpSweep then
            if entry[e].way = n1.way then
              n1.cam_match := true;
              n1.cam_entry := e;
            end;
          elsif entry[e].line = n1.line then
            n1.cam_match := true;
            n1.cam_entry := e;
          end;
        end;
      end;
    end;
  end;

  -- request boundary register into the queue, marked in the pipeline when bypassed
  if req_q_valid then
    found := false;
    for i: QueueIndex do
      if !found & !queue[i].valid then
        found := true;
        queue_write(i, req_q_unit, req_q_line, bypass);
        if bypass then
          n1.slot := i;
        end;
      end;
    end;
    assert found "request without a queue entry";
    req_q_valid := false;
    undefine req_q_unit;
    undefine req_q_line;
  end;

  -- compare
  if s1.valid then
    n2.valid := true;
    n2.set := s1.set;
    n2.tag := s1.tag;
    n2.writes_tag := false;
    n2.writes_sharer := false;
    n2.inv_needed := false;
    for u: Unit do
      n2.mask_sharer[u] := false;
      n2.mask_pending[u] := false;
    end;
    s2_creates := 0;
    if s2.valid then
      if s2.inv_needed then
        s2_creates := 1;
      end;
    end;

    any_hit := false;
    for w: Way do
      if s1.kind != OpSweep & s1.tag.way[w].valid & s1.tag.way[w].line = s1.line then
        any_hit := true;
        hit_way := w;
      end;
    end;

    switch s1.kind
    case OpLookup:
      blocked := false;
      if any_hit then
        n2.way := hit_way;
        n2.writes_sharer := true;
        n2.mask_sharer[s1.unit] := true;
        n2.field := s1.sharers[hit_way];
        n2.field.sharer[s1.unit] := true;
        push_return(s1.unit, s1.line, s1.set, hit_way);
      elsif s1.cam_match then
        n2.way := entry[s1.cam_entry].way;
        n2.writes_sharer := true;
        n2.mask_pending[s1.unit] := true;
        n2.field := s1.sharers[n2.way];
        n2.field.pending[s1.unit] := true;
      else
        found := false;
        for w: Way do
          if !found & !s1.open_ways[w] & !way_held(s1.set, w) & !s1.tag.way[w].valid then
            found := true;
            victim := w;
          end;
        end;
        for k: Way do
          if !found & !s1.open_ways[(s1.tag.pointer + k) % WAYS]
             & !way_held(s1.set, (s1.tag.pointer + k) % WAYS) then
            found := true;
            victim := (s1.tag.pointer + k) % WAYS;
          end;
        end;
        free_entry := exists e: Entry do entry[e].state = Idle end;
        if found & free_entry
           & (!s1.tag.way[victim].valid | !any_unit(s1.sharers[victim].sharer)
              | free_slots() > s2_creates) then
          n2.way := victim;
          n2.writes_tag := true;
          n2.writes_sharer := true;
          n2.tag.way[victim].valid := false;
          n2.tag.way[victim].line := s1.line;
          n2.tag.pointer := (victim + 1) % WAYS;
          for u: Unit do
            n2.mask_sharer[u] := true;
            n2.mask_pending[u] := true;
            n2.field.sharer[u] := false;
            n2.field.pending[u] := u = s1.unit;
          end;

          -- the fill entry is taken at the end of compare, with its victim-busy flag
          found := false;
          for e: Entry do
            if !found & entry[e].state = Idle then
              found := true;
              entry[e].state := Req;
              entry[e].line := s1.line;
              entry[e].way := victim;
              entry[e].stale := false;
              entry[e].in_pipe := false;
              entry[e].victim_busy := s1.tag.way[victim].valid & any_unit(s1.sharers[victim].sharer);
              if entry[e].victim_busy then
                n2.inv_needed := true;
                n2.inv_line := s1.tag.way[victim].line;
                n2.inv_units := s1.sharers[victim].sharer;
                n2.inv_eviction := true;
                n2.inv_owner := e;
                n2.inv_clears := false;
              end;
            end;
          end;
        else
          blocked := true;
          n2.valid := false;
        end;
      end;

      if blocked then
        queue[s1.slot].in_pipe := false;
        queue[s1.slot].blocked := true;
      else
        clear_queue(s1.slot);
        req_credits := req_credits + 1;
      end;

    case OpInstall:
      if entry[s1.entry].stale then
        n2.valid := false;
        entry[s1.entry].in_pipe := false;
        entry[s1.entry].stale := false;
        to_req(s1.entry);
      else
        n2.way := s1.way;
        n2.writes_tag := true;
        n2.writes_sharer := true;
        n2.tag.way[s1.way].valid := true;
        n2.tag.way[s1.way].line := s1.line;
        for u: Unit do
          n2.mask_sharer[u] := true;
          n2.mask_pending[u] := true;
          n2.field.sharer[u] := s1.sharers[s1.way].pending[u];
          n2.field.pending[u] := false;
          if s1.sharers[s1.way].pending[u] then
            push_return(u, s1.line, s1.set, s1.way);
          end;
        end;
        clear_entry(s1.entry);
        wake := true;
      end;

    case OpInvalidate, OpSweep:
      touched := false;
      for u: Unit do
        units[u] := false;
      end;
      if s1.kind = OpInvalidate & any_hit then
        touched := true;
        n2.way := hit_way;
        target := s1.line;
        for u: Unit do
          units[u] := s1.sharers[hit_way].sharer[u];
        end;
      end;
      if s1.kind = OpSweep & s1.tag.way[s1.way].valid then
        touched := true;
        n2.way := s1.way;
        target := s1.tag.way[s1.way].line;
        for u: Unit do
          units[u] := s1.sharers[s1.way].sharer[u];
        end;
      end;
      if s1.cam_match then
        target := entry[s1.cam_entry].line;
        for u: Unit do
          units[u] := units[u] | s1.sharers[entry[s1.cam_entry].way].pending[u];
        end;
      end;

      if any_unit(units) & free_slots() <= s2_creates then
        -- cancelled, issued again
        n2.valid := false;
      else
        if s1.cam_match then
          mark_stale(s1.cam_entry);
        end;
        if touched then
          n2.writes_tag := true;
          n2.writes_sharer := true;
          n2.tag.way[n2.way].valid := false;
          n2.field := s1.sharers[n2.way];
          for u: Unit do
            n2.mask_sharer[u] := true;
            n2.field.sharer[u] := false;
          end;
        end;
        if any_unit(units) then
          n2.inv_needed := true;
          n2.inv_line := target;
          n2.inv_units := units;
          n2.inv_eviction := false;
          n2.inv_clears := touched;
        end;
        if !touched & !any_unit(units) then
          n2.valid := false;
        end;
        if s1.kind = OpInvalidate | s1.set = SETS - 1 then
          cmd.state := CmdLast;
          undefine cmd.next;
        else
          cmd.next := s1.set + 1;
        end;
      end;
    end;

    if !n2.valid then
      undefine n2;
      n2.valid := false;
    end;
  end;

  -- write: tag row, masked sharer write, invalidate entry behind the committed returns
  if s2.valid then
    if s2.writes_tag then
      tag[s2.set] := s2.tag;
    end;
    for u: Unit do
      if s2.mask_sharer[u] then
        sharer[s2.set][s2.way].sharer[u] := s2.field.sharer[u];
      end;
      if s2.mask_pending[u] then
        sharer[s2.set][s2.way].pending[u] := s2.field.pending[u];
      end;
    end;
    if s2.inv_needed then
      found := false;
      for s: Slot do
        if !found & !inv[s].valid then
          found := true;
          inv[s].valid := true;
          inv[s].line := s2.inv_line;
          inv[s].units := s2.inv_units;
          inv[s].sent := false;
          inv[s].command := !s2.inv_eviction;
          inv[s].eviction := s2.inv_eviction;
          if s2.inv_eviction then
            inv[s].owner := s2.inv_owner;
          end;
          inv[s].clears := s2.inv_clears;
          if s2.inv_clears then
            inv[s].way := s2.way;
          end;
          for x: RetIndex do
            inv[s].wait[x] := ret[x].valid & s2.inv_units[ret[x].unit];
          end;
        end;
      end;
      assert found "invalidate table overflow";
    end;
  end;

  -- the last operation has written its own entry, so every open entry now holds the command
  if mark_now then
    mark_command();
  end;

  -- return sequencer: one word an edge, the entry frees with its last word
  seq_start := false;
  if seq_busy then
    alias entry_out: ret[seq_index] do
      if data[entry_out.set][entry_out.way].line != entry_out.line then
        error "return reads a way that was overwritten";
      end;
      seq_fresh := seq_fresh & data[entry_out.set][entry_out.way].fresh;
      if seq_word = WORDS - 1 then
        if !seq_fresh then
          error "unit receives data older than an acknowledged invalidate";
        end;
        if !unit_busy[entry_out.unit] then
          error "return without a request";
        end;
        unit_busy[entry_out.unit] := false;
        held[entry_out.unit][entry_out.line].valid := true;
        held[entry_out.unit][entry_out.line].fresh := true;
        for s: Slot do
          if inv[s].valid then
            if !inv[s].sent then
              inv[s].wait[seq_index] := false;
            end;
          end;
        end;
        clear_return(seq_index);
        seq_busy := false;
        undefine seq_index;
        undefine seq_word;
        undefine seq_fresh;
      else
        seq_word := seq_word + 1;
      end;
    end;
  else
    -- start the lowest granted entry unless the write engine holds its way
    found := false;
    for x: RetIndex do
      if !found & ret[x].valid then
        if ret[x].granted
           & !(write_busy & set_of(entry[write_entry].line) = ret[x].set & entry[write_entry].way = ret[x].way) then
          found := true;
          r := x;
        end;
      end;
    end;
    if found then
      seq_start := true;
    end;
  end;

  -- line write engine
  write_start := false;
  if write_busy then
    alias e: write_entry do
      data[set_of(entry[e].line)][entry[e].way].line := entry[e].line;
      data[set_of(entry[e].line)][entry[e].way].fresh := entry[e].fresh;
      if write_word = WORDS - 1 then
        entry[e].state := Install;
        undefine entry[e].beat;
        undefine entry[e].fresh;
        write_busy := false;
        undefine write_entry;
        undefine write_word;
      else
        write_word := write_word + 1;
      end;
    end;
  else
    found := false;
    for e: Entry do
      if !found & entry[e].state = Ready & !entry[e].stale & !entry[e].victim_busy
         & !(exists x: RetIndex do
               ret[x].valid & ret[x].set = set_of(entry[e].line) & ret[x].way = entry[e].way
             end)
         & !(seq_busy & seq_word < WORDS - 1
             & ret[seq_index].set = set_of(entry[e].line) & ret[seq_index].way = entry[e].way) then
        found := true;
        write_pick := e;
      end;
    end;
    if found then
      write_start := true;
    end;
  end;

  if seq_start then
    if write_start then
      if set_of(entry[write_pick].line) = ret[r].set & entry[write_pick].way = ret[r].way then
        seq_start := false;
      end;
    end;
  end;
  if seq_start then
    seq_busy := true;
    seq_index := r;
    seq_word := 0;
    seq_fresh := true;
  end;
  if write_start then
    write_busy := true;
    write_entry := write_pick;
    write_word := 0;
    entry[write_pick].state := Write;
  end;

  -- entries in INSTALL that went stale refetch
  for e: Entry do
    if entry[e].state = Install then
      if entry[e].stale & !entry[e].in_pipe then
        entry[e].stale := false;
        to_req(e);
      end;
    end;
  end;

  -- miss requester, held while a command covers the line
  if miss_done then
    alias e: miss_pick do
      assert entry[e].state = Req "miss request for an entry that left REQ";
      entry[e].state := Wait;
      entry[e].stale := false;
      entry[e].beat[0] := false;
      entry[e].beat[1] := false;
      entry[e].fresh := true;
      assert !l2_due[e][0] & !l2_due[e][1] "miss request reuses an open fill id";
      l2_due[e][0] := true;
      l2_due[e][1] := true;
    end;
  end;

  -- fill beat
  if fill_q_valid then
    alias e: fill_q_entry do
      if entry[e].state != Wait then
        error "fill beat for an entry that expects none";
      end;
      if entry[e].beat[fill_q_beat] then
        error "fill beat arrives twice";
      end;
      entry[e].beat[fill_q_beat] := true;
      entry[e].fresh := entry[e].fresh & fill_q_fresh;
      if entry[e].beat[0] & entry[e].beat[1] then
        if entry[e].stale then
          entry[e].stale := false;
          to_req(e);
        else
          entry[e].state := Ready;
        end;
      end;
    end;
    fill_q_valid := false;
    undefine fill_q_entry;
    undefine fill_q_beat;
    undefine fill_q_fresh;
  end;

  -- invalidate table sends the lowest entry whose returns have left
  found := false;
  if inv_credit then
    for s: Slot do
      if !found & inv[s].valid then
        if !inv[s].sent & (forall x: RetIndex do !inv[s].wait[x] end) then
          found := true;
          inv[s].sent := true;
          undefine inv[s].wait;
          inv_credit := false;
          for u: Unit do
            if inv[s].units[u] then
              assert ack_count[u] < ACK_DEPTH "acknowledge FIFO overflow";
              ack_fifo[u][ack_count[u]] := s;
              ack_count[u] := ack_count[u] + 1;
              unit_inv_line[u][unit_inv_count[u]] := inv[s].line;
              unit_inv_count[u] := unit_inv_count[u] + 1;
            end;
          end;
        end;
      end;
    end;
  end;
  if !found & !inv_credit then
    -- the top's buffer hands the invalidate to the units and frees again
    inv_credit := true;
  end;

  -- acknowledges pop each unit's FIFO
  for u: Unit do
    if ack_q[u] then
      ack_q[u] := false;
      assert ack_count[u] > 0 "acknowledge with no invalidate open";
      slot := ack_fifo[u][0];
      for i := 0 to ACK_DEPTH - 2 do
        if i + 1 < ack_count[u] then
          ack_fifo[u][i] := ack_fifo[u][i + 1];
        else
          undefine ack_fifo[u][i];
        end;
      end;
      undefine ack_fifo[u][ACK_DEPTH - 1];
      ack_count[u] := ack_count[u] - 1;

      target := unit_inv_line[u][0];
      for i := 0 to ACK_DEPTH - 2 do
        if i + 1 < unit_inv_count[u] then
          unit_inv_line[u][i] := unit_inv_line[u][i + 1];
        else
          undefine unit_inv_line[u][i];
        end;
      end;
      undefine unit_inv_line[u][ACK_DEPTH - 1];
      unit_inv_count[u] := unit_inv_count[u] - 1;
      if held[u][target].valid then
        held[u][target].valid := false;
        undefine held[u][target].fresh;
      end;

      if !inv[slot].valid | !inv[slot].sent | !inv[slot].units[u] then
        error "acknowledge does not match the invalidate";
      end;
      inv[slot].units[u] := false;
    end;
  end;

  -- entries whose last acknowledge was taken at an earlier edge free and release their fill entry
  for s: Slot do
    if freeing[s] then
      if inv[s].eviction then
        entry[inv[s].owner].victim_busy := false;
      end;
      clear_slot(s);
      wake := true;
    end;
  end;

  -- grants mark the oldest ungranted entry of the unit
  for u: Unit do
    if grant_q[u] then
      grant_q[u] := false;
      found := false;
      for x: RetIndex do
        if !found & ret[x].valid then
          if !ret[x].granted & ret[x].unit = u then
            found := true;
            ret[x].granted := true;
          end;
        end;
      end;
    end;
  end;

  -- command done, L2 acknowledged and the release back at the bank
  if cmd.state = CmdDone then
    cmd.state := CmdNone;
    undefine cmd.flush;
    undefine cmd.line;
    undefine cmd.next;
  elsif done_now then
    for u: Unit do
      for l: Line do
        if held_back(l) & held[u][l].valid then
          error "L2 acknowledged while a unit holds the line";
        end;
      end;
    end;
    for x: RetIndex do
      if ret[x].valid then
        if held_back(ret[x].line) then
          error "L2 acknowledged while a return of the line is committed";
        end;
      end;
    end;
    for l: Line do
      if held_back(l) then
        l2_update(l);
      end;
    end;
    cmd.state := CmdDone;
  end;

  -- an entry that frees or closes clears every blocked mark, after this edge's cancels
  if wake then
    for i: QueueIndex do
      if queue[i].valid then
        queue[i].blocked := false;
      end;
    end;
  end;

  if n1.valid then
    s1 := n1;
  else
    clear_s1();
  end;
  if n2.valid then
    s2 := n2;
  else
    clear_s2();
  end;
end;

startstate
begin
  for st: Set do
    for w: Way do
      tag[st].way[w].valid := false;
      undefine tag[st].way[w].line;
      undefine data[st][w].line;
      undefine data[st][w].fresh;
      for u: Unit do
        sharer[st][w].sharer[u] := false;
        sharer[st][w].pending[u] := false;
      end;
    end;
    tag[st].pointer := 0;
  end;
  clear_s1();
  clear_s2();
  for e: Entry do
    clear_entry(e);
    for b: Beat do
      l2_due[e][b] := false;
    end;
  end;
  for s: Slot do
    clear_slot(s);
  end;
  for r: RetIndex do
    clear_return(r);
  end;
  for i: QueueIndex do
    queue[i].valid := false;
    undefine queue[i].unit;
    undefine queue[i].line;
    undefine queue[i].age;
    undefine queue[i].in_pipe;
    undefine queue[i].blocked;
  end;
  for u: Unit do
    undefine ack_fifo[u];
    ack_count[u] := 0;
    ack_q[u] := false;
    grant_q[u] := false;
    unit_busy[u] := false;
    unit_inv_count[u] := 0;
    undefine unit_inv_line[u];
    for l: Line do
      held[u][l].valid := false;
      undefine held[u][l].fresh;
    end;
  end;
  cmd.state := CmdNone;
  undefine cmd.flush;
  undefine cmd.line;
  undefine cmd.next;
  seq_busy := false;
  undefine seq_index;
  undefine seq_word;
  undefine seq_fresh;
  write_busy := false;
  undefine write_entry;
  undefine write_word;
  inv_credit := true;
  req_q_valid := false;
  undefine req_q_unit;
  undefine req_q_line;
  fill_q_valid := false;
  undefine fill_q_entry;
  undefine fill_q_beat;
  undefine fill_q_fresh;
  req_credits := QUEUE_DEPTH;
  drain := false;
end;

-- properties

invariant "every held line is valid with the unit's sharer bit or is being invalidated"
  forall u: Unit do forall l: Line do
    held[u][l].valid ->
      (exists w: Way do
         tag[set_of(l)].way[w].valid & tag[set_of(l)].way[w].line = l
         & sharer[set_of(l)][w].sharer[u]
       end)
      | (exists s: Slot do inv[s].valid & inv[s].line = l & inv[s].units[u] end)
  end end;

-- the testbench's sharer capacity rule, which the first invariant alone lets pass
invariant "no unit holds more lines of a set than the set has ways"
  forall u: Unit do forall st: Set do
    held_count(u, st) <= WAYS
  end end;

invariant "no unit holds data older than an acknowledged invalidate"
  forall u: Unit do forall l: Line do
    held[u][l].valid -> held[u][l].fresh
  end end;

invariant "one fill entry at most for a line or a way"
  forall e: Entry do forall f: Entry do
    (e != f & entry[e].state != Idle & entry[f].state != Idle)
    -> (entry[e].line != entry[f].line
        & !(set_of(entry[e].line) = set_of(entry[f].line) & entry[e].way = entry[f].way))
  end end;

-- a held way keeps every return from it ahead of the next line write, so the write engine's own
-- check of the return queue is never the one that holds a write
invariant "no return is committed from a way whose fill entry has a clear victim"
  forall e: Entry do forall x: RetIndex do
    (entry[e].state != Idle & !entry[e].victim_busy & ret[x].valid)
    -> !(ret[x].set = set_of(entry[e].line) & ret[x].way = entry[e].way)
  end end;

invariant "a line is never valid while a fill entry of it is open"
  forall e: Entry do
    entry[e].state != Idle ->
      !(exists w: Way do
          tag[set_of(entry[e].line)].way[w].valid & tag[set_of(entry[e].line)].way[w].line = entry[e].line
        end)
  end;


cover "lookups of two sets in consecutive cycles"
  s1.valid & s2.valid & s1.set != s2.set;

cover "blocked request at the head"
  exists i: QueueIndex do queue[i].valid & queue[i].blocked end;

cover "invalidate waits behind a return"
  exists s: Slot do inv[s].valid & !inv[s].sent & exists x: RetIndex do inv[s].wait[x] end end;

cover "miss blocked by a way that an open invalidate cleared"
  exists i: QueueIndex do
    queue[i].valid & queue[i].blocked
    & exists s: Slot do inv[s].valid & inv[s].clears & set_of(inv[s].line) = set_of(queue[i].line) end
  end;

cover "eviction open while the L2 invalidates the evicted line"
  cmd.state = CmdWait & !cmd.flush
  & exists s: Slot do inv[s].valid & inv[s].eviction & inv[s].line = cmd.line end;
