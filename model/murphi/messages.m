-- Kuchipudi-L15 messages between the L2, one bank and the texture units

const
  UNITS: 2;
  LINES: 2;
  WAYS: 2;
  ENTRIES: 2;
  INV_ENTRIES: 2;
  FILL_CREDITS: 2;
  PORT_DEPTH: 2;
  ACK_DEPTH: 2;
  QUEUE_DEPTH: 2;

type
  Unit: scalarset(UNITS);
  Line: scalarset(LINES);
  Way: scalarset(WAYS);
  Entry: scalarset(ENTRIES);
  Slot: scalarset(INV_ENTRIES);
  Beat: 0..1;

  UnitMask: array[Unit] of boolean;
  WordMask: array[Unit] of array[Line] of boolean;

  -- tag, data and sharer field of one way
  WayRow: record
    valid: boolean;
    line: Line;
    fresh: boolean;
    sharer: UnitMask;
    pending: UnitMask;
  end;

  EntryPhase: enum { Idle, Req, Wait, Ready, Install };
  BeatState: enum { BeatDue, BeatHave, BeatDrop };
  FillEntry: record
    phase: EntryPhase;
    line: Line;
    way: Way;
    victim_busy: boolean;
    stale: boolean;
    beat: array[Beat] of BeatState;
    fresh: array[Beat] of boolean;
  end;

  InvEntry: record
    valid: boolean;
    sent: boolean;
    line: Line;
    units: UnitMask;
    wait: WordMask;
    command: boolean;
    eviction: boolean;
    owner: Entry;
  end;

  Committed: record
    valid: boolean;
    way: Way;
  end;

  Request: record
    unit: Unit;
    line: Line;
  end;

  CmdPhase: enum { CmdNone, CmdLookup, CmdSweep, CmdWait };
  BankCmd: record
    phase: CmdPhase;
    flush: boolean;
    line: Line;
    swept: array[Way] of boolean;
  end;

  -- texture-unit port, returns and invalidates in presentation order
  MsgKind: enum { RetMsg, InvMsg };
  PortMsg: record
    kind: MsgKind;
    line: Line;
    fresh: boolean;
  end;

  Copy: record
    valid: boolean;
    fresh: boolean;
  end;

  Flight: record
    valid: boolean;
    fresh: boolean;
  end;

  L2Request: record
    open: boolean;
    sent: array[Beat] of boolean;
  end;

var
  -- bank
  way: array[Way] of WayRow;
  entry: array[Entry] of FillEntry;
  inv: array[Slot] of InvEntry;
  committed: array[Unit] of array[Line] of Committed;
  ack_fifo_count: array[Unit] of 0..ACK_DEPTH;
  ack_fifo: array[Unit] of array[0..ACK_DEPTH-1] of Slot;
  queue_count: 0..QUEUE_DEPTH;
  queue: array[0..QUEUE_DEPTH-1] of Request;
  cmd: BankCmd;

  -- top
  inv_buffer_valid: boolean;
  inv_buffer_line: Line;
  inv_buffer_units: UnitMask;

  -- L2 link
  flight: array[Entry] of array[Beat] of Flight;
  fill_credits: 0..FILL_CREDITS;
  l2_request: array[Entry] of L2Request;
  l2_cmd_open: boolean;

  -- texture units
  port_count: array[Unit] of 0..PORT_DEPTH;
  port: array[Unit] of array[0..PORT_DEPTH-1] of PortMsg;
  held: array[Unit] of array[Line] of Copy;
  outstanding: array[Unit] of array[Line] of boolean;
  unit_ack_count: array[Unit] of 0..ACK_DEPTH;
  unit_ack_line: array[Unit] of array[0..ACK_DEPTH-1] of Line;

-- helpers

function any_unit(mask: UnitMask): boolean;
begin
  return exists u: Unit do mask[u] end;
end;

function held_back(l: Line): boolean;
begin
  return cmd.phase != CmdNone & (cmd.flush | cmd.line = l);
end;

function eligible(w: Way): boolean;
begin
  return forall e: Entry do entry[e].phase = Idle | entry[e].way != w end;
end;

function hit(l: Line): boolean;
begin
  return exists w: Way do way[w].valid & way[w].line = l end;
end;

function cam(l: Line): boolean;
begin
  return exists e: Entry do entry[e].phase != Idle & entry[e].line = l end;
end;

