-- L1 to L2 channel protocol

const
  LINE_COUNT: 2;
  MSHR_COUNT: 2;
  DATA_BEATS: 2;
  REQ_CREDITS: 1;
  FILL_CREDITS: 2;
  WB_CREDITS: 2;
  INV_CREDITS: 1;

  -- The L2 holds back an invalidation while a fill of that line is unfinished.
  -- Setting this false shows the race that the integration must prevent.
  FILL_GUARD: true;

  -- A reset of the LSU also resets the L2 end of the four channels.
  -- Setting this false shows what a reset of the LSU alone does.
  JOINT_RESET: true;

type
  Line: scalarset(LINE_COUNT);
  MshrId: scalarset(MSHR_COUNT);
  Value: 0..1;
  BeatIndex: 0..DATA_BEATS-1;
  BeatCount: 0..DATA_BEATS;
  Count: 0..8;

  CacheState: enum {I, S, E, M};
  ReqKind: enum {GET_S, GET_M};
  WbKind: enum {WB_DIRTY, WB_CLEAN, INV_ACK_DATA, INV_ACK};
  InvKind: enum {INVALIDATE, DOWNGRADE};
  LsuCopy: enum {NONE, SHARED, OWNED};
  OtherState: enum {OTHER_I, OTHER_S, OTHER_M};
  Waiting: enum {IDLE, FOR_SHARED, FOR_OWNED};
  MshrStatus: enum {FREE, ISSUE, SENT, FILLING, INSTALL};
  BufferStatus: enum {EMPTY, SENDING};

  ReqMessage: record
    kind: ReqKind;
    line: Line;
    mshr: MshrId;
  end;

  FillMessage: record
    mshr: MshrId;
    beat: BeatIndex;
    state: CacheState;
    data: Value;
  end;

  WbMessage: record
    kind: WbKind;
    line: Line;
    beat: BeatIndex;
    data: Value;
  end;

  InvMessage: record
    kind: InvKind;
    line: Line;
  end;

  CacheLine: record
    state: CacheState;
    data: Value;
  end;

  Mshr: record
    status: MshrStatus;
    kind: ReqKind;
    line: Line;
    beats: BeatCount;
    granted: CacheState;
    data: Value;
  end;

  -- writeback buffer and acknowledgement sender share this layout
  Outgoing: record
    status: BufferStatus;
    kind: WbKind;
    line: Line;
    sent: BeatCount;
    data: Value;
  end;

  L2Line: record
    data: Value;
    lsu: LsuCopy;
    other: OtherState;
    other_data: Value;
    waiting: Waiting;
    fill_open: boolean;
  end;

  FillSender: record
    active: boolean;
    mshr: MshrId;
    line: Line;
    state: CacheState;
    data: Value;
    sent: BeatCount;
  end;

  WbAssembly: record
    active: boolean;
    kind: WbKind;
    line: Line;
    beats: BeatCount;
    data: Value;
  end;

var
  -- LSU side
  lsu_ready: boolean;
  cache: array [Line] of CacheLine;
  mshrs: array [MshrId] of Mshr;
  wb_buffer: Outgoing;
  ack_sender: Outgoing;
  wb_sent_valid: boolean;
  wb_sent_line: Line;
  req_credits: Count;
  wb_credits: Count;

  -- channels, oldest first
  req_queue: array [0..REQ_CREDITS-1] of ReqMessage;
  req_count: Count;
  fill_queue: array [0..FILL_CREDITS-1] of FillMessage;
  fill_count: Count;
  wb_queue: array [0..WB_CREDITS-1] of WbMessage;
  wb_count: Count;
  inv_queue: array [0..INV_CREDITS-1] of InvMessage;
  inv_count: Count;

  -- credit pulses on their way back
  req_returning: Count;
  wb_returning: Count;
  fill_returning: Count;
  inv_returning: Count;

  -- L2 side
  l2: array [Line] of L2Line;
  fill_sender: FillSender;
  wb_assembly: WbAssembly;
  fill_credits: Count;
  inv_credits: Count;

  -- reference
  latest: array [Line] of Value;
  resets: 0..1;

-- Message sizes

function wb_beats(kind: WbKind): BeatCount;
begin
  if kind = WB_DIRTY | kind = INV_ACK_DATA then
    return DATA_BEATS;
  end;
  return 1;
end;

function carries_data(kind: WbKind): boolean;
begin
  return kind = WB_DIRTY | kind = INV_ACK_DATA;
end;

-- Channel helpers