function free_slot(): boolean;
begin
  return exists s: Slot do !inv[s].valid end;
end;

function way_returning(w: Way): boolean;
begin
  return exists u: Unit do exists l: Line do
    committed[u][l].valid & committed[u][l].way = w
  end end;
end;

procedure clear_entry(e: Entry);
begin
  entry[e].phase := Idle;
  undefine entry[e].line;
  undefine entry[e].way;
  undefine entry[e].victim_busy;
  undefine entry[e].stale;
  undefine entry[e].beat;
  undefine entry[e].fresh;
end;

procedure back_to_req(e: Entry);
begin
  entry[e].phase := Req;
  undefine entry[e].stale;
  undefine entry[e].beat;
  undefine entry[e].fresh;
end;

procedure clear_slot(s: Slot);
begin
  inv[s].valid := false;
  undefine inv[s].sent;
  undefine inv[s].line;
  undefine inv[s].units;
  undefine inv[s].wait;
  undefine inv[s].command;
  undefine inv[s].eviction;
  undefine inv[s].owner;
end;

-- new invalidate entry, behind every word committed to its units
procedure create_inv(l: Line; units: UnitMask; command: boolean; var slot: Slot);
var done: boolean;
begin
  done := false;
  for s: Slot do
    if !done & !inv[s].valid then
      done := true;
      slot := s;
      inv[s].valid := true;
      inv[s].sent := false;
      inv[s].line := l;
      inv[s].units := units;
      inv[s].command := command;
      inv[s].eviction := false;
      for u: Unit do
        for m: Line do
          inv[s].wait[u][m] := units[u] & committed[u][m].valid;
        end;
      end;
    end;
  end;
  assert done "invalidate table overflow";
end;

procedure port_push(u: Unit; k: MsgKind; l: Line; fresh: boolean);
begin
  assert port_count[u] < PORT_DEPTH "unit port overflow";
  port[u][port_count[u]].kind := k;
  port[u][port_count[u]].line := l;
  if k = RetMsg then
    port[u][port_count[u]].fresh := fresh;
  end;
  port_count[u] := port_count[u] + 1;
end;

procedure port_pop(u: Unit);
begin
  for i := 0 to PORT_DEPTH - 2 do
    if i + 1 < port_count[u] then
      port[u][i] := port[u][i + 1];
    else
      undefine port[u][i];
    end;
  end;
  undefine port[u][PORT_DEPTH - 1];
  port_count[u] := port_count[u] - 1;
end;

procedure queue_pop();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure mark_stale(e: Entry);
begin
  switch entry[e].phase
  case Req:
    -- nothing fetched yet, the request stays held until release
  case Wait:
    entry[e].stale := true;
    for b: Beat do
      if entry[e].beat[b] = BeatHave then
        entry[e].beat[b] := BeatDrop;
        undefine entry[e].fresh[b];
      end;
    end;
  case Ready, Install:
    back_to_req(e);
  else
    error "stale mark on an idle entry";
  end;
end;

function line_needs_inv(l: Line): boolean;
begin
  return (exists w: Way do way[w].valid & way[w].line = l & any_unit(way[w].sharer) end)
    | (exists e: Entry do
         entry[e].phase != Idle & entry[e].line = l & any_unit(way[entry[e].way].pending)
       end);
end;

function way_needs_inv(w: Way): boolean;
begin
  return way[w].valid & any_unit(way[w].sharer)
    | (exists e: Entry do entry[e].phase != Idle & entry[e].way = w end) & any_unit(way[w].pending);
end;

-- L2 invalidate: matching way's sharers and the fill-pending bits of the entry of the line
procedure invalidate_line(l: Line);
var units: UnitMask; slot: Slot;
begin
  for u: Unit do
    units[u] := false;
  end;
  for w: Way do
    if way[w].valid & way[w].line = l then
      way[w].valid := false;
      for u: Unit do
        units[u] := way[w].sharer[u];
        way[w].sharer[u] := false;
      end;
    end;
  end;
  for e: Entry do
    if entry[e].phase != Idle & entry[e].line = l then
      mark_stale(e);
      for u: Unit do
        units[u] := units[u] | way[entry[e].way].pending[u];
      end;
    end;
  end;
  if any_unit(units) then
    create_inv(l, units, true, slot);
  end;
end;

-- flush sweep of one way
procedure sweep_way(w: Way);
var units: UnitMask; target: Line; slot: Slot;
begin
  for u: Unit do
    units[u] := false;
  end;
  if way[w].valid then
    way[w].valid := false;
    target := way[w].line;
    for u: Unit do
      units[u] := way[w].sharer[u];
      way[w].sharer[u] := false;
    end;
  end;
  for e: Entry do
    if entry[e].phase != Idle & entry[e].way = w then
      mark_stale(e);
      target := entry[e].line;
      for u: Unit do
        units[u] := units[u] | way[w].pending[u];
      end;
    end;
  end;
  if any_unit(units) then
    create_inv(target, units, true, slot);
  end;
end;

-- L2 changes the line right after the acknowledge
procedure l2_update(l: Line);
begin
  for w: Way do
    if !isundefined(way[w].line) & way[w].line = l then
      way[w].fresh := false;
    end;
  end;
  for e: Entry do
    if entry[e].phase = Wait & entry[e].line = l then
      for b: Beat do
        if flight[e][b].valid then
          flight[e][b].fresh := false;
        end;
        if entry[e].beat[b] = BeatHave then
          entry[e].fresh[b] := false;
        end;
      end;
    end;
  end;
  for u: Unit do
    for i := 0 to PORT_DEPTH - 1 do
      if i < port_count[u] & port[u][i].kind = RetMsg & port[u][i].line = l then
        port[u][i].fresh := false;
      end;
    end;
    if held[u][l].valid then
      held[u][l].fresh := false;
    end;
  end;
end;

-- acknowledge from unit u closes the head of its acknowledge FIFO
procedure bank_ack(u: Unit);
var s: Slot;
begin
  if ack_fifo_count[u] = 0 then
    error "acknowledge with no invalidate open";
  end;
  s := ack_fifo[u][0];
  for i := 0 to ACK_DEPTH - 2 do
    if i + 1 < ack_fifo_count[u] then
      ack_fifo[u][i] := ack_fifo[u][i + 1];
    else
      undefine ack_fifo[u][i];
    end;
  end;
  undefine ack_fifo[u][ACK_DEPTH - 1];
  ack_fifo_count[u] := ack_fifo_count[u] - 1;

  if !inv[s].valid | !inv[s].sent | !inv[s].units[u] then
    error "acknowledge does not match the invalidate";
  end;
  inv[s].units[u] := false;
  if !any_unit(inv[s].units) then
    if inv[s].eviction then
      entry[inv[s].owner].victim_busy := false;
    end;
    clear_slot(s);
  end;
end;

-- texture units

ruleset u: Unit; l: Line do
  rule "unit request"
    (forall m: Line do !outstanding[u][m] end) & !held[u][l].valid
  ==>
  begin
    outstanding[u][l] := true;
    queue[queue_count].unit := u;
    queue[queue_count].line := l;
    queue_count := queue_count + 1;
  end;

  rule "unit drops line"
    held[u][l].valid
  ==>
  begin
    held[u][l].valid := false;
    undefine held[u][l].fresh;
  end;
end;

ruleset u: Unit do
  rule "unit takes port message"
    port_count[u] > 0
  ==>
  var message: PortMsg;
  begin
    message := port[u][0];
    port_pop(u);
    if message.kind = RetMsg then
      if !outstanding[u][message.line] then
        error "return without a request";
      end;
      if !message.fresh then
        error "unit receives data older than an acknowledged invalidate";
      end;
      outstanding[u][message.line] := false;
      held[u][message.line].valid := true;
      held[u][message.line].fresh := true;
    else
      if unit_ack_count[u] = ACK_DEPTH then
        error "unit takes more invalidates than it can acknowledge";
      end;
      unit_ack_line[u][unit_ack_count[u]] := message.line;
      unit_ack_count[u] := unit_ack_count[u] + 1;
    end;
  end;

  -- the copy stays usable until the acknowledge
  rule "unit acknowledges invalidate"
    unit_ack_count[u] > 0
  ==>
  var l: Line;
  begin
    l := unit_ack_line[u][0];
    for i := 0 to ACK_DEPTH - 2 do
      if i + 1 < unit_ack_count[u] then
        unit_ack_line[u][i] := unit_ack_line[u][i + 1];
      else
        undefine unit_ack_line[u][i];
      end;
    end;
    undefine unit_ack_line[u][ACK_DEPTH - 1];
    unit_ack_count[u] := unit_ack_count[u] - 1;
    if held[u][l].valid then
      held[u][l].valid := false;
      undefine held[u][l].fresh;
    end;
    bank_ack(u);
  end;