procedure pop_req();
begin
  for i: 0..REQ_CREDITS-1 do
    if i < REQ_CREDITS-1 then
      req_queue[i] := req_queue[i+1];
    end;
  end;
  undefine req_queue[REQ_CREDITS-1];
  req_count := req_count - 1;
end;

procedure pop_fill();
begin
  for i: 0..FILL_CREDITS-1 do
    if i < FILL_CREDITS-1 then
      fill_queue[i] := fill_queue[i+1];
    end;
  end;
  undefine fill_queue[FILL_CREDITS-1];
  fill_count := fill_count - 1;
end;

procedure pop_wb();
begin
  for i: 0..WB_CREDITS-1 do
    if i < WB_CREDITS-1 then
      wb_queue[i] := wb_queue[i+1];
    end;
  end;
  undefine wb_queue[WB_CREDITS-1];
  wb_count := wb_count - 1;
end;

procedure pop_inv();
begin
  for i: 0..INV_CREDITS-1 do
    if i < INV_CREDITS-1 then
      inv_queue[i] := inv_queue[i+1];
    end;
  end;
  undefine inv_queue[INV_CREDITS-1];
  inv_count := inv_count - 1;
end;

procedure push_wb(kind: WbKind; line: Line; beat: BeatIndex; data: Value);
begin
  assert wb_credits > 0 "l2_wb sent without a credit";
  assert wb_count < WB_CREDITS "l2_wb overflows the L2 buffer";
  wb_queue[wb_count].kind := kind;
  wb_queue[wb_count].line := line;
  wb_queue[wb_count].beat := beat;
  if carries_data(kind) then
    wb_queue[wb_count].data := data;
  end;
  wb_count := wb_count + 1;
  wb_credits := wb_credits - 1;
end;

procedure push_inv(kind: InvKind; line: Line);
begin
  assert inv_credits > 0 "l2_inv sent without a credit";
  assert inv_count < INV_CREDITS "l2_inv overflows the LSU";
  inv_queue[inv_count].kind := kind;
  inv_queue[inv_count].line := line;
  inv_count := inv_count + 1;
  inv_credits := inv_credits - 1;
end;

-- Queries

function mshr_for(line: Line): boolean;
begin
  for m: MshrId do
    if mshrs[m].status != FREE & mshrs[m].line = line then
      return true;
    end;
  end;
  return false;
end;

function data_in_flight(line: Line): boolean;
begin
  if wb_buffer.status = SENDING & wb_buffer.line = line & carries_data(wb_buffer.kind) then
    return true;
  end;
  if ack_sender.status = SENDING & ack_sender.line = line & carries_data(ack_sender.kind) then
    return true;
  end;
  for i: 0..WB_CREDITS-1 do
    if i < wb_count then
      if wb_queue[i].line = line & carries_data(wb_queue[i].kind) then
        return true;
      end;
    end;
  end;
  if wb_assembly.active & wb_assembly.line = line & carries_data(wb_assembly.kind) then
    return true;
  end;
  return false;
end;

-- A line stays behind its writeback until the L2 has returned every credit.
function writeback_unapplied(line: Line): boolean;
begin
  if wb_buffer.status != EMPTY & wb_buffer.line = line then
    return true;
  end;
  return wb_sent_valid & wb_credits != WB_CREDITS & wb_sent_line = line;
end;

function installs_pending(): Count;
var count: Count;
begin
  count := 0;
  for m: MshrId do
    if mshrs[m].status = INSTALL then
      count := count + 1;
    end;
  end;
  return count;
end;

function quiescent(): boolean;
begin
  if req_count != 0 | fill_count != 0 | wb_count != 0 | inv_count != 0 then
    return false;
  end;
  if fill_sender.active | wb_assembly.active then
    return false;
  end;
  if wb_buffer.status != EMPTY | ack_sender.status != EMPTY then
    return false;
  end;
  for m: MshrId do
    if mshrs[m].status != FREE then
      return false;
    end;
  end;
  for x: Line do
    if l2[x].waiting != IDLE then
      return false;
    end;
  end;
  return true;
end;

-- Free an MSHR

procedure clear_mshr(m: MshrId);
begin
  mshrs[m].status := FREE;
  undefine mshrs[m].kind;
  undefine mshrs[m].line;
  undefine mshrs[m].beats;
  undefine mshrs[m].granted;
  undefine mshrs[m].data;
end;

procedure clear_outgoing(var sender: Outgoing);
begin
  sender.status := EMPTY;
  undefine sender.kind;
  undefine sender.line;
  undefine sender.sent;
  undefine sender.data;