end;

-- lookups of the request at the head of the queue

rule "lookup hit"
  queue_count > 0 & hit(queue[0].line)
==>
var u: Unit; l: Line;
begin
  u := queue[0].unit;
  l := queue[0].line;
  for w: Way do
    if way[w].valid & way[w].line = l then
      assert !committed[u][l].valid "second return for one request";
      way[w].sharer[u] := true;
      committed[u][l].valid := true;
      committed[u][l].way := w;
    end;
  end;
  queue_pop();
end;

rule "lookup joins fill entry"
  queue_count > 0 & !hit(queue[0].line) & cam(queue[0].line)
==>
begin
  for e: Entry do
    if entry[e].phase != Idle & entry[e].line = queue[0].line then
      way[entry[e].way].pending[queue[0].unit] := true;
    end;
  end;
  queue_pop();
end;

-- any eligible way may be the victim, which covers every pointer position
ruleset e: Entry; w: Way do
  rule "lookup allocates"
    queue_count > 0 & !hit(queue[0].line) & !cam(queue[0].line)
    & entry[e].phase = Idle & eligible(w)
    & (!way[w].valid | !any_unit(way[w].sharer) | free_slot())
  ==>
  var evicted: boolean; slot: Slot;
  begin
    entry[e].phase := Req;
    entry[e].line := queue[0].line;
    entry[e].way := w;
    entry[e].victim_busy := false;

    evicted := way[w].valid & any_unit(way[w].sharer);
    if evicted then
      create_inv(way[w].line, way[w].sharer, false, slot);
      inv[slot].eviction := true;
      inv[slot].owner := e;
      entry[e].victim_busy := true;
    end;
    way[w].valid := false;
    for u: Unit do
      way[w].sharer[u] := false;
    end;
    way[w].pending[queue[0].unit] := true;
    queue_pop();
  end;
end;

-- miss requester, held while a command covers the line

ruleset e: Entry do
  rule "miss request to L2"
    entry[e].phase = Req & !held_back(entry[e].line)
  ==>
  begin
    if l2_request[e].open then
      error "miss request reuses an open fill id";
    end;
    l2_request[e].open := true;
    for b: Beat do
      l2_request[e].sent[b] := false;
    end;
    entry[e].phase := Wait;
    entry[e].stale := false;
    for b: Beat do
      entry[e].beat[b] := BeatDue;
    end;
  end;
end;

-- L2 answers with the line's value at the time of each beat, in either order

ruleset e: Entry; b: Beat do
  rule "L2 sends fill beat"
    l2_request[e].open & !l2_request[e].sent[b] & fill_credits > 0
  ==>
  begin
    assert !flight[e][b].valid "second beat with one id in flight";
    flight[e][b].valid := true;
    flight[e][b].fresh := true;
    fill_credits := fill_credits - 1;
    l2_request[e].sent[b] := true;
    if l2_request[e].sent[0] & l2_request[e].sent[1] then
      l2_request[e].open := false;
      undefine l2_request[e].sent;
    end;
  end;

  rule "bank takes fill beat"
    flight[e][b].valid
  ==>
  var fresh: boolean;
  begin
    fresh := flight[e][b].fresh;
    flight[e][b].valid := false;
    undefine flight[e][b].fresh;
    fill_credits := fill_credits + 1;

    if entry[e].phase != Wait then
      error "fill beat for an entry that expects none";
    end;
    if entry[e].beat[b] != BeatDue then
      error "fill beat arrives twice";
    end;

    if entry[e].stale then
      entry[e].beat[b] := BeatDrop;
    else
      entry[e].beat[b] := BeatHave;
      entry[e].fresh[b] := fresh;
    end;

    if forall c: Beat do entry[e].beat[c] != BeatDue end then
      if entry[e].stale then
        back_to_req(e);
      else
        entry[e].phase := Ready;
      end;
    end;
  end;
end;

-- line write and install