end;

-- Reset the LSU side

procedure reset_lsu();
begin
  lsu_ready := false;
  for x: Line do
    cache[x].state := I;
    undefine cache[x].data;
  end;
  for m: MshrId do
    clear_mshr(m);
  end;
  clear_outgoing(wb_buffer);
  clear_outgoing(ack_sender);
  wb_sent_valid := false;
  undefine wb_sent_line;
  req_credits := 0;
  wb_credits := 0;
end;

-- Reset the L2 end of the channels

procedure reset_l2_end();
begin
  undefine req_queue;
  undefine fill_queue;
  undefine wb_queue;
  undefine inv_queue;
  req_count := 0;
  fill_count := 0;
  wb_count := 0;
  inv_count := 0;
  req_returning := 0;
  wb_returning := 0;
  fill_returning := 0;
  inv_returning := 0;
  fill_credits := FILL_CREDITS;
  inv_credits := INV_CREDITS;
  fill_sender.active := false;
  undefine fill_sender.mshr;
  undefine fill_sender.line;
  undefine fill_sender.state;
  undefine fill_sender.data;
  undefine fill_sender.sent;
  wb_assembly.active := false;
  undefine wb_assembly.kind;
  undefine wb_assembly.line;
  undefine wb_assembly.beats;
  undefine wb_assembly.data;
  for x: Line do
    l2[x].lsu := NONE;
    l2[x].fill_open := false;
    if l2[x].waiting = FOR_OWNED then
      l2[x].other := OTHER_M;
      l2[x].other_data := l2[x].data;
    elsif l2[x].waiting = FOR_SHARED then
      l2[x].other := OTHER_S;
      l2[x].other_data := l2[x].data;
    end;
    l2[x].waiting := IDLE;
  end;
end;

startstate
begin
  reset_lsu();
  lsu_ready := true;
  req_credits := REQ_CREDITS;
  wb_credits := WB_CREDITS;
  for x: Line do
    l2[x].data := 0;
    l2[x].lsu := NONE;
    l2[x].other := OTHER_I;
    undefine l2[x].other_data;
    l2[x].waiting := IDLE;
    l2[x].fill_open := false;
    latest[x] := 0;
  end;
  reset_l2_end();
  resets := 0;
end;

------------------------------------------------------------------------
-- LSU: core activity
------------------------------------------------------------------------

ruleset x: Line do

  rule "lsu store hits E or M"
    lsu_ready & (cache[x].state = E | cache[x].state = M)
  ==>
  begin
    cache[x].state := M;
    cache[x].data := 1 - cache[x].data;
    latest[x] := cache[x].data;
  end;

  -- A miss to a line whose writeback the L2 has not yet applied waits.
  ruleset m: MshrId do
    rule "lsu load miss allocates GetS"
      lsu_ready & cache[x].state = I & !mshr_for(x) & mshrs[m].status = FREE
      & !writeback_unapplied(x)
    ==>
    begin
      mshrs[m].status := ISSUE;
      mshrs[m].kind := GET_S;
      mshrs[m].line := x;
      mshrs[m].beats := 0;
    end;

    -- An ownership request for a line held in S claims that line's own way.
    rule "lsu drain allocates GetM"
      lsu_ready & (cache[x].state = I | cache[x].state = S) & !mshr_for(x)
      & mshrs[m].status = FREE & !writeback_unapplied(x)
    ==>
    begin
      cache[x].state := I;
      undefine cache[x].data;
      mshrs[m].status := ISSUE;
      mshrs[m].kind := GET_M;
      mshrs[m].line := x;
      mshrs[m].beats := 0;
    end;
  end;

  rule "lsu evicts a line"
    lsu_ready & cache[x].state != I & wb_buffer.status = EMPTY
  ==>
  begin
    wb_buffer.status := SENDING;
    wb_buffer.line := x;
    wb_buffer.sent := 0;
    if cache[x].state = M then
      wb_buffer.kind := WB_DIRTY;
      wb_buffer.data := cache[x].data;
    else
      wb_buffer.kind := WB_CLEAN;
    end;
    cache[x].state := I;
    undefine cache[x].data;
  end;

end;

------------------------------------------------------------------------
-- LSU: channel ends
------------------------------------------------------------------------