ruleset e: Entry do
  rule "line write"
    entry[e].phase = Ready & !entry[e].victim_busy & !way_returning(entry[e].way)
  ==>
  begin
    way[entry[e].way].line := entry[e].line;
    way[entry[e].way].fresh := entry[e].fresh[0] & entry[e].fresh[1];
    entry[e].phase := Install;
    undefine entry[e].stale;
    undefine entry[e].beat;
    undefine entry[e].fresh;
  end;

  rule "install"
    entry[e].phase = Install
  ==>
  begin
    alias row: way[entry[e].way] do
      row.valid := true;
      for u: Unit do
        row.sharer[u] := row.pending[u];
        if row.pending[u] then
          assert !committed[u][entry[e].line].valid "second return for one request";
          committed[u][entry[e].line].valid := true;
          committed[u][entry[e].line].way := entry[e].way;
        end;
        row.pending[u] := false;
      end;
    end;
    clear_entry(e);
  end;
end;

-- return queue: a committed line leaves when its slot is granted and reads its way then

ruleset u: Unit; l: Line do
  rule "bank returns line"
    committed[u][l].valid & port_count[u] < PORT_DEPTH
  ==>
  var w: Way;
  begin
    w := committed[u][l].way;
    if way[w].line != l then
      error "return reads a way that was overwritten";
    end;
    port_push(u, RetMsg, l, way[w].fresh);
    committed[u][l].valid := false;
    undefine committed[u][l].way;
    for s: Slot do
      if inv[s].valid then
        inv[s].wait[u][l] := false;
      end;
    end;
  end;
end;

-- invalidate table sends an entry once its return wait is empty

ruleset s: Slot do
  rule "bank sends invalidate"
    inv[s].valid & !inv[s].sent & !inv_buffer_valid
    & (forall u: Unit do forall l: Line do !inv[s].wait[u][l] end end)
  ==>
  begin
    inv_buffer_valid := true;
    inv_buffer_line := inv[s].line;
    inv_buffer_units := inv[s].units;
    for u: Unit do
      if inv[s].units[u] then
        if ack_fifo_count[u] = ACK_DEPTH then
          error "acknowledge FIFO overflow";
        end;
        ack_fifo[u][ack_fifo_count[u]] := s;
        ack_fifo_count[u] := ack_fifo_count[u] + 1;
      end;
    end;
    inv[s].sent := true;
    undefine inv[s].wait;
  end;
end;

ruleset u: Unit do
  rule "top presents invalidate"
    inv_buffer_valid & inv_buffer_units[u] & port_count[u] < PORT_DEPTH
  ==>
  begin
    port_push(u, InvMsg, inv_buffer_line, false);
    inv_buffer_units[u] := false;
    if !any_unit(inv_buffer_units) then
      inv_buffer_valid := false;
      undefine inv_buffer_line;
      undefine inv_buffer_units;
    end;
  end;
end;

-- L2 commands, taken one at a time

ruleset l: Line do
  rule "L2 sends invalidate"
    !l2_cmd_open
  ==>
  begin
    l2_cmd_open := true;
    cmd.phase := CmdLookup;
    cmd.flush := false;
    cmd.line := l;
  end;
end;

rule "L2 sends flush-all"
  !l2_cmd_open
==>
begin
  l2_cmd_open := true;
  cmd.phase := CmdSweep;
  cmd.flush := true;
  for w: Way do
    cmd.swept[w] := false;
  end;
end;

procedure mark_all();
begin
  for s: Slot do
    if inv[s].valid then
      inv[s].command := true;
    end;
  end;
  cmd.phase := CmdWait;
  undefine cmd.swept;
end;

-- cancelled and issued again while the table has no free entry
rule "command invalidate operation"
  cmd.phase = CmdLookup & (!line_needs_inv(cmd.line) | free_slot())
==>
begin
  invalidate_line(cmd.line);
  mark_all();
end;

ruleset w: Way do
  rule "command sweep operation"
    cmd.phase = CmdSweep & !cmd.swept[w] & (!way_needs_inv(w) | free_slot())
  ==>
  begin
    sweep_way(w);
    cmd.swept[w] := true;
    if forall x: Way do cmd.swept[x] end then
      mark_all();
    end;
  end;
end;

rule "command done, L2 acknowledged, bank released"
  cmd.phase = CmdWait & (forall s: Slot do !inv[s].valid | !inv[s].command end)
==>
begin
  for u: Unit do
    for l: Line do
      if held_back(l) then
        if held[u][l].valid then
          error "L2 acknowledged while a unit holds the line";
        end;
        if committed[u][l].valid then
          error "L2 acknowledged while a return of the line is committed";
        end;
      end;
    end;
  end;

  for l: Line do
    if held_back(l) then
      l2_update(l);
    end;
  end;
  l2_cmd_open := false;
  cmd.phase := CmdNone;
  undefine cmd.flush;
  undefine cmd.line;