ruleset m: MshrId do

  rule "lsu sends a request"
    lsu_ready & mshrs[m].status = ISSUE & req_credits > 0
  ==>
  begin
    assert req_count < REQ_CREDITS "l2_req overflows the L2 buffer";
    req_queue[req_count].kind := mshrs[m].kind;
    req_queue[req_count].line := mshrs[m].line;
    req_queue[req_count].mshr := m;
    req_count := req_count + 1;
    req_credits := req_credits - 1;
    mshrs[m].status := SENT;
  end;

  -- Return the last beat's credit only after the row write.
  rule "lsu installs a refill"
    lsu_ready & mshrs[m].status = INSTALL
  ==>
  var x: Line;
  begin
    x := mshrs[m].line;
    assert cache[x].state = I "refill installs over a valid line";
    cache[x].state := mshrs[m].granted;
    cache[x].data := mshrs[m].data;
    fill_returning := fill_returning + 1;
    l2[x].fill_open := false;
    clear_mshr(m);
  end;

end;

rule "lsu takes a fill beat"
  lsu_ready & fill_count > 0
==>
var m: MshrId;
begin
  m := fill_queue[0].mshr;
  assert mshrs[m].status = SENT | mshrs[m].status = FILLING "fill beat for an MSHR that expects none";
  assert fill_queue[0].beat = mshrs[m].beats "fill beats out of order";
  if mshrs[m].beats = 0 then
    mshrs[m].granted := fill_queue[0].state;
    mshrs[m].data := fill_queue[0].data;
    assert mshrs[m].kind = GET_S | fill_queue[0].state = M "GetM answered without ownership";
  else
    assert mshrs[m].granted = fill_queue[0].state "granted state changes between beats";
    assert mshrs[m].data = fill_queue[0].data "fill data changes between beats";
  end;
  mshrs[m].beats := mshrs[m].beats + 1;
  pop_fill();
  if mshrs[m].beats = DATA_BEATS then
    mshrs[m].status := INSTALL;
  else
    mshrs[m].status := FILLING;
    fill_returning := fill_returning + 1;
  end;
end;

-- An acknowledgement never passes a writeback that still has beats to send.
rule "lsu takes an invalidation"
  lsu_ready & inv_count > 0 & ack_sender.status = EMPTY & wb_buffer.status != SENDING
==>
var x: Line;
begin
  x := inv_queue[0].line;
  ack_sender.status := SENDING;
  ack_sender.line := x;
  ack_sender.sent := 0;
  if cache[x].state = M then
    ack_sender.kind := INV_ACK_DATA;
    ack_sender.data := cache[x].data;
  else
    ack_sender.kind := INV_ACK;
  end;
  if inv_queue[0].kind = INVALIDATE then
    cache[x].state := I;
    undefine cache[x].data;
  elsif cache[x].state != I then
    cache[x].state := S;
  end;
  pop_inv();
  inv_returning := inv_returning + 1;
end;

-- An acknowledgement already queued goes ahead of the writeback buffer. A message starts only with
-- every l2_wb credit back, so the L2 has applied the one before, and the buffer is released after its
-- last beat.
rule "lsu sends a writeback beat"
  lsu_ready & wb_buffer.status = SENDING & ack_sender.status = EMPTY
  & (wb_buffer.sent = 0 ? wb_credits = WB_CREDITS : wb_credits > 0)
==>
begin
  push_wb(wb_buffer.kind, wb_buffer.line, wb_buffer.sent, wb_buffer.data);
  wb_buffer.sent := wb_buffer.sent + 1;
  if wb_buffer.sent = wb_beats(wb_buffer.kind) then
    wb_sent_valid := true;
    wb_sent_line := wb_buffer.line;
    clear_outgoing(wb_buffer);
  end;
end;

rule "lsu sends an acknowledgement beat"
  lsu_ready & ack_sender.status = SENDING
  & (ack_sender.sent = 0 ? wb_credits = WB_CREDITS : wb_credits > 0)
==>
begin
  push_wb(ack_sender.kind, ack_sender.line, ack_sender.sent, ack_sender.data);
  ack_sender.sent := ack_sender.sent + 1;
  if ack_sender.sent = wb_beats(ack_sender.kind) then
    clear_outgoing(ack_sender);
  end;
end;

rule "lsu receives a request credit"
  req_returning > 0
==>
begin
  req_returning := req_returning - 1;
  req_credits := req_credits + 1;
end;

rule "lsu receives a writeback credit"
  wb_returning > 0
==>
begin
  wb_returning := wb_returning - 1;
  wb_credits := wb_credits + 1;
end;

------------------------------------------------------------------------
-- Reset and tag clear
------------------------------------------------------------------------

-- Allow one reset per run, so a reset cannot serve as the liveness check's way out of a deadlock.
rule "lsu reset"
  resets = 0
==>
begin
  resets := 1;
  for x: Line do
    if cache[x].state = M | data_in_flight(x) then
      if l2[x].other != OTHER_M then
        latest[x] := l2[x].data;
      end;
    end;
  end;
  reset_lsu();
  if JOINT_RESET then
    reset_l2_end();
  end;
end;

rule "lsu tag clear ends"
  !lsu_ready
==>
begin
  lsu_ready := true;
  req_credits := REQ_CREDITS;
  wb_credits := WB_CREDITS;
end;

------------------------------------------------------------------------
-- L2
------------------------------------------------------------------------

rule "l2 takes a request"
  req_count > 0 & !fill_sender.active
  & l2[req_queue[0].line].waiting = IDLE
==>
var x: Line;
begin
  x := req_queue[0].line;
  if req_queue[0].kind = GET_S then
    assert l2[x].lsu = NONE "GetS from an LSU that the L2 records as holding the line";
  else
    assert l2[x].lsu != OWNED "GetM from an LSU that the L2 records as owner";
  end;

  -- recall the other core's copy
  if l2[x].other = OTHER_M then
    l2[x].data := l2[x].other_data;
    if req_queue[0].kind = GET_S then
      l2[x].other := OTHER_S;
    else
      l2[x].other := OTHER_I;
      undefine l2[x].other_data;
    end;
  elsif req_queue[0].kind = GET_M then
    l2[x].other := OTHER_I;
    undefine l2[x].other_data;
  end;

  fill_sender.active := true;
  fill_sender.mshr := req_queue[0].mshr;
  fill_sender.line := x;
  fill_sender.data := l2[x].data;
  fill_sender.sent := 0;
  if req_queue[0].kind = GET_M then
    fill_sender.state := M;
    l2[x].lsu := OWNED;
  elsif l2[x].other = OTHER_I then
    fill_sender.state := E;
    l2[x].lsu := OWNED;
  else
    fill_sender.state := S;
    l2[x].lsu := SHARED;
  end;
  l2[x].fill_open := true;
  pop_req();
  req_returning := req_returning + 1;
end;

rule "l2 sends a fill beat"
  fill_sender.active & fill_credits > 0
==>
begin
  assert fill_count < FILL_CREDITS "l2_fill overflows the LSU";
  fill_queue[fill_count].mshr := fill_sender.mshr;
  fill_queue[fill_count].beat := fill_sender.sent;
  fill_queue[fill_count].state := fill_sender.state;
  fill_queue[fill_count].data := fill_sender.data;
  fill_count := fill_count + 1;
  fill_credits := fill_credits - 1;
  fill_sender.sent := fill_sender.sent + 1;
  if fill_sender.sent = DATA_BEATS then
    fill_sender.active := false;
    undefine fill_sender.mshr;
    undefine fill_sender.line;
    undefine fill_sender.state;
    undefine fill_sender.data;
    undefine fill_sender.sent;
  end;
end;

rule "l2 takes a writeback beat"
  wb_count > 0
==>
var x: Line;
var kind: WbKind;
begin
  x := wb_queue[0].line;
  kind := wb_queue[0].kind;
  if !wb_assembly.active then
    assert wb_queue[0].beat = 0 "l2_wb message starts after beat 0";
    wb_assembly.active := true;
    wb_assembly.kind := kind;
    wb_assembly.line := x;
    wb_assembly.beats := 0;
    if carries_data(kind) then
      wb_assembly.data := wb_queue[0].data;
    end;
  else
    assert wb_assembly.kind = kind & wb_assembly.line = x "l2_wb beats of two messages interleave";
    assert wb_assembly.beats = wb_queue[0].beat "l2_wb beats out of order";
  end;
  wb_assembly.beats := wb_assembly.beats + 1;
  pop_wb();
  wb_returning := wb_returning + 1;

  if wb_assembly.beats = wb_beats(kind) then
    switch kind
    case WB_DIRTY:
      assert l2[x].lsu = OWNED "dirty eviction from an LSU that does not own the line";
      l2[x].data := wb_assembly.data;
      l2[x].lsu := NONE;
    case WB_CLEAN:
      assert l2[x].lsu != NONE "clean eviction of a line the LSU does not hold";
      l2[x].lsu := NONE;
    case INV_ACK_DATA:
      assert l2[x].waiting != IDLE "acknowledgement without an invalidation";
      assert l2[x].lsu = OWNED "acknowledgement with data from a non-owner";
      l2[x].data := wb_assembly.data;
    case INV_ACK:
      assert l2[x].waiting != IDLE "acknowledgement without an invalidation";
    end;

    if kind = INV_ACK_DATA | kind = INV_ACK then
      if l2[x].waiting = FOR_OWNED then
        l2[x].lsu := NONE;
        l2[x].other := OTHER_M;
      else
        if l2[x].lsu = OWNED then
          l2[x].lsu := SHARED;
        end;
        l2[x].other := OTHER_S;
      end;
      l2[x].other_data := l2[x].data;
      l2[x].waiting := IDLE;
    end;

    wb_assembly.active := false;
    undefine wb_assembly.kind;
    undefine wb_assembly.line;
    undefine wb_assembly.beats;
    undefine wb_assembly.data;
  end;