end;

startstate
begin
  for w: Way do
    way[w].valid := false;
    undefine way[w].line;
    undefine way[w].fresh;
    for u: Unit do
      way[w].sharer[u] := false;
      way[w].pending[u] := false;
    end;
  end;
  for e: Entry do
    clear_entry(e);
    l2_request[e].open := false;
    undefine l2_request[e].sent;
    for b: Beat do
      flight[e][b].valid := false;
      undefine flight[e][b].fresh;
    end;
  end;
  for s: Slot do
    clear_slot(s);
  end;
  for u: Unit do
    for l: Line do
      committed[u][l].valid := false;
      undefine committed[u][l].way;
      held[u][l].valid := false;
      undefine held[u][l].fresh;
      outstanding[u][l] := false;
    end;
    ack_fifo_count[u] := 0;
    undefine ack_fifo[u];
    port_count[u] := 0;
    undefine port[u];
    unit_ack_count[u] := 0;
    undefine unit_ack_line[u];
  end;
  queue_count := 0;
  undefine queue;
  cmd.phase := CmdNone;
  undefine cmd.flush;
  undefine cmd.line;
  undefine cmd.swept;
  inv_buffer_valid := false;
  undefine inv_buffer_line;
  undefine inv_buffer_units;
  fill_credits := FILL_CREDITS;
  l2_cmd_open := false;
end;

-- properties

-- sharer bits are cleared at the invalidate's lookup, so the open entry stands for them
invariant "every held line is present with the unit's sharer bit or is being invalidated"
  forall u: Unit do forall l: Line do
    held[u][l].valid ->
      (exists w: Way do way[w].valid & way[w].line = l & way[w].sharer[u] end)
      | (exists s: Slot do inv[s].valid & inv[s].line = l & inv[s].units[u] end)
  end end;

invariant "no unit holds data older than an acknowledged invalidate"
  forall u: Unit do forall l: Line do
    held[u][l].valid -> held[u][l].fresh
  end end;

invariant "a line is valid in one way at most"
  forall v: Way do forall w: Way do
    (v != w & way[v].valid & way[w].valid) -> way[v].line != way[w].line
  end end;

liveness "every request and command can complete"
  queue_count = 0 & cmd.phase = CmdNone
  & (forall u: Unit do forall l: Line do !outstanding[u][l] end end)
  & (forall e: Entry do entry[e].phase = Idle end)
  & (forall s: Slot do !inv[s].valid end);

-- collisions that the run must reach

cover "two units share one line"
  exists w: Way do forall u: Unit do way[w].sharer[u] end end;

cover "invalidate waits behind committed words"
  exists s: Slot do
    inv[s].valid & !inv[s].sent
    & exists u: Unit do exists l: Line do inv[s].wait[u][l] end end
  end;

cover "invalidate table full"
  forall s: Slot do inv[s].valid end;

cover "stale entry drops a beat"
  exists e: Entry do
    entry[e].phase = Wait & entry[e].stale
    & exists b: Beat do entry[e].beat[b] = BeatDrop end
  end;

cover "beat in flight is older than an acknowledged invalidate"
  exists e: Entry do exists b: Beat do flight[e][b].valid & !flight[e][b].fresh end end;

cover "refetch held until release"
  exists e: Entry do entry[e].phase = Req & cmd.phase = CmdWait & held_back(entry[e].line) end;

cover "L2 invalidate waits for an eviction of its line"
  cmd.phase = CmdWait & !cmd.flush
  & exists s: Slot do inv[s].valid & inv[s].eviction & inv[s].command & inv[s].line = cmd.line end;

cover "unit holds an evicted copy during an L2 invalidate of it"
  exists u: Unit do exists s: Slot do
    inv[s].valid & inv[s].eviction & cmd.phase = CmdWait & held_back(inv[s].line)
    & held[u][inv[s].line].valid
  end end;

cover "line write waits for a return from its way"
  exists e: Entry do
    entry[e].phase = Ready & !entry[e].victim_busy & way_returning(entry[e].way)
  end;

cover "install cancelled by a stale mark"
  exists e: Entry do
    entry[e].phase = Req & !isundefined(way[entry[e].way].line)
    & way[entry[e].way].line = entry[e].line & !way[entry[e].way].valid
  end;