end;

rule "l2 receives a fill credit"
  fill_returning > 0
==>
begin
  fill_returning := fill_returning - 1;
  fill_credits := fill_credits + 1;
end;

rule "l2 receives an invalidation credit"
  inv_returning > 0
==>
begin
  inv_returning := inv_returning - 1;
  inv_credits := inv_credits + 1;
end;

------------------------------------------------------------------------
-- Other core, through the L2
------------------------------------------------------------------------

ruleset x: Line do

  rule "other core reads"
    l2[x].other = OTHER_I & l2[x].waiting = IDLE
    & (l2[x].lsu != OWNED | (inv_credits > 0 & !(FILL_GUARD & l2[x].fill_open)))
  ==>
  begin
    if l2[x].lsu = OWNED then
      push_inv(DOWNGRADE, x);
      l2[x].waiting := FOR_SHARED;
    else
      l2[x].other := OTHER_S;
      l2[x].other_data := l2[x].data;
    end;
  end;

  rule "other core asks for ownership"
    l2[x].other != OTHER_M & l2[x].waiting = IDLE
    & (l2[x].lsu = NONE | (inv_credits > 0 & !(FILL_GUARD & l2[x].fill_open)))
  ==>
  begin
    if l2[x].lsu != NONE then
      push_inv(INVALIDATE, x);
      l2[x].waiting := FOR_OWNED;
    else
      l2[x].other := OTHER_M;
      l2[x].other_data := l2[x].data;
    end;
  end;

  rule "other core writes"
    l2[x].other = OTHER_M
  ==>
  begin
    l2[x].other_data := 1 - l2[x].other_data;
    latest[x] := l2[x].other_data;
  end;

  rule "other core evicts"
    l2[x].other != OTHER_I & l2[x].waiting = IDLE
  ==>
  begin
    if l2[x].other = OTHER_M then
      l2[x].data := l2[x].other_data;
    end;
    l2[x].other := OTHER_I;
    undefine l2[x].other_data;
  end;

end;

------------------------------------------------------------------------
-- Properties
------------------------------------------------------------------------

invariant "at most one owner"
  forall x: Line do
    ((cache[x].state = E | cache[x].state = M) -> l2[x].other = OTHER_I)
    & (l2[x].other = OTHER_M -> cache[x].state = I)
  end;

invariant "every valid LSU copy is current"
  forall x: Line do
    cache[x].state != I -> cache[x].data = latest[x]
  end;

invariant "every valid copy of the other core is current"
  forall x: Line do
    l2[x].other != OTHER_I -> l2[x].other_data = latest[x]
  end;

invariant "the L2 is current when no owner and no data message holds the line"
  forall x: Line do
    (cache[x].state != M & l2[x].other != OTHER_M & !data_in_flight(x))
    -> l2[x].data = latest[x]
  end;

invariant "request credits are conserved"
  lsu_ready -> req_credits + req_count + req_returning = REQ_CREDITS;

invariant "writeback credits are conserved"
  lsu_ready -> wb_credits + wb_count + wb_returning = WB_CREDITS;

invariant "fill credits are conserved"
  fill_credits + fill_count + fill_returning + installs_pending() = FILL_CREDITS;

invariant "credit counters stay within their reset values"
  req_credits <= REQ_CREDITS & wb_credits <= WB_CREDITS
  & fill_credits <= FILL_CREDITS & inv_credits <= INV_CREDITS;

invariant "invalidation credits are conserved"
  inv_credits + inv_count + inv_returning = INV_CREDITS;

liveness "every transaction finishes"
  quiescent();
